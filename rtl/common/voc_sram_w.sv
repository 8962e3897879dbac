// ===========================================================================
// voc_sram_w.sv  Weight store, one fakeram_256x128
// ===========================================================================

module voc_sram_w (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Scan must not disturb the store, so the enable is held low in test mode.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
