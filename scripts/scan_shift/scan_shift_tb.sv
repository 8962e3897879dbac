// ===========================================================================
// scan_shift_tb.sv  Shifts a pattern through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];

  // every clock port of the design at the 10 ns shift period
  always #5 clock = ~clock;

  `include "dut_instance.svh"

  // Inputs change on the falling edge, and scan_out is sampled there too,
  // so the sample before rising edge c holds the bit that entered at
  // edge c - length.
  initial begin
    $readmemh(`SCAN_PATTERN, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
