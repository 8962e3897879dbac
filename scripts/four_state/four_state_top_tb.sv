// ===========================================================================
// four_state_top_tb.sv  Known outputs of inanga_voc after reset
// ===========================================================================

`timescale 1ps / 1fs

module four_state_top_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AHB_RESET_CYCLES  = 2;
  localparam int CHECK_CYCLES      = 1500;
  localparam int REPORTS           = 5;

  logic         clk         = 1'b0;
  logic         hclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         hresetn     = 1'b0;
  logic [127:0] feat_tdata  = '0;
  logic         feat_tvalid = 1'b0;
  logic         feat_tlast  = 1'b0;
  logic         pcm_tready  = 1'b1;
  logic         ahb_hsel    = 1'b0;
  logic [31:0]  ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = 2'd0;
  logic         ahb_hwrite  = 1'b0;
  logic [2:0]   ahb_hsize   = 3'd2;
  logic [31:0]  ahb_hwdata  = '0;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [71:0]  scan_in     = '0;

  logic         feat_tready;
  logic [15:0]  pcm_tdata;
  logic         pcm_tvalid;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [71:0]  scan_out;

  // the only slave on its bus
  wire          ahb_hready = ahb_hreadyout;

  always #508.625 clk = ~clk;
  always #1250 hclk = ~hclk;

  inanga_voc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .feat_tdata    (feat_tdata),
    .feat_tvalid   (feat_tvalid),
    .feat_tready   (feat_tready),
    .feat_tlast    (feat_tlast),
    .pcm_tdata     (pcm_tdata),
    .pcm_tvalid    (pcm_tvalid),
    .pcm_tready    (pcm_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets start together at their minimum lengths. The fabric
  // releases hresetn just after an hclk edge, as a register would.
  logic core_released = 1'b0;
  logic ahb_released  = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge hclk);
    ahb_released = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int    unknown_values = 0;
  int    idle_data      = 0;
  string reads          = "";

  task automatic check(input string name, input logic [127:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_values < REPORTS)
        $display("FOUR STATE: %s is %h in cycle %0d after reset", name, value, cycle);
      unknown_values++;
    end
  endtask

  // Each domain's outputs are checked on its own clock once its reset has
  // been released.
  int core_cycles = 0;
  int ahb_cycles  = 0;

  always @(negedge clk) begin
    if (core_released) begin
      core_cycles++;
      check("feat_tready", 128'(feat_tready), core_cycles);
      check("pcm_tvalid",  128'(pcm_tvalid),  core_cycles);
      check("scan_out",    128'(scan_out),    core_cycles);
      // data need be known only with its valid
      if (pcm_tvalid === 1'b1)
        check("pcm_tdata", 128'(pcm_tdata), core_cycles);
      else if ($isunknown(pcm_tdata))
        idle_data++;
    end
  end

  always @(negedge hclk) begin
    if (ahb_released) begin
      ahb_cycles++;
      check("ahb_hreadyout", 128'(ahb_hreadyout), ahb_cycles);
      check("ahb_hresp",     128'(ahb_hresp),     ahb_cycles);
      if ($isunknown(ahb_hrdata))
        idle_data++;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB reads
  // ---------------------------------------------------------------------------

  // A read of ID in the first hclk cycle after hresetn ends, and a read of
  // STATUS through the crossing once the core has come out of reset. Inputs
  // change on the falling edge.
  task automatic ahb_read(input logic [31:0] address, input string name);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = '0;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    if (ahb_hresp === 1'b0) begin
      check("ahb_hrdata", 128'(ahb_hrdata), ahb_cycles);
      reads = {reads, $sformatf(" %s %h OKAY", name, ahb_hrdata)};
    end else begin
      reads = {reads, $sformatf(" %s ERROR", name)};
    end
  endtask

  initial begin
    wait (ahb_released);
    ahb_read(32'h000, "ID");
    repeat (200) @(negedge hclk);
    ahb_read(32'h008, "STATUS");
  end

  initial begin
    wait (core_released);
    repeat (CHECK_CYCLES) @(negedge clk);
    $display("FOUR STATE: reads%s; data outputs unknown while idle in %0d cycles",
             reads, idle_data);
    if (unknown_values == 0)
      $display("FOUR STATE PASS: inanga_voc, 7 outputs known in each of %0d clk and %0d hclk cycles after rst_n of %0d and hresetn of %0d cycles",
               core_cycles, ahb_cycles, CORE_RESET_CYCLES, AHB_RESET_CYCLES);
    else
      $display("FOUR STATE FAIL: inanga_voc, %0d unknown output values in %0d clk and %0d hclk cycles after reset",
               unknown_values, core_cycles, ahb_cycles);
    $finish;
  end

endmodule
