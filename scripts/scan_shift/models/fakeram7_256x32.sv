// ===========================================================================
// fakeram7_256x32.sv  Macro stub for the scan shift simulation
// ===========================================================================

module fakeram7_256x32 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [31:0]   wd_in,
  output wire [31:0]   rd_out
);

  // Shift must leave the store untouched, so every clock edge with an
  // enable that is not low is reported.
  always @(posedge clk) begin
    if (ce_in !== 1'b0)
      $display("SRAM ENABLED %m ce_in=%b", ce_in);
  end

  assign rd_out = 'x;

endmodule
