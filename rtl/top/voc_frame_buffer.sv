// ===========================================================================
// voc_frame_buffer.sv  Three feature frames and per-lane feature words
// ===========================================================================

module voc_frame_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // feature stream
  input  logic [127:0]    feat_tdata,
  input  logic            feat_tvalid,
  output logic            feat_tready,
  input  logic            feat_tlast,
  output logic            tlast_error,

  // frame slots
  output logic [1:0]      head_slot,
  output logic [2:0]      slot_valid,
  output logic [2:0]      slot_last,
  input  logic            release_head,

  // feature words
  input  logic [7:0]      lane_active,
  input  logic [7:0][1:0] lane_slot,
  input  logic            feature_next,
  output logic [63:0]     feature_word
);

  // port registers
  logic         accept;
  logic [127:0] in_data;
  logic         in_valid;
  logic         in_last;
  logic [1:0]   in_slot;
  logic [2:0]   in_beat;

  logic [1:0]   accept_slot;
  logic [2:0]   accept_beat;
  logic [2:0]   occupied;

  assign accept = feat_tvalid & feat_tready;

  always_ff @(posedge clk) begin
    in_data <= feat_tdata;
    in_last <= feat_tlast;
    in_slot <= accept_slot;
    in_beat <= accept_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // slot allocation at the port
  logic [1:0] accept_slot_next;
  logic [2:0] accept_beat_next;
  logic [2:0] occupied_next;
  logic [2:0] head_onehot;

  assign head_onehot = 3'b001 << head_slot;

  always_comb begin
    accept_slot_next = accept_slot;
    accept_beat_next = accept_beat;
    occupied_next    = occupied & ~({3{release_head}} & head_onehot);
    if (accept) begin
      if (accept_beat == 3'd4) begin
        accept_beat_next = 3'd0;
        accept_slot_next = (accept_slot == 2'd2) ? 2'd0 : accept_slot + 2'd1;
        occupied_next    = occupied_next | (3'b001 << accept_slot);
      end else begin
        accept_beat_next = accept_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_slot <= 2'd0;
      accept_beat <= 3'd0;
      occupied    <= 3'b000;
      feat_tready <= 1'b0;
    end else begin
      accept_slot <= accept_slot_next;
      accept_beat <= accept_beat_next;
      occupied    <= occupied_next;
      feat_tready <= ~occupied_next[accept_slot_next];
    end
  end

  // landing: the fifth beat makes the frame valid
  logic       land_frame;
  logic [2:0] land_onehot;

  assign land_frame  = in_valid & (in_beat == 3'd4);
  assign land_onehot = {3{land_frame}} & (3'b001 << in_slot);
  assign tlast_error = in_valid & in_last & (in_beat != 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 3'b000;
      slot_last  <= 3'b000;
      head_slot  <= 2'd0;
    end else begin
      slot_valid <= (slot_valid & ~({3{release_head}} & head_onehot)) | land_onehot;
      slot_last  <= (slot_last & ~({3{release_head}} & head_onehot))
                  | (land_onehot & {3{in_last}});
      if (release_head) begin
        head_slot <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
      end
    end
  end

  // Features are read in order. Row 0 of each slot in use turns by one
  // byte a feature, so its low byte is always the current one, and after
  // 16 features the slot turns its rows by one. After 80 features the
  // slots are back in place. A load shifts the rows the same way, so five
  // loads leave beat 0 in row 0.
  //
  // The take of a feature beat is decided at the bus centre, too far away
  // to steer the rows in the same cycle. The rows therefore turn one cycle
  // after the take, and in that cycle the slot shows its next byte instead.
  logic       advance;
  logic [3:0] byte_index;
  logic       row_turn;
  logic [2:0] slot_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end else begin
      advance <= feature_next;
    end
  end

  assign row_turn = advance & (byte_index == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_index <= 4'd0;
    end else if (advance) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // Lanes change slots only at the end of a step, long before the next
  // feature read, so a copy of the lane state is registered beside the
  // rows and the feature words need no round trip to the scheduler.
  logic [7:0]      read_active;
  logic [7:0][1:0] read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 8'd0;
    end else begin
      read_active <= lane_active;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= lane_slot;
  end

  always_comb begin
    slot_used = 3'b000;
    for (int k = 0; k < 8; k++) begin
      slot_used = slot_used | ({3{read_active[k]}} & (3'b001 << read_slot[k]));
    end
  end

  // slot storage
  logic [2:0][7:0] slot_byte;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic              load;
    logic              turn;
    logic              shift;
    logic              front_clk;
    logic              back_clk;
    logic [127:0]      front;
    logic [127:0]      front_turned;
    logic [4:1][127:0] row;

    assign load         = in_valid & (in_slot == 2'(s));
    assign turn         = row_turn & slot_used[s];
    assign shift        = load | turn;
    assign front_turned = {front[7:0], front[127:8]};

    voc_clkgate u_gate_front (
      .clk     (clk),
      .enable  (shift | (advance & slot_used[s])),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (front_clk)
    );

    voc_clkgate u_gate_back (
      .clk     (clk),
      .enable  (shift),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (back_clk)
    );

    always_ff @(posedge front_clk) begin
      front <= shift ? row[1] : front_turned;
    end

    always_ff @(posedge back_clk) begin
      for (int r = 1; r < 4; r++) begin
        row[r] <= row[r + 1];
      end
      row[4] <= load ? in_data : front_turned;
    end

    // current byte, or the one after it while a take is still to turn
    always_comb begin
      if (!advance) begin
        slot_byte[s] = front[7:0];
      end else if (byte_index == 4'd15) begin
        slot_byte[s] = row[1][7:0];
      end else begin
        slot_byte[s] = front[15:8];
      end
    end
  end

  // per-lane feature bytes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      feature_word[8*k +: 8] = read_active[k] ? slot_byte[read_slot[k]] : 8'd0;
    end
  end

endmodule
