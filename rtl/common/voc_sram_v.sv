// ===========================================================================
// voc_sram_v.sv  Vector store, one fakeram_256x64
// ===========================================================================

module voc_sram_v (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // Scan must not disturb the store, so the enable is held low in test mode.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
