// ===========================================================================
// voc_sram_r.sv  Fold ring, one fakeram7_256x32
// ===========================================================================

module voc_sram_r (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  // Scan must not disturb the store, so the enable is held low in test mode.
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
