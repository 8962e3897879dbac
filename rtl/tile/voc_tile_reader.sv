// ===========================================================================
// voc_tile_reader.sv  Context words, read answers and ring answers
// ===========================================================================

module voc_tile_reader
  import voc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [2:0]        id,

  // step
  input  logic              context_start,
  input  logic [15:0]       step,
  input  logic [7:0]        lane_mask,
  input  logic [15:0]       ring_count,

  // read requests from the bus
  input  logic              read_valid,
  input  logic              read_ring,
  input  logic              read_weight,
  input  logic [11:0]       read_addr,

  // store ports
  output logic              request_valid,
  output logic              request_weight,
  output logic [10:0]       request_index,
  input  logic              request_grant,
  output logic              context_valid,
  output logic [7:0]        context_addr,
  input  logic              context_grant,
  input  logic [5:0][127:0] weight_out_n,
  input  logic [5:0][63:0]  vector_out_n,
  input  logic [31:0]       ring_out_n,

  // beat
  input  logic              room,
  output logic              commit,
  output logic              side_valid,
  output logic [2:0]        side_kind,
  output logic [11:0]       side_address,
  output logic [63:0]       side_data,
  input  logic              side_sent,

  output logic              busy
);

  typedef enum logic [2:0] {
    IDLE,
    ANSWER_READ,
    ANSWER_WAIT,
    ANSWER_LOAD,
    WORD_READ,
    WORD_WAIT,
    SEND
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Held read request
  // ---------------------------------------------------------------------------

  // One request is held at a time. The top sends the next one only after
  // the answer of the previous one.
  logic        held_valid;
  logic        held_ring;
  logic        held_weight;
  logic [11:0] held_addr;

  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= 1'b0;
    else if (read_valid & ~held_valid)
      held_valid <= 1'b1;
    else if (state == ANSWER_LOAD)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_valid & ~held_valid) begin
      held_ring   <= read_ring;
      held_weight <= read_weight;
      held_addr   <= read_addr;
    end
  end

  assign request_valid  = (state == ANSWER_READ);
  assign request_weight = held_weight;
  assign request_index  = held_weight ? held_addr[11:1] : held_addr[10:0];

  // ---------------------------------------------------------------------------
  // Context position
  // ---------------------------------------------------------------------------

  // Word d of ring j holds, for lane k, element m = s - d - 8 max(j, k - 1).
  // Group G = j serves lanes 0 to j + 1 and each later G serves lane G + 1.
  logic               context_active;
  logic [2:0]         context_delay;
  logic signed [16:0] context_base;
  logic signed [16:0] element;
  logic [2:0]         group;
  logic [2:0]         last_group;
  logic [7:0]         low_lanes;
  logic [7:0]         group_lanes;
  logic               element_written;
  logic               last_read;
  logic               job_context;
  logic               word_sent;

  assign last_group      = (id == 3'd7) ? 3'd7 : 3'd6;
  assign low_lanes       = (id >= 3'd6) ? 8'hFF : 8'((9'd4 << id) - 9'd1);
  assign group_lanes     = (group == id) ? low_lanes : (8'd1 << (group + 3'd1));
  assign element_written = ~element[16] & (element[15:0] < ring_count);
  assign last_read       = (group == last_group);

  assign context_valid = (state == WORD_READ);
  assign word_sent     = (state == SEND) & side_sent & job_context;
  assign context_addr  = element[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      context_active <= 1'b0;
      context_delay  <= 3'd0;
    end else if (context_start) begin
      context_active <= 1'b1;
      context_delay  <= 3'd0;
    end else if (word_sent) begin
      context_delay <= context_delay + 3'd1;
      if (context_delay == 3'd7)
        context_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_start)
      context_base <= $signed({1'b0, step}) - $signed({10'd0, id, 3'b000}) - 17'sd1;
    else if (word_sent)
      context_base <= context_base - 17'sd1;

    if ((state == IDLE) & context_active & room) begin
      group   <= id;
      element <= context_base;
    end else if ((state == WORD_READ) & context_grant) begin
      group   <= group + 3'd1;
      element <= element - 17'sd8;
    end
  end

  // ---------------------------------------------------------------------------
  // Context merge, two cycles after each ring read
  // ---------------------------------------------------------------------------

  logic       merge1_valid;
  logic [7:0] merge1_lanes;
  logic       merge2_valid;
  logic [7:0] merge2_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge1_valid <= 1'b0;
      merge2_valid <= 1'b0;
    end else begin
      merge1_valid <= (state == WORD_READ) & context_grant;
      merge2_valid <= merge1_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge1_lanes <= element_written ? (group_lanes & lane_mask) : 8'd0;
    merge2_lanes <= merge1_lanes;
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      job_context <= 1'b0;
    else if (state == IDLE)
      job_context <= context_active;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (context_active & room)
            state <= WORD_READ;
          else if (held_valid & room)
            state <= ANSWER_READ;
        end
        ANSWER_READ: begin
          if (request_grant)
            state <= ANSWER_WAIT;
        end
        ANSWER_WAIT: begin
          state <= ANSWER_LOAD;
        end
        ANSWER_LOAD: begin
          state <= SEND;
        end
        WORD_READ: begin
          if (context_grant & last_read)
            state <= WORD_WAIT;
        end
        WORD_WAIT: begin
          if (~merge1_valid)
            state <= SEND;
        end
        SEND: begin
          if (side_sent)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign commit = (state == IDLE) & room & (context_active | held_valid);

  // ---------------------------------------------------------------------------
  // Side beat
  // ---------------------------------------------------------------------------

  logic [63:0] answer;
  logic        data_load;
  logic [63:0] data_next;
  logic        data_gclk;

  logic [127:0] weight_word;
  logic [63:0]  vector_word;
  logic [31:0]  ring_word;

  assign ring_word = ~ring_out_n;

  always_comb begin
    case (held_addr[11:9])
      3'd0:    weight_word = ~weight_out_n[0];
      3'd1:    weight_word = ~weight_out_n[1];
      3'd2:    weight_word = ~weight_out_n[2];
      3'd3:    weight_word = ~weight_out_n[3];
      3'd4:    weight_word = ~weight_out_n[4];
      default: weight_word = ~weight_out_n[5];
    endcase

    case (held_addr[10:8])
      3'd0:    vector_word = ~vector_out_n[0];
      3'd1:    vector_word = ~vector_out_n[1];
      3'd2:    vector_word = ~vector_out_n[2];
      3'd3:    vector_word = ~vector_out_n[3];
      3'd4:    vector_word = ~vector_out_n[4];
      default: vector_word = ~vector_out_n[5];
    endcase
  end

  always_comb begin
    if (held_weight)
      answer = held_addr[0] ? weight_word[127:64] : weight_word[63:0];
    else if (held_ring)
      answer = {48'd0, ring_word[15:0]};
    else if (held_addr[10:9] == 2'b11)
      answer = {32'd0, ring_word};
    else
      answer = vector_word;
  end

  always_comb begin
    if (state == ANSWER_LOAD)
      data_next = answer;
    else if ((state == IDLE) & context_active)
      data_next = 64'd0;
    else
      data_next = side_data | ({8{ring_word[15:8]}} & {
        {8{merge2_lanes[7]}}, {8{merge2_lanes[6]}}, {8{merge2_lanes[5]}}, {8{merge2_lanes[4]}},
        {8{merge2_lanes[3]}}, {8{merge2_lanes[2]}}, {8{merge2_lanes[1]}}, {8{merge2_lanes[0]}}});
  end

  assign data_load = (state == ANSWER_LOAD) | ((state == IDLE) & context_active & room) | merge2_valid;

  voc_clkgate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    side_data <= data_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= 1'b0;
    end else if ((state == ANSWER_LOAD) | ((state == WORD_WAIT) & ~merge1_valid)) begin
      side_valid <= 1'b1;
    end else if (side_sent) begin
      side_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & context_active) begin
      side_kind    <= KIND_VEC;
      side_address <= {1'b0, STORE_S0, 2'b00, id, context_delay};
    end else if ((state == IDLE) & held_valid) begin
      side_kind    <= held_ring ? KIND_RING : KIND_RDATA;
      side_address <= {id, 1'b0, held_ring ? held_addr[7:0] : 8'd0};
    end
  end

  assign busy = context_active | held_valid | (state != IDLE) | side_valid;

endmodule
