// Partition slot merge

module mrg_partition_slot_merge (
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_hit,
  input  logic [3:0][7:0]  lane_pointer,
  input  logic [3:0][29:0] lane_data,
  input  logic [3:0][7:0]  default_pointer,
  input  logic [3:0][29:0] default_data,
  output logic             any_valid,
  output logic [1:0]       winner,
  output logic [7:0]       pointer,
  output logic [3:0][29:0] field
);

  logic       any_hit;
  logic [1:0] hit_lane;
  logic [1:0] valid_lane;

  assign any_valid = |lane_valid;
  assign any_hit   = |lane_hit;

  // Find the lowest hit lane
  always_comb begin
    hit_lane = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (lane_hit[j]) begin
        hit_lane = 2'(j);
      end
    end
  end

  // Find the lowest valid lane
  always_comb begin
    valid_lane = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (lane_valid[j]) begin
        valid_lane = 2'(j);
      end
    end
  end

  // Choose the winning lane and pointer
  assign winner  = any_hit ? hit_lane : valid_lane;
  assign pointer = any_hit ? lane_pointer[hit_lane] : default_pointer[valid_lane];

  // Substitute defaults on a miss
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign field[j] = lane_hit[j] ? lane_data[j] : default_data[j];
  end

endmodule
