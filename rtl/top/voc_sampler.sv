// ===========================================================================
// voc_sampler.sv  Gumbel-max sampler over streamed logits
// ===========================================================================

module voc_sampler
  import voc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // broadcast register
  input  logic        rx_valid,
  input  logic [19:0] rx_tag,
  input  logic [63:0] rx_data,

  // draw control
  input  logic [31:0] seed,
  input  logic [15:0] step,
  input  logic        start,
  output logic        done,
  output logic [63:0] drawn
);

  // Gumbel noise, 16 ln(1 / ln(64 / (u + 0.5))) rounded
  function automatic logic [7:0] gumbel(input logic [5:0] u);
    case (u)
      6'd0 :   return -8'sd25;
      6'd1 :   return -8'sd21;
      6'd2 :   return -8'sd19;
      6'd3 :   return -8'sd17;
      6'd4 :   return -8'sd16;
      6'd5 :   return -8'sd14;
      6'd6 :   return -8'sd13;
      6'd7 :   return -8'sd12;
      6'd8 :   return -8'sd11;
      6'd9 :   return -8'sd10;
      6'd10:   return -8'sd9;
      6'd11:   return -8'sd9;
      6'd12:   return -8'sd8;
      6'd13:   return -8'sd7;
      6'd14:   return -8'sd6;
      6'd15:   return -8'sd6;
      6'd16:   return -8'sd5;
      6'd17:   return -8'sd4;
      6'd18:   return -8'sd3;
      6'd19:   return -8'sd3;
      6'd20:   return -8'sd2;
      6'd21:   return -8'sd1;
      6'd22:   return -8'sd1;
      6'd23:   return 8'sd0;
      6'd24:   return 8'sd1;
      6'd25:   return 8'sd1;
      6'd26:   return 8'sd2;
      6'd27:   return 8'sd3;
      6'd28:   return 8'sd3;
      6'd29:   return 8'sd4;
      6'd30:   return 8'sd5;
      6'd31:   return 8'sd6;
      6'd32:   return 8'sd6;
      6'd33:   return 8'sd7;
      6'd34:   return 8'sd8;
      6'd35:   return 8'sd8;
      6'd36:   return 8'sd9;
      6'd37:   return 8'sd10;
      6'd38:   return 8'sd11;
      6'd39:   return 8'sd12;
      6'd40:   return 8'sd13;
      6'd41:   return 8'sd13;
      6'd42:   return 8'sd14;
      6'd43:   return 8'sd15;
      6'd44:   return 8'sd16;
      6'd45:   return 8'sd17;
      6'd46:   return 8'sd18;
      6'd47:   return 8'sd19;
      6'd48:   return 8'sd21;
      6'd49:   return 8'sd22;
      6'd50:   return 8'sd23;
      6'd51:   return 8'sd24;
      6'd52:   return 8'sd26;
      6'd53:   return 8'sd28;
      6'd54:   return 8'sd29;
      6'd55:   return 8'sd31;
      6'd56:   return 8'sd33;
      6'd57:   return 8'sd36;
      6'd58:   return 8'sd39;
      6'd59:   return 8'sd42;
      6'd60:   return 8'sd46;
      6'd61:   return 8'sd52;
      6'd62:   return 8'sd60;
      default: return 8'sd78;
    endcase
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // The hash is linear, so each lane's index is the shared part XORed with
  // a constant of its lane number.
  function automatic logic [5:0] lane_offset(input int lane);
    logic [31:0] x;
    x = xorshift(xorshift(32'(lane)));
    return x[31:26];
  endfunction

  // The seed and the step change long before the logits of a step
  // arrive, so their share of the noise index is registered, away from
  // the path of the beat.
  logic [31:0] step_word;
  logic [5:0]  step_noise;

  assign step_word = xorshift(xorshift(seed ^ {step, 16'd0}));

  always_ff @(posedge clk) begin
    step_noise <= step_word[31:26];
  end

  // stage 1: the broadcast beat, registered as it arrives
  //
  // The sampler stands in the north margin, a tile's height away from the
  // broadcast register in the spine, and the beat reaches it late in the
  // cycle. Stage 1 therefore registers the beat's bits with no logic in
  // front (sign-off of top run 16, setup at SS: all 51 failing endpoints
  // ran from the broadcast register through the beat decode and the noise
  // hash into stage 1, -49.1 ps). The decode and the hash are done from
  // stage 1's registers in stage 2, so that every register that the ports
  // see changes in the same cycle as before.
  logic            stage1_rx_valid;
  logic [6:0]      stage1_route;
  logic [8:0]      stage1_tag;
  logic [63:0]     stage1_logit;
  logic [5:0]      stage1_step_noise;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_rx_valid <= 1'b0;
    end else begin
      stage1_rx_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_route      <= rx_tag[KIND_HI:DEST_LO];
    stage1_tag        <= rx_tag[9:1];
    stage1_logit      <= rx_data;
    stage1_step_noise <= step_noise;
  end

  // stage 2: beat decode, noise index and score
  logic                   stage1_logit_beat;
  logic [31:0]            noise_word;
  logic [7:0]             stage1_index;
  logic [7:0][5:0]        stage1_noise;
  logic                   stage2_valid;
  logic [7:0]             stage2_index;
  logic [7:0][8:0]        stage2_score;

  assign stage1_logit_beat = stage1_rx_valid
                           & (stage1_route[KIND_HI-DEST_LO:KIND_LO-DEST_LO] == KIND_LOGIT)
                           & (stage1_route[DEST_HI-DEST_LO:0] == DEST_TOP);
  assign stage1_index = stage1_tag[7:0];
  assign noise_word   = xorshift(xorshift({16'd0, stage1_tag[7:0], 4'b0000, stage1_tag[8], 3'b000}));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stage1_noise[k] = noise_word[31:26] ^ stage1_step_noise ^ lane_offset(k);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_logit_beat;
    end
  end

  always_ff @(posedge clk) begin
    stage2_index <= stage1_index;
    for (int k = 0; k < 8; k++) begin
      stage2_score[k] <= 9'($signed(stage1_logit[8*k +: 8])) + 9'($signed(gumbel(stage1_noise[k])));
    end
  end

  // stage 3: best score, ties to the lower index
  logic [8:0]      count;
  logic [7:0][8:0] best_score;
  logic [7:0][7:0] best_index;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      count <= '0;
    end else if (stage2_valid) begin
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int k = 0; k < 8; k++) begin
        if (count == 9'd0
            || $signed(stage2_score[k]) > $signed(best_score[k])
            || (stage2_score[k] == best_score[k] && stage2_index < best_index[k])) begin
          best_score[k] <= stage2_score[k];
          best_index[k] <= stage2_index;
        end
      end
    end
  end

  assign done  = count[8];
  assign drawn = best_index;

endmodule
