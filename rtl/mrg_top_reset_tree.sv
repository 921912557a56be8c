// Partition reset registers

module mrg_top_reset_tree (
  input  logic       clk,
  input  logic       reset_n,
  output logic [3:0] partition_reset_n
);

  // Register the reset beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_partition
    always_ff @(posedge clk) begin
      partition_reset_n[p] <= reset_n;
    end
  end

endmodule
