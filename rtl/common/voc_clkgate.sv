// ===========================================================================
// voc_clkgate.sv  Clock gate, ICGx1 with reset override
// ===========================================================================

module voc_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // The gate opens while its domain's reset is asserted, so a synchronous
  // reset reaches every register behind it.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
