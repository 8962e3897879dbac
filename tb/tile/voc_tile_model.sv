// ===========================================================================
// voc_tile_model.sv  Tile reference model and beat scoreboard
// ===========================================================================

module voc_tile_model;

  localparam logic [2:0] KIND_VEC   = 3'd1;
  localparam logic [2:0] KIND_WGT   = 3'd2;
  localparam logic [2:0] KIND_RDREQ = 3'd3;
  localparam logic [2:0] KIND_RDATA = 3'd4;
  localparam logic [2:0] KIND_LOGIT = 3'd5;
  localparam logic [2:0] KIND_RING  = 3'd6;
  localparam logic [2:0] KIND_CMD   = 3'd7;

  localparam logic [3:0] CMD_CLEAR     = 4'd0;
  localparam logic [3:0] CMD_STEP      = 4'd1;
  localparam logic [3:0] CMD_CONTEXT   = 4'd2;
  localparam logic [3:0] CMD_LAYER     = 4'd3;
  localparam logic [3:0] CMD_SAMPLE    = 4'd4;
  localparam logic [3:0] CMD_RING_READ = 4'd5;

  localparam int STORE_S0 = 4;
  localparam int STORE_S1 = 5;
  localparam int RING     = 6;
  localparam int WORDS    = 1536;

  // id is set by the testbench at time zero
  int errors = 0;
  int id;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH ERROR %0t model: %s", $time, text);
  endfunction

  // ===========================================================================
  // Stores as the specification defines them
  // ===========================================================================

  logic [63:0]  vector          [6][256];
  logic         vector_known    [6][256];
  logic [31:0]  ring            [256];
  logic         ring_known      [256];
  logic         element_written [256];
  logic [127:0] weight          [WORDS];
  logic         weight_known    [WORDS];
  logic [63:0]  staging;
  logic [63:0]  coarse_word;
  int           step;
  logic [7:0]   lane_mask;

  initial begin
    for (int v = 0; v < 6; v++) begin
      for (int w = 0; w < 256; w++) vector_known[v][w] = 1'b0;
    end
    for (int w = 0; w < 256; w++) begin
      ring_known[w]      = 1'b0;
      element_written[w] = 1'b0;
    end
    for (int w = 0; w < WORDS; w++) weight_known[w] = 1'b0;
    step      = 0;
    lane_mask = 8'd0;
  end

  // Vector stores and the ring have no reset; the weights keep their words.
  function automatic void core_reset();
    for (int v = 0; v < 6; v++) begin
      for (int w = 0; w < 256; w++) vector_known[v][w] = 1'b0;
    end
    for (int w = 0; w < 256; w++) begin
      ring_known[w]      = 1'b0;
      element_written[w] = 1'b0;
    end
    expected.delete();
    from_command.delete();
    command_beats = 0;
    answer_beats  = 0;
  endfunction

  function automatic void clear_stores();
    for (int v = 0; v < 6; v++) begin
      for (int w = 0; w < 256; w++) begin
        vector[v][w]       = 64'd0;
        vector_known[v][w] = 1'b1;
      end
    end
    vector[STORE_S0][144] = {8{8'd127}};
    for (int w = 0; w < 256; w++) begin
      ring[w]            = 32'd0;
      ring_known[w]      = 1'b1;
      element_written[w] = 1'b0;
    end
  endfunction

  function automatic logic [63:0] vector_word(input int store, input int word);
    if (!vector_known[store][word]) begin
      fail($sformatf("bench reads store %0d word %0d, which it has not set", store, word));
    end
    return vector[store][word];
  endfunction

  function automatic logic [31:0] ring_word(input int word);
    if (!ring_known[word]) begin
      fail($sformatf("bench reads ring word %0d, which it has not set", word));
    end
    return ring[word];
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  logic [63:0] expected     [logic [19:0]];
  logic        from_command [logic [19:0]];
  int          command_beats;
  int          answer_beats;
  int          beats_checked;

  initial begin
    command_beats = 0;
    answer_beats  = 0;
    beats_checked = 0;
  end

  function automatic logic [19:0] tag_of(input logic [2:0] kind, input logic [3:0] dest,
                                         input logic [11:0] address, input logic spare = 1'b0);
    return {kind, dest, address, spare};
  endfunction

  function automatic void expect_beat(input logic [19:0] tag, input logic [63:0] data, input logic command);
    if (expected.exists(tag)) begin
      fail($sformatf("bench expects two beats with tag %h", tag));
    end
    expected[tag]     = data;
    from_command[tag] = command;
    if (command) command_beats++;
    else answer_beats++;
  endfunction

  // Every beat that the tile sends must be one that the model expects.
  function automatic void tile_beat(input logic [19:0] tag, input logic [63:0] data);
    if (!expected.exists(tag)) begin
      fail($sformatf("unexpected beat: tag %h data %h", tag, data));
      return;
    end
    if (data !== expected[tag]) begin
      fail($sformatf("beat with tag %h: data %h, expected %h", tag, data, expected[tag]));
    end
    if (from_command[tag]) command_beats--;
    else answer_beats--;
    expected.delete(tag);
    from_command.delete(tag);
    beats_checked++;
  endfunction

  function automatic void list_missing();
    foreach (expected[tag]) begin
      $display("BENCH ERROR %0t model: beat with tag %h (data %h) never sent", $time, tag, expected[tag]);
      errors++;
    end
  endfunction

  // ===========================================================================
  // Received beats
  // ===========================================================================

  // Every beat that the tile receives passes here in the same order.
  function automatic void received(input logic [19:0] tag, input logic [63:0] data);
    logic [2:0]  kind;
    logic [3:0]  dest;
    logic [11:0] address;

    kind    = tag[19:17];
    dest    = tag[16:13];
    address = tag[12:1];
    if (dest != {1'b0, 3'(id)} && dest != 4'd15) return;

    case (kind)
      KIND_VEC: begin
        if (address[10:8] < 3'd6) begin
          vector[address[10:8]][address[7:0]]       = data;
          vector_known[address[10:8]][address[7:0]] = 1'b1;
          if (address[10:8] == 3'(STORE_S0) && address[7:0] == 8'd145) coarse_word = data;
        end else begin
          ring[address[7:0]]       = data[31:0];
          ring_known[address[7:0]] = 1'b1;
        end
      end
      KIND_WGT: begin
        if (address[0] == 1'b0) begin
          staging = data;
        end else begin
          weight[address[11:1]]       = {data, staging};
          weight_known[address[11:1]] = 1'b1;
        end
      end
      KIND_RDREQ: begin
        expect_beat(tag_of(KIND_RDATA, 4'd8, {3'(id), 9'd0}), read_answer(address, tag[0]), 1'b0);
      end
      KIND_CMD: begin
        command(address[11:8], address[7:0], data);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic logic [63:0] read_answer(input logic [11:0] address, input logic spare);
    logic [127:0] word;
    if (spare) begin
      if (!weight_known[address[11:1]]) begin
        fail($sformatf("bench reads weight word %0d, which it has not set", address[11:1]));
      end
      word = weight[address[11:1]];
      return address[0] ? word[127:64] : word[63:0];
    end
    if (address[10:8] == 3'(RING)) return {32'd0, ring_word(address[7:0])};
    return vector_word(address[10:8], address[7:0]);
  endfunction

  function automatic void command(input logic [3:0] opcode, input logic [7:0] argument, input logic [63:0] data);
    int          element;
    logic [31:0] sample;
    case (opcode)
      CMD_CLEAR: begin
        clear_stores();
      end
      CMD_STEP: begin
        step      = data[15:0];
        lane_mask = data[23:16];
      end
      CMD_CONTEXT: begin
        for (int delay = 1; delay <= 8; delay++) begin
          expect_beat(tag_of(KIND_VEC, 4'd15, {1'b0, 3'(STORE_S0), 8'(8 * id + delay - 1)}),
                      context_word(delay), 1'b1);
        end
      end
      CMD_LAYER: begin
        layer_beats(argument[1:0], data[4:0], data[11:8]);
      end
      CMD_SAMPLE: begin
        if (lane_mask[id]) begin
          element = step - 8 * id;
          if (element < 0 || element > 255) fail($sformatf("bench samples element %0d", element));
          ring[element % 256]       = {16'd0, coarse_word[8 * id +: 8], data[8 * id +: 8]};
          ring_known[element % 256] = 1'b1;
          element_written[element % 256] = 1'b1;
        end
      end
      CMD_RING_READ: begin
        sample = ring_word(argument);
        expect_beat(tag_of(KIND_RING, 4'd8, {3'(id), 1'b0, argument}), {48'd0, sample[15:0]}, 1'b1);
      end
      default: begin
        fail($sformatf("bench sends opcode %0d", opcode));
      end
    endcase
  endfunction

  // ===========================================================================
  // Context words
  // ===========================================================================

  // Ring j = id at delay d gives lane k element s - d - 8 max(j, k - 1).
  function automatic logic [63:0] context_word(input int delay);
    logic [63:0] word;
    logic [31:0] sample;
    int          element;
    word = 64'd0;
    for (int lane = 0; lane < 8; lane++) begin
      element = step - delay - 8 * ((id > lane - 1) ? id : lane - 1);
      if (lane_mask[lane] && element >= 0 && element < 256 && element_written[element]) begin
        sample              = ring_word(element);
        word[8 * lane +: 8] = sample[15:8];
      end
    end
    return word;
  endfunction

  // ===========================================================================
  // Layers
  // ===========================================================================

  function automatic int sat8(input longint value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return int'(value);
  endfunction

  function automatic longint rsr(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int requant(input longint sum, input int scale, input int shift);
    return sat8(rsr(sum * scale, shift));
  endfunction

  function automatic int sig(input int value);
    int result;
    result = 128 + 4 * value;
    if (result < 0) return 0;
    if (result > 255) return 255;
    return result;
  endfunction

  function automatic int tanh8(input int value);
    int result;
    result = 8 * value;
    if (result < -127) return -127;
    if (result > 127) return 127;
    return result;
  endfunction

  // accumulators wrap at 25 bits
  function automatic longint wrap25(input longint value);
    logic signed [24:0] low;
    low = value[24:0];
    return longint'(low);
  endfunction

  function automatic int layer_start(input int layer);
    int pointer;
    int found;
    pointer = 0;
    found   = 0;
    while (found < layer) begin
      if (pointer >= WORDS) begin
        fail($sformatf("no end of layer %0d in the weights", found));
        return 0;
      end
      if (weight[pointer][127]) found++;
      pointer++;
    end
    return pointer;
  endfunction

  function automatic int column_value(input int layer, input int column, input int lane);
    int          buffer;
    logic [63:0] word;
    buffer = (layer <= 1) ? step % 2 : (step + 1) % 2;
    if (column < 256) word = vector_word(2 * buffer, column);
    else if (column < 512) word = vector_word(2 * buffer + 1, column - 256);
    else if (column < 768) word = vector_word(STORE_S1, column - 512);
    else word = vector_word(STORE_S0, column - 768);
    return int'($signed(word[8 * lane +: 8]));
  endfunction

  function automatic void layer_beats(input int layer, input int shift, input int scale);
    longint       sum   [4][8];
    int           part  [4][4][8];
    int           pointer;
    int           run;
    int           group;
    int           gate;
    int           column;
    int           unit;
    int           value;
    int           reset_gate;
    int           update_gate;
    int           candidate;
    int           previous;
    logic         first;
    logic [127:0] word;
    logic [63:0]  state;
    logic [63:0]  data [4];

    pointer = layer_start(layer);
    run     = 0;
    first   = 1'b1;

    forever begin
      if (pointer >= WORDS || !weight_known[pointer]) begin
        fail($sformatf("layer %0d runs past the weights set at word %0d", layer, pointer));
        return;
      end
      word = weight[pointer];
      if (first) begin
        for (int row = 0; row < 4; row++) begin
          for (int lane = 0; lane < 8; lane++) sum[row][lane] = 0;
        end
      end

      for (int block = 0; block < 3; block++) begin
        column = int'(word[42 * block + 32 +: 10]);
        for (int row = 0; row < 4; row++) begin
          for (int lane = 0; lane < 8; lane++) begin
            sum[row][lane] += longint'($signed(word[42 * block + 8 * row +: 8])) * column_value(layer, column, lane);
          end
        end
      end

      first = word[126];
      if (word[126]) begin
        group = (layer == 1) ? run / 4 : run;
        gate  = run % 4;
        for (int row = 0; row < 4; row++) begin
          data[row] = 64'd0;
          for (int lane = 0; lane < 8; lane++) begin
            value = requant(wrap25(sum[row][lane]), scale, shift);
            part[gate][row][lane] = value;
            if (layer == 1 && gate == 3) begin
              unit        = 64 * id + 4 * group + row;
              state       = vector_word(2 * (step % 2) + unit / 256, unit % 256);
              previous    = int'($signed(state[8 * lane +: 8]));
              reset_gate  = sig(part[0][row][lane]);
              update_gate = sig(part[1][row][lane]);
              candidate   = tanh8(sat8(part[2][row][lane] + sat8(rsr(reset_gate * value, 8))));
              value       = sat8(candidate + rsr(update_gate * (previous - candidate), 8));
            end else if (layer == 0 && value < 0) begin
              value = 0;
            end
            if (lane_mask[lane]) data[row][8 * lane +: 8] = 8'(value);
          end
        end

        for (int row = 0; row < 4; row++) begin
          case (layer)
            0: expect_beat(tag_of(KIND_VEC, 4'd15, {1'b0, 3'(STORE_S1), 8'(32 * id + 4 * group + row)}),
                           data[row], 1'b1);
            1: begin
              if (gate == 3) begin
                unit = 64 * id + 4 * group + row;
                expect_beat(tag_of(KIND_VEC, 4'd15, {1'b0, 3'(2 * ((step + 1) % 2) + unit / 256), 8'(unit % 256)}),
                            data[row], 1'b1);
              end
            end
            default: expect_beat(tag_of(KIND_LOGIT, 4'd8, {3'd0, layer == 3, 8'(32 * id + 4 * group + row)}),
                                 data[row], 1'b1);
          endcase
        end
        run++;
      end

      if (word[127]) break;
      pointer++;
    end

    if (run != ((layer == 1) ? 64 : 8)) begin
      fail($sformatf("layer %0d has %0d runs", layer, run));
    end
  endfunction

endmodule
