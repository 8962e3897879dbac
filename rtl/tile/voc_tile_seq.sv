// ===========================================================================
// voc_tile_seq.sv  Weight sequencer, words to blocks and vector reads
// ===========================================================================

module voc_tile_seq
  import voc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // layer
  input  logic              layer_start,
  input  logic [1:0]        layer,
  input  logic              parity,
  output logic              active,

  // weight fetch
  output logic              fetch_valid,
  output logic [10:0]       fetch_word,
  input  logic              fetch_grant,
  input  logic [5:0][127:0] weight_out_n,

  // vector read of the block
  output logic              operand_valid,
  output logic [2:0]        operand_store,
  output logic [7:0]        operand_addr,
  input  logic              operand_grant,

  // flow control
  input  logic [3:0]        bank_release,
  input  logic              room_group,
  output logic              commit_group,

  // issued block
  output logic              issue,
  output logic [31:0]       issue_weights,
  output logic [1:0]        issue_bank,
  output logic [3:0]        issue_group,
  output logic              issue_first,
  output logic              issue_last,
  output logic              issue_beat
);

  localparam int BLOCK_CYCLES = 8 / LANES;

  // ---------------------------------------------------------------------------
  // Weight fetch
  // ---------------------------------------------------------------------------

  logic [10:0]  word_pointer;
  logic         fetch_want;
  logic         fetch_wait;
  logic         fetch_ready;
  logic [2:0]   fetch_macro;
  logic [127:0] fetched;
  logic         word_load;

  assign fetch_valid = fetch_want;
  assign fetch_word  = word_pointer;

  always_comb begin
    case (fetch_macro)
      3'd0:    fetched = ~weight_out_n[0];
      3'd1:    fetched = ~weight_out_n[1];
      3'd2:    fetched = ~weight_out_n[2];
      3'd3:    fetched = ~weight_out_n[3];
      3'd4:    fetched = ~weight_out_n[4];
      default: fetched = ~weight_out_n[5];
    endcase
  end

  // The next word is fetched as soon as the word before it enters the word
  // register, so it waits in the output register of its macro.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_pointer <= 11'd0;
      fetch_want   <= 1'b0;
      fetch_wait   <= 1'b0;
      fetch_ready  <= 1'b0;
      fetch_macro  <= 3'd0;
    end else begin
      fetch_wait <= fetch_valid & fetch_grant;

      if (fetch_valid & fetch_grant) begin
        fetch_want   <= 1'b0;
        word_pointer <= word_pointer + 11'd1;
        fetch_macro  <= word_pointer[10:8];
      end else if (layer_start) begin
        fetch_want <= 1'b1;
        if (layer == LAYER_COND)
          word_pointer <= 11'd0;
      end else if (word_load & ~fetched[127]) begin
        fetch_want <= 1'b1;
      end

      if (fetch_wait)
        fetch_ready <= 1'b1;
      else if (word_load)
        fetch_ready <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------

  logic [127:0] word;
  logic         word_valid;
  logic [1:0]   block_index;
  logic         word_first;
  logic         next_first;
  logic         take;
  logic         fire;
  logic         issue_valid;
  logic         word_gclk;

  assign fire      = operand_valid & operand_grant;
  // The issue register refills in the cycle after it fires, which keeps
  // the store grant out of the word register's paths.
  assign take      = word_valid & ~issue_valid;
  assign word_load = fetch_ready & (~word_valid | (take & (block_index == 2'd2)));

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid  <= 1'b0;
      block_index <= 2'd0;
      word_first  <= 1'b0;
      next_first  <= 1'b0;
    end else if (layer_start) begin
      next_first <= 1'b1;
    end else if (word_load) begin
      word_valid  <= 1'b1;
      block_index <= 2'd0;
      word_first  <= next_first;
      next_first  <= fetched[126];
    end else if (take) begin
      block_index <= block_index + 2'd1;
      if (block_index == 2'd2)
        word_valid <= 1'b0;
    end
  end

  voc_clkgate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word <= fetched;
  end

  // ---------------------------------------------------------------------------
  // Block split
  // ---------------------------------------------------------------------------

  logic [41:0] block;
  logic [9:0]  column;
  logic        hidden_parity;
  logic [2:0]  block_store;
  logic [5:0]  run_count;
  logic        run_beat;

  always_comb begin
    case (block_index)
      2'd0:    block = word[41:0];
      2'd1:    block = word[83:42];
      default: block = word[125:84];
    endcase
  end

  assign column = block[41:32];

  // The coarse and fine layers read the state that the GRU has just written.
  assign hidden_parity = ((layer == LAYER_COND) | (layer == LAYER_GRU)) ? parity : ~parity;

  always_comb begin
    case (column[9:8])
      2'd2:    block_store = STORE_S1;
      2'd3:    block_store = STORE_S0;
      default: block_store = {1'b0, hidden_parity, column[8]};
    endcase
  end

  // Only the n_hid run of a GRU row group produces beats.
  assign run_beat = (layer != LAYER_GRU) | (run_count[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (reset)
      run_count <= 6'd0;
    else if (layer_start)
      run_count <= 6'd0;
    else if (take & (block_index == 2'd2) & word[126])
      run_count <= run_count + 6'd1;
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic       issue_end;
  logic [3:0] bank_busy;
  logic [1:0] slot_count;
  logic       wait_bank;
  logic       wait_room;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else if (take)
      issue_valid <= 1'b1;
    else if (fire)
      issue_valid <= 1'b0;
  end

  logic issue_gclk;

  voc_clkgate u_issue_gate (
    .clk     (clk),
    .enable  (take),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    operand_store <= block_store;
    operand_addr  <= column[7:0];
    issue_weights <= block[31:0];
    issue_bank    <= run_count[1:0];
    issue_group   <= (layer == LAYER_GRU) ? run_count[5:2] : run_count[3:0];
    issue_first   <= word_first & (block_index == 2'd0);
    issue_last    <= word[126] & (block_index == 2'd2);
    issue_end     <= word[127] & (block_index == 2'd2);
    issue_beat    <= run_beat;
  end

  // A run waits until the post-processor has released its bank, and the last
  // block of a run with outputs waits for room for its four beats.
  assign wait_bank = issue_first & bank_busy[issue_bank];
  assign wait_room = issue_last & issue_beat & ~room_group;

  assign operand_valid = issue_valid & (slot_count == 2'd0) & ~wait_bank & ~wait_room;
  assign issue         = fire;
  assign commit_group  = fire & issue_last & issue_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 2'd0;
      bank_busy  <= 4'd0;
      active     <= 1'b0;
    end else begin
      if (fire)
        slot_count <= 2'(BLOCK_CYCLES - 1);
      else if (slot_count != 2'd0)
        slot_count <= slot_count - 2'd1;

      for (int b = 0; b < 4; b++) begin
        if (fire & issue_last & (issue_bank == 2'(b)))
          bank_busy[b] <= 1'b1;
        else if (bank_release[b])
          bank_busy[b] <= 1'b0;
      end

      if (layer_start)
        active <= 1'b1;
      else if (fire & issue_end)
        active <= 1'b0;
    end
  end

endmodule
