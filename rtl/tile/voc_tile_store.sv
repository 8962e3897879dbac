// ===========================================================================
// voc_tile_store.sv  Tile memories, port order and clear
// ===========================================================================

module voc_tile_store
  import voc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // clear
  input  logic                  clear_start,
  output logic                  clear_active,

  // bus writes
  input  logic                  write_valid,
  input  logic [2:0]            write_store,
  input  logic [7:0]            write_addr,
  input  logic [63:0]           write_data,
  input  logic                  weight_valid,
  input  logic                  weight_half,
  input  logic [10:0]           weight_word,

  // previous hidden state for the post-processor
  input  logic                  prev_valid,
  input  logic [1:0]            prev_store,
  input  logic [7:0]            prev_addr,

  // read requests: weight word, or store code and word
  input  logic                  request_valid,
  input  logic                  request_weight,
  input  logic [10:0]           request_index,
  output logic                  request_grant,

  // sequencer vector reads
  input  logic                  operand_valid,
  input  logic [2:0]            operand_store,
  input  logic [7:0]            operand_addr,
  output logic                  operand_grant,

  // sequencer weight fetch
  input  logic                  fetch_valid,
  input  logic [10:0]           fetch_word,
  output logic                  fetch_grant,

  // context reader
  input  logic                  context_valid,
  input  logic [7:0]            context_addr,
  output logic                  context_grant,

  // registered read data, inverted
  output logic [5:0][127:0]     weight_out_n,
  output logic [5:0][63:0]      vector_out_n,
  output logic [31:0]           ring_out_n
);

  // ---------------------------------------------------------------------------
  // Clear engine
  // ---------------------------------------------------------------------------

  logic [8:0] clear_count;
  logic       clear_zero;
  logic       clear_constant;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b0;
      clear_count  <= 9'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_count  <= 9'd0;
    end else if (clear_active) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count[8])
        clear_active <= 1'b0;
    end
  end

  // 256 cycles of zeros in every store, then the constant word of s0
  assign clear_zero     = clear_active & ~clear_count[8];
  assign clear_constant = clear_active & clear_count[8];

  // ---------------------------------------------------------------------------
  // Vector stores
  // ---------------------------------------------------------------------------

  logic [7:0] request_blocked;
  logic [7:0] operand_blocked;

  assign request_blocked[7:6] = 2'b00;
  assign operand_blocked[7:6] = 2'b00;

  for (genvar v = 0; v < 6; v++) begin : g_vector
    logic        clear_hit;
    logic        write_hit;
    logic        prev_hit;
    logic        request_hit;
    logic        operand_hit;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic        read_done;
    logic        gclk;
    logic [63:0] held;

    // port order: clear, bus write, post-processor, read request, sequencer
    assign clear_hit   = clear_zero | (clear_constant & (v == STORE_S0));
    assign write_hit   = write_valid & (write_store == 3'(v));
    assign prev_hit    = prev_valid & ({1'b0, prev_store} == 3'(v));
    assign request_hit = request_valid & ~request_weight & (request_index[10:8] == 3'(v));
    assign operand_hit = operand_valid & (operand_store == 3'(v));

    assign request_blocked[v] = clear_hit | write_hit | prev_hit;
    assign operand_blocked[v] = clear_hit | write_hit | prev_hit | request_hit;

    assign ce = clear_hit | write_hit | prev_hit | request_hit | operand_hit;
    assign we = clear_hit | write_hit;

    always_comb begin
      if (clear_hit)
        addr = clear_constant ? 8'(S0_CONSTANT) : clear_count[7:0];
      else if (write_hit)
        addr = write_addr;
      else if (prev_hit)
        addr = prev_addr;
      else if (request_hit)
        addr = request_index[7:0];
      else
        addr = operand_addr;
    end

    always_comb begin
      if (clear_constant)
        wdata = {8{8'd127}};
      else if (clear_zero)
        wdata = 64'd0;
      else
        wdata = write_data;
    end

    voc_sram_v u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata)
    );

    // Output register, loaded only in the cycle after a read. It holds the
    // complement of the read data, because the kit's scan flop has only an
    // inverted output and a true copy of a macro output would need an
    // inverter on every bit. The readers take the complement into their
    // multiplexers instead.
    always_ff @(posedge clk) begin
      if (reset)
        read_done <= 1'b0;
      else
        read_done <= ce & ~we;
    end

    voc_clkgate u_gate (
      .clk     (clk),
      .enable  (read_done),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      held <= ~rdata;
    end

    assign vector_out_n[v] = held;
  end

  // ---------------------------------------------------------------------------
  // Fold ring
  // ---------------------------------------------------------------------------

  logic        ring_write_hit;
  logic        ring_request_hit;
  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic [31:0] ring_rdata;
  logic        ring_read_done;
  logic        ring_gclk;

  // store codes 6 and 7 both read the ring
  assign ring_write_hit   = write_valid & (write_store == STORE_RING);
  assign ring_request_hit = request_valid & ~request_weight & (request_index[10:9] == 2'b11);

  assign ring_ce    = clear_zero | ring_write_hit | ring_request_hit | context_valid;
  assign ring_we    = clear_zero | ring_write_hit;
  assign ring_wdata = clear_zero ? 32'd0 : write_data[31:0];

  always_comb begin
    if (clear_zero)
      ring_addr = clear_count[7:0];
    else if (ring_write_hit)
      ring_addr = write_addr;
    else if (ring_request_hit)
      ring_addr = request_index[7:0];
    else
      ring_addr = context_addr;
  end

  assign context_grant = context_valid & ~clear_zero & ~ring_write_hit & ~ring_request_hit;

  voc_sram_r u_ring (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ring_ce),
    .we        (ring_we),
    .addr      (ring_addr),
    .wdata     (ring_wdata),
    .rdata     (ring_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset)
      ring_read_done <= 1'b0;
    else
      ring_read_done <= ring_ce & ~ring_we;
  end

  voc_clkgate u_ring_gate (
    .clk     (clk),
    .enable  (ring_read_done),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (ring_gclk)
  );

  always_ff @(posedge ring_gclk) begin
    ring_out_n <= ~ring_rdata;
  end

  // ---------------------------------------------------------------------------
  // Weight half staging
  // ---------------------------------------------------------------------------

  logic [63:0] staging;
  logic        staging_gclk;

  voc_clkgate u_staging_gate (
    .clk     (clk),
    .enable  (weight_valid & ~weight_half),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (staging_gclk)
  );

  always_ff @(posedge staging_gclk) begin
    staging <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Weight stores
  // ---------------------------------------------------------------------------

  // codes 6 and 7 name no macro and are never blocked
  logic [7:0] weight_request_blocked;
  logic [7:0] fetch_blocked;

  assign weight_request_blocked[7:6] = 2'b00;
  assign fetch_blocked[7:6]          = 2'b00;

  for (genvar m = 0; m < 6; m++) begin : g_weight
    logic         write_hit;
    logic         request_hit;
    logic         fetch_hit;
    logic         ce;
    logic [7:0]   addr;
    logic [127:0] rdata;
    logic         read_done;
    logic         gclk;
    logic [127:0] held;

    // port order: bus write, read request, sequencer
    assign write_hit   = weight_valid & weight_half & (weight_word[10:8] == 3'(m));
    assign request_hit = request_valid & request_weight & (request_index[10:8] == 3'(m));
    assign fetch_hit   = fetch_valid & (fetch_word[10:8] == 3'(m));

    assign weight_request_blocked[m] = write_hit;
    assign fetch_blocked[m]          = write_hit | request_hit;

    assign ce = write_hit | request_hit | fetch_hit;

    always_comb begin
      if (write_hit)
        addr = weight_word[7:0];
      else if (request_hit)
        addr = request_index[7:0];
      else
        addr = fetch_word[7:0];
    end

    voc_sram_w u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (write_hit),
      .addr      (addr),
      .wdata     ({write_data, staging}),
      .rdata     (rdata)
    );

    always_ff @(posedge clk) begin
      if (reset)
        read_done <= 1'b0;
      else
        read_done <= ce & ~write_hit;
    end

    voc_clkgate u_gate (
      .clk     (clk),
      .enable  (read_done),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      held <= ~rdata;
    end

    assign weight_out_n[m] = held;
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  logic request_store_blocked;

  always_comb begin
    if (request_weight)
      request_store_blocked = weight_request_blocked[request_index[10:8]];
    else if (request_index[10:9] == 2'b11)
      request_store_blocked = clear_zero | ring_write_hit;
    else
      request_store_blocked = request_blocked[request_index[10:8]];
  end

  assign request_grant = request_valid & ~request_store_blocked;
  assign operand_grant = operand_valid & ~operand_blocked[operand_store];
  assign fetch_grant   = fetch_valid & ~fetch_blocked[fetch_word[10:8]];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The post-processor cannot wait, and during the GRU no bus write goes to
  // the hidden buffer that it reads.
  // Checks start with the first reset, because the state before it is random.
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !reset && prev_valid)
      assert (!clear_active && !(write_valid && write_store == {1'b0, prev_store}))
        else $error("post-processor read of store %0d met a write", prev_store);
  end

endmodule
