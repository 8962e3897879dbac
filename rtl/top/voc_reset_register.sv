// ===========================================================================
// voc_reset_register.sv  Local core reset register beside one unit
// ===========================================================================

module voc_reset_register (
  input  logic clk,
  input  logic rst_n_seen,
  input  logic scan_mode,
  output logic reset_n
);

  // Kept as a module of its own so that synthesis does not merge the
  // copies, which stand beside units far apart.
  logic reset_n_register;

  always_ff @(posedge clk) begin
    reset_n_register <= rst_n_seen;
  end

  assign reset_n = reset_n_register | scan_mode;

endmodule
