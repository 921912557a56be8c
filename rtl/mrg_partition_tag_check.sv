// Partition slot tag check

module mrg_partition_tag_check (
  input  logic [3:0]      lane_valid,
  input  logic [3:0][5:0] lane_tag,
  input  logic            reference_valid,
  input  logic [5:0]      reference_tag,
  output logic [3:0]      lane_error
);

  logic [3:0][2:0] match_count;
  logic [3:0]      leading;
  logic            majority;
  logic [5:0]      lowest_tag;
  logic [5:0]      tie_tag;

  // Count valid lanes that carry each lane's tag
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      match_count[j] = '0;
      for (int l = 0; l < 4; l++) begin
        match_count[j] = match_count[j] + 3'(lane_valid[l] && lane_tag[l] == lane_tag[j]);
      end
    end
  end

  // Find lanes whose tag outnumbers every other tag
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      leading[j] = lane_valid[j];
      for (int l = 0; l < 4; l++) begin
        leading[j] = leading[j] && !(lane_valid[l] && lane_tag[l] != lane_tag[j] && match_count[l] >= match_count[j]);
      end
    end
  end

  assign majority = |leading;

  // Take the lowest valid lane's tag
  always_comb begin
    lowest_tag = lane_tag[3];
    for (int j = 2; j >= 0; j--) begin
      if (lane_valid[j]) begin
        lowest_tag = lane_tag[j];
      end
    end
  end

  // Break a tie on the reference cluster
  assign tie_tag = reference_valid ? reference_tag : lowest_tag;

  // Flag valid lanes off the slot tag
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane_error[j] = lane_valid[j] && (majority ? !leading[j] : lane_tag[j] != tie_tag);
  end

endmodule
