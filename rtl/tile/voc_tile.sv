// ===========================================================================
// voc_tile.sv  Vocoder tile, one row slice of every layer
// ===========================================================================

module voc_tile
  import voc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // result bus
  output logic        rb_req,
  input  logic        rb_gnt,
  output logic [3:0]  rb_level,
  output logic        rb_tx_valid,
  output logic [19:0] rb_tx_tag,
  output logic [63:0] rb_tx_data,
  input  logic        rb_rx_valid,
  input  logic [19:0] rb_rx_tag,
  input  logic [63:0] rb_rx_data,

  // scheduler
  input  logic [2:0]  ctl_id,
  output logic        sts_busy,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Port registers and reset
  // ---------------------------------------------------------------------------

  logic        reset_n_port;
  logic        reset;
  logic [2:0]  id;
  logic        grant;
  logic        rx_valid;
  logic [19:0] rx_tag;
  logic [63:0] rx_data;

  always_ff @(posedge clk) begin
    reset_n_port <= rst_n;
    id           <= ctl_id;
    rx_tag       <= rb_rx_tag;
    rx_data      <= rb_rx_data;
  end

  // Scan shift must not reset the logic.
  assign reset = ~reset_n_port & ~scan_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant    <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      grant    <= rb_gnt;
      rx_valid <= rb_rx_valid;
    end
  end

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Receive decode
  // ---------------------------------------------------------------------------

  logic            write_valid;
  logic [2:0]      write_store;
  logic [7:0]      write_addr;
  logic [63:0]     write_data;
  logic            weight_valid;
  logic            weight_half;
  logic [10:0]     weight_word;
  logic            read_valid;
  logic            read_ring;
  logic            read_weight;
  logic [11:0]     read_addr;
  logic            command;
  logic            clear_start;
  logic            layer_start;
  logic            context_start;
  logic [15:0]     step;
  logic [7:0]      lane_mask;
  logic [1:0]      layer;
  logic [7:0][4:0] shift;
  logic [7:0][3:0] scale;
  logic [15:0]     ring_count;

  voc_tile_rx u_rx (
    .clk           (clk),
    .reset         (reset),
    .id            (id),
    .rx_valid      (rx_valid),
    .rx_tag        (rx_tag),
    .rx_data       (rx_data),
    .write_valid   (write_valid),
    .write_store   (write_store),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .weight_valid  (weight_valid),
    .weight_half   (weight_half),
    .weight_word   (weight_word),
    .read_valid    (read_valid),
    .read_ring     (read_ring),
    .read_weight   (read_weight),
    .read_addr     (read_addr),
    .command       (command),
    .clear_start   (clear_start),
    .layer_start   (layer_start),
    .context_start (context_start),
    .step          (step),
    .lane_mask     (lane_mask),
    .layer         (layer),
    .shift         (shift),
    .scale         (scale),
    .ring_count    (ring_count)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------

  logic              clear_active;
  logic              prev_valid;
  logic [1:0]        prev_store;
  logic [7:0]        prev_addr;
  logic              request_valid;
  logic              request_weight;
  logic [10:0]       request_index;
  logic              request_grant;
  logic              operand_valid;
  logic [2:0]        operand_store;
  logic [7:0]        operand_addr;
  logic              operand_grant;
  logic              fetch_valid;
  logic [10:0]       fetch_word;
  logic              fetch_grant;
  logic              context_valid;
  logic [7:0]        context_addr;
  logic              context_grant;
  logic [5:0][127:0] weight_out_n;
  logic [5:0][63:0]  vector_out_n;
  logic [31:0]       ring_out_n;

  voc_tile_store u_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clear_start    (clear_start),
    .clear_active   (clear_active),
    .write_valid    (write_valid),
    .write_store    (write_store),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .weight_valid   (weight_valid),
    .weight_half    (weight_half),
    .weight_word    (weight_word),
    .prev_valid     (prev_valid),
    .prev_store     (prev_store),
    .prev_addr      (prev_addr),
    .request_valid  (request_valid),
    .request_weight (request_weight),
    .request_index  (request_index),
    .request_grant  (request_grant),
    .operand_valid  (operand_valid),
    .operand_store  (operand_store),
    .operand_addr   (operand_addr),
    .operand_grant  (operand_grant),
    .fetch_valid    (fetch_valid),
    .fetch_word     (fetch_word),
    .fetch_grant    (fetch_grant),
    .context_valid  (context_valid),
    .context_addr   (context_addr),
    .context_grant  (context_grant),
    .weight_out_n   (weight_out_n),
    .vector_out_n   (vector_out_n),
    .ring_out_n     (ring_out_n)
  );

  // ---------------------------------------------------------------------------
  // Weight sequencer
  // ---------------------------------------------------------------------------

  logic        sequencer_active;
  logic [3:0]  bank_release;
  logic        room_group;
  logic        room_one;
  logic        commit_group;
  logic        issue;
  logic [31:0] issue_weights;
  logic [1:0]  issue_bank;
  logic [3:0]  issue_group;
  logic        issue_first;
  logic        issue_last;
  logic        issue_beat;

  voc_tile_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .layer_start   (layer_start),
    .layer         (layer),
    .parity        (step[0]),
    .active        (sequencer_active),
    .fetch_valid   (fetch_valid),
    .fetch_word    (fetch_word),
    .fetch_grant   (fetch_grant),
    .weight_out_n  (weight_out_n),
    .operand_valid (operand_valid),
    .operand_store (operand_store),
    .operand_addr  (operand_addr),
    .operand_grant (operand_grant),
    .bank_release  (bank_release),
    .room_group    (room_group),
    .commit_group  (commit_group),
    .issue         (issue),
    .issue_weights (issue_weights),
    .issue_bank    (issue_bank),
    .issue_group   (issue_group),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_beat    (issue_beat)
  );

  // ---------------------------------------------------------------------------
  // MAC array and accumulators
  // ---------------------------------------------------------------------------

  logic                        mac_busy;
  logic                        product_valid;
  logic [3:0][LANES-1:0][15:0] products;
  logic [1:0]                  product_bank;
  logic [3:0]                  product_enable;
  logic [3:0][LANES-1:0][3:0]  product_select;
  logic [3:0]                  product_group;
  logic                        product_last;
  logic                        product_beat;

  voc_tile_mac #(
    .LANES (LANES)
  ) u_mac (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_store    (operand_store),
    .issue_weights  (issue_weights),
    .issue_bank     (issue_bank),
    .issue_group    (issue_group),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_beat     (issue_beat),
    .vector_out_n   (vector_out_n),
    .product_valid  (product_valid),
    .products       (products),
    .product_bank   (product_bank),
    .product_enable (product_enable),
    .product_select (product_select),
    .product_group  (product_group),
    .product_last   (product_last),
    .product_beat   (product_beat),
    .busy           (mac_busy)
  );

  logic                   done;
  logic [1:0]             done_bank;
  logic [3:0]             done_group;
  logic                   done_beat;
  logic [7:0][15:0][24:0] lane_rows;
  logic                   gru;
  logic [3:0][3:0]        gate_select;
  logic [7:0][7:0]        gate_data;
  logic [1:0]             r_row;
  logic [1:0]             z_row;
  logic [1:0]             n_row;
  logic [7:0][7:0]        gate_r;
  logic [7:0][7:0]        gate_z;
  logic [7:0][7:0]        input_part;

  assign gru = (layer == LAYER_GRU);

  voc_tile_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .product_valid  (product_valid),
    .products       (products),
    .product_bank   (product_bank),
    .product_enable (product_enable),
    .product_select (product_select),
    .product_group  (product_group),
    .product_last   (product_last),
    .product_beat   (product_beat),
    .done           (done),
    .done_bank      (done_bank),
    .done_group     (done_group),
    .done_beat      (done_beat),
    .lane_rows      (lane_rows),
    .gru            (gru),
    .gate_select    (gate_select),
    .gate_data      (gate_data),
    .r_row          (r_row),
    .z_row          (z_row),
    .n_row          (n_row),
    .gate_r         (gate_r),
    .gate_z         (gate_z),
    .input_part     (input_part)
  );

  // ---------------------------------------------------------------------------
  // Post-processor
  // ---------------------------------------------------------------------------

  logic        post_busy;
  logic        stage4_beat;
  logic        stage5_beat;
  logic        beat_valid;
  logic [2:0]  beat_kind;
  logic [11:0] beat_address;
  logic [63:0] beat_data;

  voc_tile_post u_post (
    .clk          (clk),
    .reset        (reset),
    .id           (id),
    .layer        (layer),
    .shift        (shift),
    .scale        (scale),
    .parity       (step[0]),
    .lane_mask    (lane_mask),
    .done         (done),
    .done_bank    (done_bank),
    .done_group   (done_group),
    .done_beat    (done_beat),
    .lane_rows    (lane_rows),
    .bank_release (bank_release),
    .gate_select  (gate_select),
    .gate_data    (gate_data),
    .r_row        (r_row),
    .z_row        (z_row),
    .n_row        (n_row),
    .gate_r       (gate_r),
    .gate_z       (gate_z),
    .input_part   (input_part),
    .prev_valid   (prev_valid),
    .prev_store   (prev_store),
    .prev_addr    (prev_addr),
    .vector_out_n (vector_out_n[3:0]),
    .stage4_beat  (stage4_beat),
    .stage5_beat  (stage5_beat),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_address (beat_address),
    .beat_data    (beat_data),
    .busy         (post_busy)
  );

  // ---------------------------------------------------------------------------
  // Context reader and read answers
  // ---------------------------------------------------------------------------

  logic        reader_busy;
  logic        commit_one;
  logic        side_valid;
  logic [2:0]  side_kind;
  logic [11:0] side_address;
  logic [63:0] side_data;
  logic        side_sent;

  // Answers wait while a layer may still commit row groups.
  voc_tile_reader u_reader (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .id             (id),
    .context_start  (context_start),
    .step           (step),
    .lane_mask      (lane_mask),
    .ring_count     (ring_count),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_weight    (read_weight),
    .read_addr      (read_addr),
    .request_valid  (request_valid),
    .request_weight (request_weight),
    .request_index  (request_index),
    .request_grant  (request_grant),
    .context_valid  (context_valid),
    .context_addr   (context_addr),
    .context_grant  (context_grant),
    .weight_out_n   (weight_out_n),
    .vector_out_n   (vector_out_n),
    .ring_out_n     (ring_out_n),
    .room           (room_one & ~sequencer_active),
    .commit         (commit_one),
    .side_valid     (side_valid),
    .side_kind      (side_kind),
    .side_address   (side_address),
    .side_data      (side_data),
    .side_sent      (side_sent),
    .busy           (reader_busy)
  );

  // ---------------------------------------------------------------------------
  // Output FIFO and transmit
  // ---------------------------------------------------------------------------

  logic out_busy;

  voc_tile_out u_out (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .grant        (grant),
    .stage4_beat  (stage4_beat),
    .stage5_beat  (stage5_beat),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_address (beat_address),
    .beat_data    (beat_data),
    .side_valid   (side_valid),
    .side_kind    (side_kind),
    .side_address (side_address),
    .side_data    (side_data),
    .side_sent    (side_sent),
    .commit_group (commit_group),
    .commit_one   (commit_one),
    .room_group   (room_group),
    .room_one     (room_one),
    .request      (rb_req),
    .level        (rb_level),
    .tx_valid     (rb_tx_valid),
    .tx_tag       (rb_tx_tag),
    .tx_data      (rb_tx_data),
    .busy         (out_busy)
  );

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      sts_busy <= 1'b0;
    else
      sts_busy <= command | read_valid | clear_start | layer_start | context_start
                | clear_active | sequencer_active | mac_busy | post_busy | reader_busy | out_busy;
  end

  // ---------------------------------------------------------------------------
  // Recurrence check
  // ---------------------------------------------------------------------------

  // Every row must reach the stores within 14 cycles of its last
  // accumulation, less W, the cycles lost to other sources since the tile
  // last had no beat committed. A cycle is lost when no grant came because
  // the request lost one or two cycles before. The second cycle counts
  // because the request is lowered while one in flight covers the last beat.
  // On a free bus W is zero.
  logic [15:0]      cycle;
  logic [15:0]      waited;
  logic [15:0]      waited_idle;
  logic             request_seen;
  logic             lost_before;
  logic             lost_now;
  logic [15:0]      done_time [8];
  logic [5:0]       done_count;
  logic [5:0]       sent_count;
  logic             row_sent;
  logic [2:0]       check_valid;
  logic [2:0][15:0] check_value;

  // checks start with the first reset, because the state before it is random
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign lost_now = request_seen & ~grant;
  assign row_sent = grant & ~side_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking     <= 1'b1;
      cycle        <= 16'd0;
      waited       <= 16'd0;
      waited_idle  <= 16'd0;
      request_seen <= 1'b0;
      lost_before  <= 1'b0;
      done_count   <= 6'd0;
      sent_count   <= 6'd0;
      check_valid  <= 3'd0;
    end else begin
      cycle        <= cycle + 16'd1;
      request_seen <= rb_req;
      lost_before  <= lost_now;
      if (~grant & (lost_now | lost_before))
        waited <= waited + 16'd1;
      if (~out_busy)
        waited_idle <= waited;

      if (done & done_beat) begin
        done_time[done_count[4:2]] <= cycle;
        done_count <= done_count + 6'd4;
      end

      // rows return in the order of their runs, four to a run
      check_valid <= {check_valid[1:0], row_sent};
      check_value <= {check_value[1:0], waited_idle - waited - done_time[sent_count[4:2]]};
      if (row_sent)
        sent_count <= sent_count + 6'd1;

      if (checking && check_valid[2]) begin
        assert (rx_valid)
          else $error("own beat did not return through the broadcast");
        assert ($signed(cycle + check_value[2]) <= 16'sd14)
          else $error("row reached the stores %0d cycles after its last accumulation",
                      $signed(cycle + check_value[2]));
      end
    end
  end

endmodule
