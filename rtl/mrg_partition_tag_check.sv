// Partition slot tag check

module mrg_partition_tag_check (
  input  logic [3:0]      lane_valid,
  input  logic [3:0]      lane_repeat,
  input  logic [3:0][5:0] lane_tag,
  input  logic            reference_valid,
  input  logic [5:0]      reference_tag,
  output logic [3:0]      lane_error
);

  logic [3:0]      voting;
  logic [3:0][2:0] match_count;
  logic [3:0]      leading;
  logic            majority;

  // Give each cluster one vote
  assign voting = lane_valid & ~lane_repeat;

  // Count voting lanes that carry each lane's tag
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      match_count[j] = '0;
      for (int l = 0; l < 4; l++) begin
        match_count[j] = match_count[j] + 3'(voting[l] && lane_tag[l] == lane_tag[j]);
      end
    end
  end

  // Find lanes whose tag outnumbers every other tag
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      leading[j] = lane_valid[j];
      for (int l = 0; l < 4; l++) begin
        leading[j] = leading[j] && !(voting[l] && lane_tag[l] != lane_tag[j] && match_count[l] >= match_count[j]);
      end
    end
  end

  assign majority = |leading;

  // Flag valid lanes off the slot tag
  // Without its reference cluster the slot has no tag, and every valid lane is in error.
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane_error[j] = lane_valid[j] && (!reference_valid || (majority ? !leading[j] : lane_tag[j] != reference_tag));
  end

endmodule
