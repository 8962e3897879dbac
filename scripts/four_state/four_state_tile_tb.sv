// ===========================================================================
// four_state_tile_tb.sv  Known outputs of voc_tile after reset
// ===========================================================================

`timescale 1ps / 1fs

module four_state_tile_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int REPORTS      = 5;

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        rb_gnt      = 1'b0;
  logic        rb_rx_valid = 1'b0;
  logic [19:0] rb_rx_tag   = '0;
  logic [63:0] rb_rx_data  = '0;
  logic [2:0]  ctl_id      = 3'd5;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;

  logic        rb_req;
  logic [3:0]  rb_level;
  logic        rb_tx_valid;
  logic [19:0] rb_tx_tag;
  logic [63:0] rb_tx_data;
  logic        sts_busy;
  logic [7:0]  scan_out;

  always #508.625 clk = ~clk;

  voc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rb_req      (rb_req),
    .rb_gnt      (rb_gnt),
    .rb_level    (rb_level),
    .rb_tx_valid (rb_tx_valid),
    .rb_tx_tag   (rb_tx_tag),
    .rb_tx_data  (rb_tx_data),
    .rb_rx_valid (rb_rx_valid),
    .rb_rx_tag   (rb_rx_tag),
    .rb_rx_data  (rb_rx_data),
    .ctl_id      (ctl_id),
    .sts_busy    (sts_busy),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int unknown_cycles = 0;
  int reports        = 0;

  task automatic check(input string name, input logic [127:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown_cycles++;
      if (reports < REPORTS)
        $display("FOUR STATE: %s is %h in cycle %0d after reset", name, value, cycle);
      reports++;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check("rb_req",      128'(rb_req), cycle);
      check("rb_level",    128'(rb_level), cycle);
      check("rb_tx_valid", 128'(rb_tx_valid), cycle);
      check("rb_tx_tag",   128'(rb_tx_tag), cycle);
      check("rb_tx_data",  128'(rb_tx_data), cycle);
      check("sts_busy",    128'(sts_busy), cycle);
      check("scan_out",    128'(scan_out), cycle);
    end

    if (unknown_cycles == 0)
      $display("FOUR STATE PASS: voc_tile, 7 outputs known in each of %0d cycles after a %0d-cycle rst_n",
               CHECK_CYCLES, RESET_CYCLES);
    else
      $display("FOUR STATE FAIL: voc_tile, %0d unknown output values in %0d cycles after a %0d-cycle rst_n",
               unknown_cycles, CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
