// ============================================================================
// sfrm_reset_sync.sv    reset input synchronizer, active-high output
// ============================================================================

module sfrm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_synced;

  sfrm_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  assign rst = ~rst_n_synced;

endmodule
