// Partition slot tag check

module mrg_partition_tag_check (
  input  logic [3:0]      lane_valid,
  input  logic [3:0][5:0] lane_tag,
  input  logic            reference_valid,
  input  logic [5:0]      reference_tag,
  output logic [3:0]      lane_error
);

  // Flag valid lanes off the reference cluster's tag
  // The reference cluster's reply sets the slot's tag, so a reply that does not come with the
  // reference cluster's reply to the same lookup is in error however many lanes carry it. Without
  // its reference cluster the slot has no tag, and every valid lane is in error.
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane_error[j] = lane_valid[j] && (!reference_valid || lane_tag[j] != reference_tag);
  end

endmodule
