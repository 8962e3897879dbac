// ===========================================================================
// voc_scheduler.sv  Wavefront scheduler: utterances, steps and barriers
// ===========================================================================

module voc_scheduler
  import voc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // registers
  input  logic            enable,
  input  logic [3:0][8:0] requant,
  output logic            idle,
  output logic            running,
  output logic            clearing,
  output logic [15:0]     step,
  output logic [15:0]     utterances,
  output logic [15:0]     step_max,
  input  logic            step_max_clear,

  // memory window
  output logic [1:0]      window_code,
  input  logic            fence,
  input  logic            fence_epoch,

  // bus
  output logic            source_valid,
  output logic [19:0]     source_tag,
  output logic [63:0]     source_data,
  input  logic            source_slot,
  input  logic            busy_any,

  // frame buffer
  input  logic [1:0]      head_slot,
  input  logic [2:0]      slot_valid,
  input  logic [2:0]      slot_last,
  output logic            release_head,
  output logic [7:0]      lane_active,
  output logic [7:0][1:0] lane_slot,
  output logic            feature_next,
  input  logic [63:0]     feature_word,

  // sampler
  output logic            draw_start,
  input  logic            draw_done,
  input  logic [63:0]     drawn,

  // PCM unfolder
  input  logic            group_room,
  output logic            group_advance
);

  // Busy is trusted from the seventh cycle after a command is sent, one
  // cycle after the latest rise that a tile may show through its receive
  // register and the top's busy register.
  localparam logic [2:0] GUARD_LAST = 3'd5;
  localparam logic [2:0] LAND_LAST  = 3'd1;

  typedef enum logic [3:0] {
    ST_FENCE,
    ST_IDLE,
    ST_CLEAR,
    ST_BETWEEN,
    ST_RING,
    ST_STEP,
    ST_CONTEXT,
    ST_LAYER,
    ST_SAMPLE
  } state_t;

  typedef enum logic [1:0] {
    SUB_ISSUE,
    SUB_GUARD,
    SUB_BUSY,
    SUB_LAND
  } substate_t;

  state_t     state;
  substate_t  substate;
  logic       reset_clear;
  logic [2:0] wait_count;
  logic [6:0] beat_index;
  logic [1:0] layer;

  // wavefront counters
  logic [8:0] ahead;
  logic [7:0] group;
  logic [1:0] base_slot;

  // lanes
  logic [7:0]      lane_started;
  logic [7:0]      lane_ended;
  logic [7:0][4:0] lane_phase;

  assign lane_active = lane_started & ~lane_ended;

  // ---------------------------------------------------------------------------
  // Phase beats
  // ---------------------------------------------------------------------------

  logic       last_beat;
  logic       phase_end;
  logic [1:0] next_layer;
  logic [8:0] layer_requant;

  // The requantization word of a layer is taken from the registers when
  // the phase before it ends, so the LAYER command does not wait on them.
  assign next_layer = (state == ST_CONTEXT) ? LAYER_COND : layer + 2'd1;

  always_ff @(posedge clk) begin
    if (phase_end && (state == ST_CONTEXT || state == ST_LAYER)) begin
      layer_requant <= requant[next_layer];
    end
  end

  function automatic logic [19:0] command_tag(input logic [3:0] opcode, input logic [7:0] argument);
    return {KIND_CMD, DEST_ALL, opcode, argument, 1'b0};
  endfunction

  function automatic logic [19:0] s0_tag(input logic [7:0] word);
    return {KIND_VEC, DEST_ALL, 1'b0, STORE_S0, word, 1'b0};
  endfunction

  always_comb begin
    source_valid = 1'b0;
    source_tag   = '0;
    source_data  = '0;
    last_beat    = 1'b1;
    if (substate == SUB_ISSUE) begin
      case (state)
        ST_CLEAR: begin
          source_valid = 1'b1;
          source_tag   = command_tag(CMD_CLEAR, 8'd0);
        end
        ST_RING: begin
          source_valid = 1'b1;
          source_tag   = command_tag(CMD_RING_READ, group);
        end
        ST_STEP: begin
          source_valid = 1'b1;
          source_tag   = command_tag(CMD_STEP, 8'd0);
          source_data  = {40'd0, lane_active, step};
        end
        ST_CONTEXT: begin
          source_valid = 1'b1;
          last_beat    = (beat_index == 7'd80);
          if (beat_index == 7'd0) begin
            source_tag = command_tag(CMD_CONTEXT, 8'd0);
          end else begin
            source_tag  = s0_tag(8'(beat_index) + 8'(S0_FEATURES - 1));
            source_data = feature_word;
          end
        end
        ST_LAYER: begin
          if (beat_index == 7'd0) begin
            source_valid = 1'b1;
            source_tag   = command_tag(CMD_LAYER, {6'd0, layer});
            source_data  = {52'd0, layer_requant[8:5], 3'd0, layer_requant[4:0]};
            last_beat    = (layer != LAYER_COARSE);
          end else begin
            source_valid = draw_done;
            source_tag   = s0_tag(8'(S0_COARSE));
            for (int k = 0; k < 8; k++) begin
              source_data[8*k +: 8] = lane_active[k] ? (drawn[8*k +: 8] ^ 8'h80) : 8'h00;
            end
          end
        end
        ST_SAMPLE: begin
          source_valid = draw_done;
          source_tag   = command_tag(CMD_SAMPLE, 8'd0);
          for (int k = 0; k < 8; k++) begin
            source_data[8*k +: 8] = lane_active[k] ? drawn[8*k +: 8] : 8'h00;
          end
        end
      endcase
    end
  end

  assign phase_end    = (substate == SUB_LAND) && (wait_count == LAND_LAST);

  // The feature and draw takes are decoded from the state directly, not
  // through the valid logic, because they travel on to distant units.
  logic source_taken;

  assign source_taken = source_slot && source_valid;
  assign feature_next = source_slot && (substate == SUB_ISSUE) && (state == ST_CONTEXT) && (beat_index != 7'd0);
  assign draw_start   = source_slot && (substate == SUB_ISSUE) && (state == ST_LAYER) && (beat_index == 7'd0) && layer[1];

  // ---------------------------------------------------------------------------
  // Barrier
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      substate   <= SUB_ISSUE;
      wait_count <= 3'd0;
      beat_index <= 7'd0;
    end else begin
      case (substate)
        SUB_ISSUE: begin
          if (source_taken) begin
            if (last_beat) begin
              substate   <= SUB_GUARD;
              wait_count <= 3'd0;
              beat_index <= 7'd0;
            end else begin
              beat_index <= beat_index + 7'd1;
            end
          end
        end
        SUB_GUARD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == GUARD_LAST) begin
            substate <= SUB_BUSY;
          end
        end
        SUB_BUSY: begin
          wait_count <= 3'd0;
          if (!busy_any) begin
            substate <= SUB_LAND;
          end
        end
        SUB_LAND: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == LAND_LAST) begin
            substate <= SUB_ISSUE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic lane0_frame_ready;
  logic steps_finished;
  logic ring_ready;
  logic step_ready;
  logic fence_accepted;
  logic start_utterance;

  assign lane0_frame_ready = lane_ended[0] | slot_valid[lane_slot[0]];
  assign steps_finished    = lane_ended[7];
  assign ring_ready        = (ahead >= 9'd57) & group_room;
  assign step_ready        = lane0_frame_ready & ~ahead[8] & ~steps_finished;
  assign fence_accepted    = fence & (fence_epoch == window_code[1]);
  assign start_utterance   = enable & slot_valid[head_slot];

  logic step_end;
  logic utterance_end;

  assign step_end      = phase_end && (state == ST_SAMPLE);
  assign utterance_end = (state == ST_BETWEEN) && !ring_ready && steps_finished && (ahead == 9'd56);
  assign group_advance = phase_end && (state == ST_RING);

  // The frame buffer lies at the far end of the spine, so the release of
  // the head frame is registered. It is set in the cycle before the last
  // landing cycle of the SAMPLE barrier, which always comes first.
  logic release_next;

  assign release_next = (state == ST_SAMPLE)
                      && (substate == SUB_LAND)
                      && (wait_count == LAND_LAST - 3'd1)
                      && lane_active[7]
                      && (lane_phase[7] == 5'd29);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_head <= 1'b0;
    end else begin
      release_head <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= ST_FENCE;
      reset_clear <= 1'b1;
      window_code <= 2'b01;
      layer       <= 2'd0;
    end else begin
      case (state)
        ST_FENCE: begin
          if (fence_accepted) begin
            state <= ST_CLEAR;
          end
        end
        ST_IDLE: begin
          if (start_utterance) begin
            window_code <= {window_code[0], ~window_code[1]};
            state       <= ST_FENCE;
          end
        end
        ST_CLEAR: begin
          if (phase_end) begin
            if (reset_clear) begin
              window_code <= {window_code[0], ~window_code[1]};
              reset_clear <= 1'b0;
              state       <= ST_IDLE;
            end else begin
              state <= ST_BETWEEN;
            end
          end
        end
        ST_BETWEEN: begin
          if (ring_ready) begin
            state <= ST_RING;
          end else if (utterance_end) begin
            window_code <= {window_code[0], ~window_code[1]};
            state       <= ST_IDLE;
          end else if (step_ready) begin
            state <= ST_STEP;
          end
        end
        ST_RING: begin
          if (phase_end) begin
            state <= ST_BETWEEN;
          end
        end
        ST_STEP: begin
          if (phase_end) begin
            state <= ST_CONTEXT;
          end
        end
        ST_CONTEXT: begin
          if (phase_end) begin
            state <= ST_LAYER;
            layer <= LAYER_COND;
          end
        end
        ST_LAYER: begin
          if (phase_end) begin
            if (layer == LAYER_FINE) begin
              state <= ST_SAMPLE;
            end else begin
              layer <= layer + 2'd1;
            end
          end
        end
        ST_SAMPLE: begin
          if (phase_end) begin
            state <= ST_BETWEEN;
          end
        end
      endcase
    end
  end

  assign idle     = (state == ST_IDLE);
  assign running  = !reset_clear && (state != ST_IDLE);
  assign clearing = (state == ST_CLEAR);

  // ---------------------------------------------------------------------------
  // Wavefront
  // ---------------------------------------------------------------------------

  logic utterance_init;

  assign utterance_init = phase_end && (state == ST_CLEAR) && !reset_clear;

  // step and group counters; ahead is s - G
  always_ff @(posedge clk) begin
    if (reset || utterance_init) begin
      step  <= 16'd0;
      ahead <= 9'd0;
      group <= 8'd0;
    end else begin
      if (step_end) begin
        step <= step + 16'd1;
      end
      if (group_advance) begin
        group <= group + 8'd1;
      end
      if (step_end && !group_advance) begin
        ahead <= ahead + 9'd1;
      end else if (group_advance && !step_end) begin
        ahead <= ahead - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_slot <= 2'd0;
    end else if (utterance_init) begin
      base_slot <= head_slot;
    end
  end

  // Lane k starts at step 8 k in the utterance's first frame and ends
  // after the last element of the frame marked last.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_started <= 8'd0;
      lane_ended   <= 8'd0;
      lane_phase   <= '0;
      lane_slot    <= '0;
    end else if (utterance_init) begin
      lane_started <= 8'd1;
      lane_ended   <= 8'd0;
      lane_phase   <= '0;
      for (int k = 0; k < 8; k++) begin
        lane_slot[k] <= head_slot;
      end
    end else if (step_end) begin
      for (int k = 0; k < 8; k++) begin
        if (lane_active[k]) begin
          if (lane_phase[k] == 5'd29) begin
            lane_phase[k] <= 5'd0;
            if (slot_last[lane_slot[k]]) begin
              lane_ended[k] <= 1'b1;
            end else begin
              lane_slot[k] <= (lane_slot[k] == 2'd2) ? 2'd0 : lane_slot[k] + 2'd1;
            end
          end else begin
            lane_phase[k] <= lane_phase[k] + 5'd1;
          end
        end else if (!lane_started[k] && step == 16'(8 * k - 1)) begin
          lane_started[k] <= 1'b1;
          lane_phase[k]   <= 5'd0;
          lane_slot[k]    <= base_slot;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0] step_cycles;
  logic        step_counting;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_counting <= 1'b0;
      step_cycles   <= 16'd0;
    end else if (source_taken && state == ST_STEP) begin
      step_counting <= 1'b1;
      step_cycles   <= 16'd1;
    end else if (step_end) begin
      step_counting <= 1'b0;
    end else if (step_counting && step_cycles != 16'hFFFF) begin
      step_cycles <= step_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || step_max_clear) begin
      step_max <= 16'd0;
    end else if (step_end && step_cycles > step_max) begin
      step_max <= step_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      utterances <= 16'd0;
    end else if (utterance_end) begin
      utterances <= utterances + 16'd1;
    end
  end

endmodule
