// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  // Resample the pin twice
  always_ff @(posedge clock) begin
    first_stage <= reset_n_in;
    reset_n_out <= first_stage;
  end

endmodule
