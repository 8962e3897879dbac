// ===========================================================================
// voc_tile_post.sv  Post-processor, requantize, GRU update and beats
// ===========================================================================

module voc_tile_post
  import voc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // layer and step
  input  logic [2:0]             id,
  input  logic [1:0]             layer,
  input  logic [7:0][4:0]        shift,
  input  logic [7:0][3:0]        scale,
  input  logic                   parity,
  input  logic [7:0]             lane_mask,

  // run end from the accumulators
  input  logic                   done,
  input  logic [1:0]             done_bank,
  input  logic [3:0]             done_group,
  input  logic                   done_beat,

  // accumulator rows, read in the lanes
  input  logic [7:0][15:0][24:0] lane_rows,
  output logic [3:0]             bank_release,

  // GRU gate values, kept in their banks
  output logic [3:0][3:0]        gate_select,
  output logic [7:0][7:0]        gate_data,
  output logic [1:0]             r_row,
  output logic [1:0]             z_row,
  output logic [1:0]             n_row,
  input  logic [7:0][7:0]        gate_r,
  input  logic [7:0][7:0]        gate_z,
  input  logic [7:0][7:0]        input_part,

  // previous hidden state
  output logic                   prev_valid,
  output logic [1:0]             prev_store,
  output logic [7:0]             prev_addr,
  input  logic [3:0][63:0]       vector_out_n,

  // beats
  output logic                   stage4_beat,
  output logic                   stage5_beat,
  output logic                   beat_valid,
  output logic [2:0]             beat_kind,
  output logic [11:0]            beat_address,
  output logic [63:0]            beat_data,

  output logic                   busy
);

  logic gru;
  logic relu;

  assign gru  = (layer == LAYER_GRU);
  assign relu = (layer == LAYER_COND);

  // ---------------------------------------------------------------------------
  // Row read, one row a cycle after the last accumulation
  // ---------------------------------------------------------------------------

  logic       read_active;
  logic [1:0] read_bank;
  logic [1:0] read_row;
  logic [3:0] read_group;
  logic       read_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_row    <= 2'd0;
    end else if (done) begin
      read_active <= 1'b1;
      read_row    <= 2'd0;
    end else if (read_active) begin
      read_row <= read_row + 2'd1;
      if (read_row == 2'd3)
        read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      read_bank  <= done_bank;
      read_group <= done_group;
      read_beat  <= done_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic       stage1_valid;
  logic       stage1_beat;
  logic [1:0] stage1_bank;
  logic [1:0] stage1_row;
  logic [3:0] stage1_group;

  logic       stage2_valid;
  logic       stage2_beat;
  logic [1:0] stage2_bank;
  logic [1:0] stage2_row;
  logic [3:0] stage2_group;

  logic       stage3_valid;
  logic [1:0] stage3_row;
  logic [3:0] stage3_group;

  logic       stage4_valid;
  logic [1:0] stage4_row;
  logic [3:0] stage4_group;

  logic       stage5_valid;
  logic [1:0] stage5_row;
  logic [3:0] stage5_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid  <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      stage1_valid <= read_active;
      stage2_valid <= stage1_valid;
      stage3_valid  <= stage2_valid & stage2_beat;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      beat_valid   <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_beat  <= read_beat;
    stage1_bank  <= read_bank;
    stage1_row   <= read_row;
    stage1_group <= read_group;

    stage2_beat  <= stage1_beat;
    stage2_bank  <= stage1_bank;
    stage2_row   <= stage1_row;
    stage2_group <= stage1_group;

    stage3_row   <= stage2_row;
    stage3_group <= stage2_group;

    stage4_row   <= stage3_row;
    stage4_group <= stage3_group;

    stage5_row   <= stage4_row;
    stage5_group <= stage4_group;
  end

  assign stage4_beat = stage4_valid;
  assign stage5_beat = stage5_valid;

  // ---------------------------------------------------------------------------
  // Previous state read, two cycles ahead of stage 4
  // ---------------------------------------------------------------------------

  // Unit 64k + 4g + i lies in store a for tiles 0 to 3 and in b for 4 to 7.
  assign prev_valid = gru & stage1_valid & stage1_beat;
  assign prev_store = {parity, id[2]};
  assign prev_addr  = {id[1:0], stage1_group, stage1_row};

  // ---------------------------------------------------------------------------
  // Gate rows of the GRU and bank release
  // ---------------------------------------------------------------------------

  // The r, z and n_in runs of a row group pass the post-processor as their
  // runs end. sig(qr), sig(qz) and qi go back into the low bytes of their
  // banks, which stay busy until the n_hid rows have used them.
  logic [7:0][7:0] quantized;
  logic [7:0][7:0] sigmoid;

  // sig(q) = min(max(128 + 4q, 0), 255)
  for (genvar lane = 0; lane < 8; lane++) begin : g_sigmoid
    logic signed [7:0] value;

    assign value = quantized[lane];

    always_comb begin
      if (value > 8'sd31)
        sigmoid[lane] = 8'd255;
      else if (value < -8'sd32)
        sigmoid[lane] = 8'd0;
      else
        sigmoid[lane] = {~value[5], value[4:0], 2'b00};
    end
  end

  // The write-back select is decoded a stage early, so that the bank
  // clock gates see a registered enable. The banks add the GRU layer.
  for (genvar bank = 0; bank < 4; bank++) begin : g_gate_bank
    for (genvar row = 0; row < 4; row++) begin : g_gate_row
      always_ff @(posedge clk) begin
        if (reset)
          gate_select[bank][row] <= 1'b0;
        else
          gate_select[bank][row] <= stage1_valid & ~stage1_beat & (stage1_bank == 2'(bank)) & (stage1_row == 2'(row));
      end
    end
  end

  assign gate_data = (stage2_bank == 2'd2) ? quantized : sigmoid;

  assign r_row = stage1_row;
  assign n_row = stage2_row;
  assign z_row = stage3_row;

  always_comb begin
    bank_release = 4'd0;
    if (gru) begin
      bank_release[0] = stage1_valid & stage1_beat & (stage1_row == 2'd3);
      bank_release[1] = stage3_valid & (stage3_row == 2'd3);
      bank_release[2] = stage2_valid & stage2_beat & (stage2_row == 2'd3);
      bank_release[3] = read_active & (read_bank == 2'd3) & (read_row == 2'd3);
    end else begin
      bank_release[read_bank] = read_active & (read_row == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [63:0]     hidden_prev;
  logic [7:0][7:0] result;

  always_comb begin
    case (prev_store)
      2'd0:    hidden_prev = ~vector_out_n[0];
      2'd1:    hidden_prev = ~vector_out_n[1];
      2'd2:    hidden_prev = ~vector_out_n[2];
      default: hidden_prev = ~vector_out_n[3];
    endcase
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    voc_tile_post_lane u_lane (
      .clk         (clk),
      .scale       (scale[lane]),
      .shift       (shift[lane]),
      .gru         (gru),
      .relu        (relu),
      .active      (lane_mask[lane]),
      .done        (done),
      .done_bank   (done_bank),
      .rows        (lane_rows[lane]),
      .gate_r      (gate_r[lane]),
      .input_part  (input_part[lane]),
      .previous    (hidden_prev[8 * lane +: 8]),
      .gate_z      (gate_z[lane]),
      .quantized   (quantized[lane]),
      .result      (result[lane])
    );
  end

  assign beat_data = result;

  // ---------------------------------------------------------------------------
  // Beat tag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (layer)
      LAYER_COND: begin
        beat_kind    <= KIND_VEC;
        beat_address <= {1'b0, STORE_S1, id, stage5_group[2:0], stage5_row};
      end
      LAYER_GRU: begin
        beat_kind    <= KIND_VEC;
        beat_address <= {2'b00, ~parity, id[2], id[1:0], stage5_group, stage5_row};
      end
      default: begin
        beat_kind    <= KIND_LOGIT;
        beat_address <= {3'b000, layer == LAYER_FINE, id, stage5_group[2:0], stage5_row};
      end
    endcase
  end

  assign busy = read_active | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | beat_valid;

endmodule
