// ===========================================================================
// voc_tile_bus.sv  Top side of the result bus for one tile
// ===========================================================================

module voc_tile_bus (
  input  logic        clk,
  input  logic        checking,

  input  logic        rb_req,
  output logic        rb_gnt,
  input  logic [3:0]  rb_level,
  input  logic        rb_tx_valid,
  input  logic [19:0] rb_tx_tag,
  input  logic [63:0] rb_tx_data,
  output logic        rb_rx_valid,
  output logic [19:0] rb_rx_tag,
  output logic [63:0] rb_rx_data
);

  localparam logic [2:0] KIND_VEC   = 3'd1;
  localparam logic [2:0] KIND_RDATA = 3'd4;
  localparam logic [2:0] KIND_LOGIT = 3'd5;
  localparam logic [2:0] KIND_RING  = 3'd6;

  typedef struct packed {
    logic        valid;
    logic        tight;
    logic [19:0] tag;
    logic [63:0] data;
  } slot_t;

  slot_t queue[$];

  int   seed;
  int   grant_percent;
  int   gap_percent;
  int   errors;
  int   sent;
  logic hold;
  logic grant_open;
  logic [1:0] grant_history;

  // seed is set by the testbench at time zero
  initial begin
    grant_percent = 100;
    gap_percent   = 0;
    errors        = 0;
    sent          = 0;
    hold          = 1'b1;
    grant_open    = 1'b1;
    grant_history = 2'b00;
    rb_rx_valid   = 1'b0;
    rb_rx_tag     = '0;
    rb_rx_data    = '0;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %0t bus: %s", $time, text);
  endtask

  function automatic logic chance(input int percent);
    return (($random(seed) & 32'h7fff) % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Top transmit queue
  // ---------------------------------------------------------------------------

  // A tight beat takes the next free slot, with no random gap before it,
  // so that a sequence reaches the tile with known spacing while the tile
  // sends nothing.
  task automatic post(input logic [19:0] tag, input logic [63:0] data, input logic tight = 1'b0);
    queue.push_back('{1'b1, tight, tag, data});
  endtask

  task automatic post_gap();
    queue.push_back('{1'b0, 1'b1, 20'd0, 64'd0});
  endtask

  task automatic drain();
    while (queue.size() != 0) @(posedge clk);
    @(posedge clk);
  endtask

  function automatic int waiting();
    return queue.size();
  endfunction

  task automatic flush();
    queue.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Arbiter and centre register
  // ---------------------------------------------------------------------------

  // The grant follows the registered request within the cycle, as the
  // arbiter does; a closed cycle stands for another tile winning.
  assign rb_gnt = rb_req & grant_open;

  always @(posedge clk) begin
    slot_t slot;
    grant_open <= chance(grant_percent);

    if (rb_tx_valid) begin
      rb_rx_valid <= 1'b1;
      rb_rx_tag   <= rb_tx_tag;
      rb_rx_data  <= rb_tx_data;
    end else if (!hold && queue.size() != 0 && (queue[0].tight || !chance(gap_percent))) begin
      slot        = queue.pop_front();
      rb_rx_valid <= slot.valid;
      rb_rx_tag   <= slot.valid ? slot.tag : 20'd0;
      rb_rx_data  <= slot.valid ? slot.data : 64'd0;
      if (slot.valid) sent++;
    end else begin
      rb_rx_valid <= 1'b0;
      rb_rx_tag   <= 20'd0;
      rb_rx_data  <= 64'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat rules at the tile's transmit port
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [2:0] kind;
    logic [3:0] dest;

    kind = rb_tx_tag[19:17];
    dest = rb_tx_tag[16:13];

    if (checking) begin
      if (rb_tx_valid !== grant_history[1]) begin
        fail($sformatf("rb_tx_valid %b two cycles after rb_gnt %b", rb_tx_valid, grant_history[1]));
      end
      if (rb_tx_valid === 1'b1) begin
        if (kind != KIND_VEC && kind != KIND_RDATA && kind != KIND_LOGIT && kind != KIND_RING) begin
          fail($sformatf("beat of kind %0d", kind));
        end
        if (dest != ((kind == KIND_VEC) ? 4'd15 : 4'd8)) begin
          fail($sformatf("beat of kind %0d to destination %0d", kind, dest));
        end
        if (rb_tx_tag[0] !== 1'b0) begin
          fail("beat with the spare tag bit set");
        end
      end else if (rb_tx_tag !== 20'd0 || rb_tx_data !== 64'd0) begin
        fail($sformatf("tag %h data %h without rb_tx_valid", rb_tx_tag, rb_tx_data));
      end
      if (!(rb_level <= 4'd8)) begin
        fail($sformatf("rb_level %0d", rb_level));
      end
    end

    grant_history <= {grant_history[0], rb_gnt};
  end

endmodule
