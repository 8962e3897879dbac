// ===========================================================================
// voc_tile_out.sv  Output FIFO, bus request and transmit register
// ===========================================================================

module voc_tile_out
  import voc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // grant register
  input  logic        grant,

  // post-processor rows
  input  logic        stage4_beat,
  input  logic        stage5_beat,
  input  logic        beat_valid,
  input  logic [2:0]  beat_kind,
  input  logic [11:0] beat_address,
  input  logic [63:0] beat_data,

  // context words and answers
  input  logic        side_valid,
  input  logic [2:0]  side_kind,
  input  logic [11:0] side_address,
  input  logic [63:0] side_data,
  output logic        side_sent,

  // beats committed and not yet sent
  input  logic        commit_group,
  input  logic        commit_one,
  output logic        room_group,
  output logic        room_one,

  // port registers
  output logic        request,
  output logic [3:0]  level,
  output logic        tx_valid,
  output logic [19:0] tx_tag,
  output logic [63:0] tx_data,

  output logic        busy
);

  localparam int DEPTH = 8;
  localparam int ENTRY = 79;

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][ENTRY-1:0] entry;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic                        fifo_empty;
  logic                        push;
  logic                        pop;
  logic                        beat_sent;

  assign fifo_empty = (level == 4'd0);

  // The FIFO is bypassed when empty, and the side beat goes last.
  assign pop       = grant & ~fifo_empty;
  assign beat_sent = grant & fifo_empty & beat_valid;
  assign side_sent = grant & fifo_empty & ~beat_valid & side_valid;
  assign push      = beat_valid & ~beat_sent;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gclk;
    logic [ENTRY-1:0] held;

    voc_clkgate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 3'(e))),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      held <= {beat_kind, beat_address, beat_data};
    end

    assign entry[e] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      level         <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      level <= level + {3'd0, push} - {3'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit register
  // ---------------------------------------------------------------------------

  logic [ENTRY-1:0] entry_head;
  logic [ENTRY-1:0] head;

  always_comb begin
    case (read_pointer)
      3'd0:    entry_head = entry[0];
      3'd1:    entry_head = entry[1];
      3'd2:    entry_head = entry[2];
      3'd3:    entry_head = entry[3];
      3'd4:    entry_head = entry[4];
      3'd5:    entry_head = entry[5];
      3'd6:    entry_head = entry[6];
      default: entry_head = entry[7];
    endcase
  end
  logic [2:0]       head_kind;
  logic [3:0]       head_dest;

  always_comb begin
    if (~fifo_empty)
      head = entry_head;
    else if (beat_valid)
      head = {beat_kind, beat_address, beat_data};
    else
      head = {side_kind, side_address, side_data};
  end

  // Layer outputs and context words go to every tile, all else to the top.
  assign head_kind = head[78:76];
  assign head_dest = (head_kind == KIND_VEC) ? DEST_ALL : DEST_TOP;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_tag   <= 20'd0;
      tx_data  <= 64'd0;
    end else if (grant) begin
      tx_valid <= 1'b1;
      tx_tag   <= {head_kind, head_dest, head[75:64], 1'b0};
      tx_data  <= head[63:0];
    end else begin
      tx_valid <= 1'b0;
      tx_tag   <= 20'd0;
      tx_data  <= 64'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  // A request registered now is granted two cycles on. Count the beats that
  // will be ready by then, less the registered grant and the request in
  // flight, which may each take one.
  logic [3:0] ready_soon;
  logic [3:0] claimed;

  assign ready_soon = level + {3'd0, beat_valid} + {3'd0, stage5_beat} + {3'd0, stage4_beat} + {3'd0, side_valid};
  assign claimed    = {3'd0, grant} + {3'd0, request};

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= (ready_soon > claimed);
  end

  // ---------------------------------------------------------------------------
  // Committed beats
  // ---------------------------------------------------------------------------

  // Commits are counted a cycle late to keep the store grant out of this
  // adder. The next commit is at least a run away.
  logic [3:0] pending;
  logic       group_committed;
  logic       one_committed;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending         <= 4'd0;
      group_committed <= 1'b0;
      one_committed   <= 1'b0;
    end else begin
      group_committed <= commit_group;
      one_committed   <= commit_one;
      pending <= pending + (group_committed ? 4'd4 : 4'd0) + {3'd0, one_committed} - {3'd0, grant};
    end
  end

  assign room_group = (pending <= 4'd4) & ~group_committed & ~one_committed;
  assign room_one   = (pending <= 4'd7) & ~group_committed & ~one_committed;
  assign busy       = (pending != 4'd0) | group_committed | one_committed;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start with the first reset, because the state before it is random.
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      if (grant)
        assert (!fifo_empty || beat_valid || side_valid)
          else $error("grant found no beat to send");
      if (push)
        assert (level != 4'(DEPTH))
          else $error("output FIFO overflow");
    end
  end

endmodule
