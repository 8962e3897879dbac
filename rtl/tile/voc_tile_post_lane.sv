// ===========================================================================
// voc_tile_post_lane.sv  One subtensor lane of the post-processor
// ===========================================================================

module voc_tile_post_lane (
  input  logic              clk,

  // layer settings
  input  logic [3:0]        scale,
  input  logic [4:0]        shift,
  input  logic              gru,
  input  logic              relu,
  input  logic              active,

  // run end and the accumulator rows of this subtensor
  input  logic              done,
  input  logic [1:0]        done_bank,
  input  logic [15:0][24:0] rows,

  // stage inputs, gate values one stage ahead of their use
  input  logic [7:0]        gate_r,
  input  logic [7:0]        input_part,
  input  logic [7:0]        previous,
  input  logic [7:0]        gate_z,

  // stage outputs
  output logic [7:0]        quantized,
  output logic [7:0]        result
);

  // ---------------------------------------------------------------------------
  // Row select
  // ---------------------------------------------------------------------------

  // Every lane keeps its own one-hot copy of the bank and row being read,
  // so that each select flop drives one lane's 25 read gates and the read
  // is an AND-OR of registered terms. keep stops synthesis from merging
  // the copies. They need no reset, because any state shifts out within
  // four cycles of reset.
  logic [3:0][3:0] select;

  for (genvar bank = 0; bank < 4; bank++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      select[bank][0]   <= done & (done_bank == 2'(bank));
      select[bank][3:1] <= done ? 3'd0 : select[bank][2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: row read and scale
  // ---------------------------------------------------------------------------

  logic [15:0][24:0]  candidate;
  logic [24:0]        accumulator;
  logic [28:0]        extended;
  logic [3:0][28:0]   copy;
  logic [28:0]        sum1;
  logic [28:0]        carry1;
  logic [28:0]        sum2;
  logic [28:0]        carry2;
  logic signed [28:0] scaled;

  for (genvar index = 0; index < 16; index++) begin : g_candidate
    assign candidate[index] = {25{select[index / 4][index % 4]}} & rows[index];
  end

  always_comb begin
    accumulator = '0;
    for (int index = 0; index < 16; index++) begin
      accumulator = accumulator | candidate[index];
    end
  end

  // The scale has four bits, so the product is the sum of at most four
  // shifted copies. Two carry-save steps reduce them to two terms ahead of
  // one carry-propagate add. The 29-bit sum cannot overflow.
  assign extended = 29'($signed(accumulator));

  for (genvar position = 0; position < 4; position++) begin : g_copy
    assign copy[position] = {29{scale[position]}} & (extended << position);
  end

  assign sum1   = copy[0] ^ copy[1] ^ copy[2];
  assign carry1 = ((copy[0] & copy[1]) | (copy[0] & copy[2]) | (copy[1] & copy[2])) << 1;
  assign sum2   = sum1 ^ carry1 ^ copy[3];
  assign carry2 = ((sum1 & carry1) | (sum1 & copy[3]) | (carry1 & copy[3])) << 1;

  always_ff @(posedge clk) begin
    scaled <= sum2 + carry2;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round, shift, saturate
  // ---------------------------------------------------------------------------

  // rsr(x, s) is (2x >> s) >> 1 plus the last bit shifted out, for every s
  // including 0. The increment can only carry out of the byte at 127, so
  // the range check runs beside it.
  logic signed [29:0] shifted;
  logic signed [28:0] truncated;
  logic               round_up;
  logic               in_range;
  logic [7:0]         rounded;
  logic [7:0]         reset_gate;

  assign shifted   = $signed({scaled, 1'b0}) >>> shift;
  assign truncated = shifted[29:1];
  assign round_up  = shifted[0];
  assign in_range  = (truncated[28:7] == {22{truncated[7]}});
  assign rounded   = truncated[7:0] + {7'd0, round_up};

  always_ff @(posedge clk) begin
    if (!in_range)
      quantized <= truncated[28] ? 8'h80 : 8'h7F;
    else if (round_up && (truncated[7:0] == 8'h7F))
      quantized <= 8'h7F;
    else
      quantized <= rounded;
    reset_gate <= gate_r;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: r times the n_hid part
  // ---------------------------------------------------------------------------

  // r is below 256, so the rounded product stays within -127 to 127.
  logic signed [16:0] reset_product;
  logic signed [7:0]  reset_rounded;
  logic signed [7:0]  value3;
  logic signed [7:0]  input_gate;

  assign reset_product = $signed({1'b0, reset_gate}) * $signed(quantized);
  assign reset_rounded = 8'((reset_product + 17'sd128) >>> 8);

  always_ff @(posedge clk) begin
    value3     <= gru ? reset_rounded : quantized;
    input_gate <= input_part;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: add the n_in part, saturate, tanh
  // ---------------------------------------------------------------------------

  // tanh8(sat8(t)) is 127 above 15, -127 below -15 and 8t between, so the
  // saturation drops out. The difference to the previous state is formed
  // for all three cases beside the range check; the middle one wraps at
  // nine bits, which is exact for the sums that select it.
  logic signed [8:0]  candidate_sum;
  logic signed [8:0]  middle_difference;
  logic signed [7:0]  value4;
  logic signed [8:0]  difference4;
  logic [7:0]         update_gate;

  assign candidate_sum     = input_gate + value3;
  assign middle_difference = 9'($signed(previous)) - 9'(input_gate) * 9'sd8 - 9'(value3) * 9'sd8;

  always_ff @(posedge clk) begin
    if (candidate_sum > 9'sd15) begin
      value4      <= gru ? 8'sd127 : value3;
      difference4 <= 9'($signed(previous)) - 9'sd127;
    end else if (candidate_sum < -9'sd15) begin
      value4      <= gru ? -8'sd127 : value3;
      difference4 <= 9'($signed(previous)) + 9'sd127;
    end else begin
      value4      <= gru ? 8'(candidate_sum * 9'sd8) : value3;
      difference4 <= middle_difference;
    end
    update_gate <= gate_z;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: z blend with the previous state
  // ---------------------------------------------------------------------------

  // The blend also adds 256 times the state and the rounding constant, so
  // that the rounded sum is its upper bits: floor((b + 128) / 256) + v
  // equals floor((b + 256 v + 128) / 256).
  logic signed [17:0] blend_product;
  logic signed [17:0] blend_base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] blend_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [7:0]  value5;
  logic signed [9:0]  state_sum;

  assign blend_product = $signed({1'b0, update_gate}) * difference4;
  assign blend_base    = {{2{value4[7]}}, value4, 8'h80};
  assign blend_sum     = blend_product + blend_base;

  always_ff @(posedge clk) begin
    value5    <= value4;
    state_sum <= blend_sum[17:8];
  end

  // ---------------------------------------------------------------------------
  // Stage 6: saturate, lane mask
  // ---------------------------------------------------------------------------

  logic signed [7:0] state;
  logic signed [7:0] output_value;

  always_comb begin
    if (state_sum > 10'sd127)
      state = 8'sd127;
    else if (state_sum < -10'sd128)
      state = -8'sd128;
    else
      state = state_sum[7:0];

    if (gru)
      output_value = state;
    else if (relu & value5[7])
      output_value = 8'sd0;
    else
      output_value = value5;
  end

  always_ff @(posedge clk) begin
    result <= active ? output_value : 8'd0;
  end

endmodule
