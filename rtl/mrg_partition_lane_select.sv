// Partition lane select

module mrg_partition_lane_select #(
  parameter int LANE      = 0,
  parameter int LANE_SPAN = 12
) (
  input  logic [3:0]        select,
  input  logic [11:0]       cluster_valid,
  input  logic [11:0][44:0] cluster_payload,
  output logic              lane_valid,
  output logic [44:0]       lane_payload
);

  logic [15:0]       window_valid;
  logic [15:0][44:0] window_payload;

  // Rotate the bus into the lane window
  for (genvar k = 0; k < 16; k++) begin : g_window
    if (k < LANE_SPAN) begin : g_cluster
      assign window_valid[k]   = cluster_valid[(LANE + k) % 12];
      assign window_payload[k] = cluster_payload[(LANE + k) % 12];
    end else begin : g_none
      assign window_valid[k]   = 1'b0;
      assign window_payload[k] = '0;
    end
  end

  // Pick the selected cluster
  assign lane_valid   = window_valid[select];
  assign lane_payload = window_payload[select];

endmodule
