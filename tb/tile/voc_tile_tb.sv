// ===========================================================================
// voc_tile_tb.sv  Self-checking testbench of the vocoder tile
// ===========================================================================

module voc_tile_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [2:0] KIND_VEC   = 3'd1;
  localparam logic [2:0] KIND_WGT   = 3'd2;
  localparam logic [2:0] KIND_RDREQ = 3'd3;
  localparam logic [2:0] KIND_RDATA = 3'd4;
  localparam logic [2:0] KIND_LOGIT = 3'd5;
  localparam logic [2:0] KIND_CMD   = 3'd7;

  localparam logic [3:0] CMD_CLEAR     = 4'd0;
  localparam logic [3:0] CMD_STEP      = 4'd1;
  localparam logic [3:0] CMD_CONTEXT   = 4'd2;
  localparam logic [3:0] CMD_LAYER     = 4'd3;
  localparam logic [3:0] CMD_SAMPLE    = 4'd4;
  localparam logic [3:0] CMD_RING_READ = 4'd5;

  localparam int STORE_S0       = 4;
  localparam int STORE_S1       = 5;
  localparam int RING           = 6;
  localparam int WORDS          = 1536;
  localparam int BARRIER_CYCLES = 60000;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        rb_req;
  logic        rb_gnt;
  logic [3:0]  rb_level;
  logic        rb_tx_valid;
  logic [19:0] rb_tx_tag;
  logic [63:0] rb_tx_data;
  logic        rb_rx_valid;
  logic [19:0] rb_rx_tag;
  logic [63:0] rb_rx_data;
  logic [2:0]  ctl_id;
  logic        sts_busy;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  voc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rb_req      (rb_req),
    .rb_gnt      (rb_gnt),
    .rb_level    (rb_level),
    .rb_tx_valid (rb_tx_valid),
    .rb_tx_tag   (rb_tx_tag),
    .rb_tx_data  (rb_tx_data),
    .rb_rx_valid (rb_rx_valid),
    .rb_rx_tag   (rb_rx_tag),
    .rb_rx_data  (rb_rx_data),
    .ctl_id      (ctl_id),
    .sts_busy    (sts_busy),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic bus_checking;

  voc_tile_bus u_bus (
    .clk         (clk),
    .checking    (bus_checking),
    .rb_req      (rb_req),
    .rb_gnt      (rb_gnt),
    .rb_level    (rb_level),
    .rb_tx_valid (rb_tx_valid),
    .rb_tx_tag   (rb_tx_tag),
    .rb_tx_data  (rb_tx_data),
    .rb_rx_valid (rb_rx_valid),
    .rb_rx_tag   (rb_rx_tag),
    .rb_rx_data  (rb_rx_data)
  );

  voc_tile_model u_model ();

  // ===========================================================================
  // Clock and options
  // ===========================================================================

  real   clk_period;
  int    seed;
  int    tile;
  string test;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.01725;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("id=%d", tile)) tile = 0;
    if (!$value$plusargs("test=%s", test)) test = "layers";
    tile         = tile % 8;
    ctl_id       = 3'(tile);
    u_model.id   = tile;
    u_bus.seed   = seed * 7919 + 13;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = 8'($random(seed));
  end

  initial begin
    real edge_time;
    clk       = 1'b0;
    edge_time = 0.0;
    #0.001;
    forever begin
      edge_time += clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int  errors;
  real watchdog_ns;

  initial begin
    errors      = 0;
    watchdog_ns = 1.0e6;
  end

  function automatic int total_errors();
    return errors + u_bus.errors + u_model.errors;
  endfunction

  task automatic finish_bench();
    $display("NOTE %0t %s: %0d beats of the tile checked", $time, test, u_model.beats_checked);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %0t %s: %s", $time, test, text);
  endtask

  task automatic fatal(input string text);
    fail(text);
    u_model.list_missing();
    finish_bench();
  endtask

  task automatic note(input string text);
    $display("NOTE %0t %s: %s", $time, test, text);
  endtask

  always @(posedge clk) begin
    if (total_errors() >= 20) begin
      $display("BENCH ERROR %0t %s: stopped after %0d errors", $time, test, total_errors());
      finish_bench();
    end
    if ($realtime > watchdog_ns) fatal($sformatf("watchdog at %0.0f ns", watchdog_ns));
  end

  // ===========================================================================
  // Port monitor
  // ===========================================================================

  // rst_n is registered at the tile like every port, so the tile's logic is
  // in reset from the second edge that samples it low until the first edge
  // that samples it high, and takes beats from the edge after that.
  longint cycle;
  logic [3:0] rst_history;
  logic   checking;
  logic   command_open;
  logic   busy_seen;
  longint busy_deadline;
  longint quiet_from;

  initial begin
    cycle         = 0;
    rst_history   = 4'hf;
    checking      = 1'b0;
    command_open  = 1'b0;
    busy_seen     = 1'b0;
    busy_deadline = 0;
    quiet_from    = 0;
    bus_checking  = 1'b0;
  end

  always @(posedge clk) begin
    logic [2:0] kind;
    logic [3:0] dest;

    cycle++;
    rst_history = {rst_history[2:0], rst_n};
    if (rst_history[1:0] == 2'b10) begin
      u_model.core_reset();
      command_open = 1'b0;
      busy_seen    = 1'b0;
    end
    if (rst_history[2:0] == 3'b000) checking = 1'b1;
    bus_checking <= checking && (rst_history == 4'hf);

    // outputs while the tile is in reset, one edge behind its own reset
    if (checking && rst_history[2:1] == 2'b00) begin
      if (sts_busy !== 1'b0 || rb_req !== 1'b0 || rb_tx_valid !== 1'b0 || rb_level !== 4'd0) begin
        fail($sformatf("in reset: sts_busy %b rb_req %b rb_tx_valid %b rb_level %0d",
                       sts_busy, rb_req, rb_tx_valid, rb_level));
      end
    end

    // beats of the tile
    if (checking && rst_history[2:0] == 3'b111 && rb_tx_valid === 1'b1) begin
      u_model.tile_beat(rb_tx_tag, rb_tx_data);
      if (rb_tx_tag[19:17] == KIND_RDATA) quiet_from = cycle + 4;
    end

    // sts_busy against the command in progress
    if (command_open) begin
      if (!busy_seen) begin
        if (sts_busy === 1'b1) begin
          busy_seen = 1'b1;
        end else if (cycle > busy_deadline) begin
          fail("sts_busy did not rise by the second cycle after the command was received");
          command_open = 1'b0;
        end
      end else if (sts_busy === 1'b0) begin
        if (u_model.command_beats != 0) begin
          fail($sformatf("sts_busy fell with %0d beats of the command not sent", u_model.command_beats));
        end
        command_open = 1'b0;
        quiet_from   = cycle + 1;
      end
    end

    // With no command and no read in progress the tile is quiet.
    if (checking && rst_history[1:0] == 2'b11 && !command_open && u_model.answer_beats == 0
        && cycle >= quiet_from) begin
      if (sts_busy !== 1'b0 || rb_req !== 1'b0 || rb_tx_valid !== 1'b0 || rb_level !== 4'd0) begin
        fail($sformatf("idle: sts_busy %b rb_req %b rb_tx_valid %b rb_level %0d",
                       sts_busy, rb_req, rb_tx_valid, rb_level));
      end
    end

    // beats that the tile receives
    if (rst_history[1:0] == 2'b11 && rb_rx_valid === 1'b1) begin
      kind = rb_rx_tag[19:17];
      dest = rb_rx_tag[16:13];
      u_model.received(rb_rx_tag, rb_rx_data);
      if (kind == KIND_CMD && (dest == {1'b0, ctl_id} || dest == 4'd15)) begin
        if (command_open) fail("bench sent a command before the barrier");
        command_open  = 1'b1;
        busy_seen     = 1'b0;
        busy_deadline = cycle + 3;
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Asserted at a random point of a cycle, released after exactly `cycles`
  // edges. The top sends nothing while the tile is in reset.
  task automatic core_reset(input int cycles);
    u_bus.hold = 1'b1;
    u_bus.flush();
    @(posedge clk);
    #(clk_period * (0.1 + real'(random_below(80)) / 100.0));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * (0.2 + real'(random_below(60)) / 100.0));
    rst_n      = 1'b1;
    u_bus.hold = 1'b0;
  endtask

  task automatic power_on(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.3);
    rst_n      = 1'b1;
    u_bus.hold = 1'b0;
  endtask

  // ===========================================================================
  // Beats
  // ===========================================================================

  function automatic int random_below(input int limit);
    return int'(($random(seed) & 32'h7fff_ffff) % limit);
  endfunction

  function automatic logic [63:0] random_data();
    return {32'($random(seed)), 32'($random(seed))};
  endfunction

  function automatic logic [19:0] tag_of(input logic [2:0] kind, input logic [3:0] dest,
                                         input logic [11:0] address, input logic spare = 1'b0);
    return {kind, dest, address, spare};
  endfunction

  function automatic logic [3:0] own_tile();
    return {1'b0, 3'(tile)};
  endfunction

  function automatic logic [3:0] other_tile();
    return {1'b0, 3'(tile + 1 + random_below(7))};
  endfunction

  function automatic logic [7:0] lanes_of(input int step, input int elements);
    logic [7:0] mask;
    for (int lane = 0; lane < 8; lane++) begin
      mask[lane] = (step - 8 * lane >= 0) && (step - 8 * lane < elements);
    end
    return mask;
  endfunction

  // values of inactive lanes are zero
  function automatic logic [63:0] masked(input logic [63:0] data, input logic [7:0] mask);
    for (int lane = 0; lane < 8; lane++) begin
      if (!mask[lane]) data[8 * lane +: 8] = 8'd0;
    end
    return data;
  endfunction

  task automatic send_command(input logic [3:0] opcode, input logic [7:0] argument, input logic [63:0] data);
    u_bus.post(tag_of(KIND_CMD, 4'd15, {opcode, argument}), data);
  endtask

  // The next command waits until the tile has lowered sts_busy after its
  // last beat, and that beat has reached the stores.
  task automatic barrier(input string what);
    longint start;
    u_bus.drain();
    start = cycle;
    while (command_open || u_model.command_beats != 0) begin
      @(posedge clk);
      if (cycle - start > BARRIER_CYCLES) fatal($sformatf("%s: no barrier after %0d cycles", what, BARRIER_CYCLES));
    end
    repeat (3 + random_below(4)) @(posedge clk);
  endtask

  task automatic run_command(input logic [3:0] opcode, input logic [7:0] argument, input logic [63:0] data,
                             input string what);
    send_command(opcode, argument, data);
    barrier(what);
  endtask

  task automatic wait_answers(input string what);
    longint start;
    u_bus.drain();
    start = cycle;
    while (u_model.answer_beats != 0) begin
      @(posedge clk);
      if (cycle - start > BARRIER_CYCLES) fatal($sformatf("%s: no answer after %0d cycles", what, BARRIER_CYCLES));
    end
    repeat (1 + random_below(4)) @(posedge clk);
  endtask

  function automatic logic [19:0] vector_request(input int store, input int word);
    return tag_of(KIND_RDREQ, own_tile(), {1'b0, 3'(store), 8'(word)});
  endfunction

  function automatic logic [19:0] weight_request(input int word, input int half);
    return tag_of(KIND_RDREQ, own_tile(), {11'(word), 1'(half)}, 1'b1);
  endfunction

  task automatic write_vector(input int store, input int word, input logic [63:0] data,
                              input logic tight = 1'b0, input logic [3:0] dest = 4'd15);
    if (store == RING) data[63:16] = '0;
    u_bus.post(tag_of(KIND_VEC, dest, {1'b0, 3'(store), 8'(word)}), data, tight);
  endtask

  task automatic write_half(input int word, input int half, input logic [63:0] data, input logic [3:0] dest,
                            input logic tight = 1'b0);
    u_bus.post(tag_of(KIND_WGT, dest, {11'(word), 1'(half)}), data, tight);
  endtask

  task automatic write_weight(input int word, input logic [127:0] data, input logic [3:0] dest,
                              input logic tight = 1'b0);
    write_half(word, 0, data[63:0], dest, tight);
    write_half(word, 1, data[127:64], dest, tight);
  endtask

  // ===========================================================================
  // Weight layout
  // ===========================================================================

  // From word 0: conditioning (8 runs), GRU (64 runs, r z n_in n_hid for
  // each row group), coarse (8) and fine (8), each run one to three words.
  logic [127:0] layout [$];

  function automatic logic [41:0] random_block(input int layer);
    logic [31:0] weights;
    int          column;
    int          pick;
    weights = 32'($random(seed));
    if (random_below(100) < 15) weights = 32'd0;
    pick = random_below(100);
    case (layer)
      0: column = (pick < 20) ? random_below(512) : 768 + random_below(145);
      1: column = (pick < 45) ? 512 + random_below(256) : (pick < 85) ? random_below(512) : 768 + random_below(145);
      2: column = (pick < 85) ? random_below(512) : 768 + 144;
      default: column = (pick < 75) ? random_below(512) : (pick < 88) ? 768 + 145 : 768 + 144;
    endcase
    return {10'(column), weights};
  endfunction

  task automatic build_layout();
    int          runs;
    int          words;
    logic [127:0] word;
    layout.delete();
    for (int layer = 0; layer < 4; layer++) begin
      runs = (layer == 1) ? 64 : 8;
      for (int run = 0; run < runs; run++) begin
        words = 1 + ((random_below(100) < 30) ? 1 : 0) + ((random_below(100) < 5) ? 1 : 0);
        for (int w = 0; w < words; w++) begin
          word      = {2'b00, random_block(layer), random_block(layer), random_block(layer)};
          word[126] = (w == words - 1);
          word[127] = (w == words - 1) && (run == runs - 1);
          layout.push_back(word);
        end
      end
    end
  endtask

  // Half 0 is held at the tile until half 1 writes the word; beats for
  // other tiles pass in between.
  task automatic load_layout();
    for (int w = 0; w < layout.size(); w++) begin
      write_half(w, 0, layout[w][63:0], own_tile());
      if (random_below(100) < 10) write_weight(w, ~layout[w], other_tile());
      write_half(w, 1, layout[w][127:64], own_tile());
    end
    u_bus.drain();
  endtask

  // ===========================================================================
  // Steps
  // ===========================================================================

  int elements;
  int reads_in_commands;

  // One read request at a random point of a layer, to a store that the
  // layer does not write (phase 1 conditioning, 2 GRU, 3 logits).
  task automatic read_in_phase(input int step, input int phase);
    int store;
    int word;
    repeat (random_below(40)) u_bus.post_gap();
    case (phase)
      1: store = random_below(5);
      2: begin
        store = random_below(4);
        store = (store < 2) ? 2 * (step % 2) + store : (store == 2) ? STORE_S0 : STORE_S1;
      end
      default: store = (random_below(4) == 0) ? RING : random_below(6);
    endcase
    word = random_below(256);
    u_bus.post(vector_request(store, word), 64'd0);
    reads_in_commands++;
  endtask

  // A bus write of the word already held meets the sequencer's reads of
  // that store without changing what the layer computes.
  task automatic rewrite(input int store, input int word);
    write_vector(store, word, u_model.vector[store][word]);
  endtask

  // Rows and units that other tiles send during a layer
  task automatic other_tiles(input int step, input int layer, input logic [7:0] mask);
    int row;
    int unit;
    case (layer)
      0: begin
        repeat (48) begin
          row = (32 * tile + 32 + random_below(224)) % 256;
          write_vector(STORE_S1, row, masked(random_data(), mask));
          if (random_below(3) == 0) rewrite(STORE_S0, 64 + random_below(81));
          if (random_below(6) == 0) rewrite(2 * (step % 2) + random_below(2), random_below(256));
        end
      end
      1: begin
        repeat (64) begin
          unit = (64 * tile + 64 + random_below(448)) % 512;
          write_vector(2 * ((step + 1) % 2) + unit / 256, unit % 256, masked(random_data(), mask));
          if (random_below(4) == 0) rewrite(STORE_S1, random_below(256));
          if (random_below(8) == 0) rewrite(STORE_S0, random_below(145));
        end
      end
      default: begin
        repeat (16) begin
          row = (32 * tile + 32 + random_below(224)) % 256;
          u_bus.post(tag_of(KIND_LOGIT, 4'd8, {3'd0, layer == 3, 8'(row)}), masked(random_data(), mask));
        end
      end
    endcase
  endtask

  task automatic run_step(input int step, input logic layers, input int read_percent);
    logic [7:0] mask;
    int         shift;
    int         scale;
    int         position;

    mask = lanes_of(step, elements);
    run_command(CMD_STEP, 8'd0, {40'd0, mask, 16'(step)}, "STEP");

    // context words of the own ring, features and the other rings
    send_command(CMD_CONTEXT, 8'd0, 64'd0);
    position = (random_below(100) < read_percent) ? random_below(120) : -1;
    for (int i = 0; i < 136; i++) begin
      if (i == position) begin
        u_bus.post(vector_request((random_below(3) == 0) ? RING : random_below(4), random_below(256)), 64'd0);
        reads_in_commands++;
      end
      if (i < 80) write_vector(STORE_S0, 64 + i, masked(random_data(), mask));
      else if ((i - 80) / 8 != tile) write_vector(STORE_S0, i - 80, masked(random_data(), mask));
    end
    barrier("CONTEXT");
    wait_answers("read during CONTEXT");

    if (layers) begin
      for (int layer = 0; layer < 4; layer++) begin
        shift = 9 + random_below(6);
        scale = 1 + random_below(15);
        if (layer >= 2 && random_below(2) == 0) scale = scale | 1;
        if (layer == 3) write_vector(STORE_S0, 145, masked(random_data(), mask));
        send_command(CMD_LAYER, 8'(layer), {52'd0, 4'(scale), 3'd0, 5'(shift)});
        if (random_below(100) < read_percent) read_in_phase(step, layer == 1 ? 2 : layer == 0 ? 1 : 3);
        other_tiles(step, layer, mask);
        barrier($sformatf("LAYER %0d of step %0d", layer, step));
        wait_answers("read during a layer");
      end
    end else begin
      write_vector(STORE_S0, 145, masked(random_data(), mask));
    end

    run_command(CMD_SAMPLE, 8'd0, masked(random_data(), mask), "SAMPLE");

    if (random_below(100) < 40) begin
      run_command(CMD_RING_READ, 8'(random_below(256)), 64'd0, "RING_READ");
    end
  endtask

  // ===========================================================================
  // Reads
  // ===========================================================================

  // A bus write to the same store in the cycles after a read request makes
  // the read wait, since the write takes the port first.
  task automatic blocked_read(input int target, input int gap, input int writes);
    int word;
    int other;
    int macro;
    word = random_below(256);
    case (target)
      0: begin
        word  = random_below(WORDS);
        macro = word / 256;
        u_bus.post(weight_request(word, random_below(2)), 64'd0);
        repeat (gap) u_bus.post_gap();
        repeat (writes) begin
          other = 256 * macro + ((word % 256) + 1 + random_below(255)) % 256;
          write_weight(other, {random_data(), random_data()}, own_tile(), 1'b1);
        end
      end
      default: begin
        macro = (target == 7) ? RING : target - 1;
        u_bus.post(vector_request(macro, word), 64'd0);
        repeat (gap) u_bus.post_gap();
        repeat (writes) begin
          other = (word + 1 + random_below(255)) % 256;
          write_vector(macro, other, random_data(), 1'b1);
        end
      end
    endcase
    wait_answers("blocked read");
  endtask

  task automatic fill_stores();
    for (int w = 0; w < WORDS; w++) begin
      write_weight(w, {random_data(), random_data()}, own_tile());
    end
    for (int store = 0; store <= RING; store++) begin
      for (int w = 0; w < 256; w++) begin
        if (random_below(100) < 30) write_vector(store, w, random_data(), 1'b0, own_tile());
        if (random_below(100) < 5) write_vector(store, w, random_data(), 1'b0, other_tile());
      end
    end
    u_bus.drain();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic start(input int reset_cycles);
    power_on(reset_cycles);
    repeat (random_below(8)) @(posedge clk);
    run_command(CMD_CLEAR, 8'd0, 64'd0, "CLEAR after reset");
  endtask

  task automatic run_reads();
    int target;
    start(4 + random_below(4));
    fill_stores();

    for (int round = 0; round < 300; round++) begin
      target = random_below(8);
      case (random_below(5))
        0: begin
          u_bus.post((target == 0) ? weight_request(random_below(WORDS), random_below(2))
                                   : vector_request((target == 7) ? RING : target - 1, random_below(256)), 64'd0);
          wait_answers("read");
        end
        1, 2: blocked_read(target, random_below(4), 1 + random_below(3));
        3: begin
          // repeated reads of one store
          repeat (2 + random_below(3)) begin
            u_bus.post(vector_request(target % 6, random_below(256)), 64'd0);
            wait_answers("repeated read");
          end
        end
        default: begin
          // a request for another tile gets no answer from this one
          u_bus.post(tag_of(KIND_RDREQ, other_tile(), {1'b0, 3'(target % 6), 8'(random_below(256))}), 64'd0);
          u_bus.post(vector_request(target % 6, random_below(256)), 64'd0, 1'b1);
          wait_answers("read after another tile's");
        end
      endcase
      if (round % 20 == 0) run_command(CMD_RING_READ, 8'(random_below(256)), 64'd0, "RING_READ");
    end
  endtask

  task automatic run_context();
    start(4 + random_below(6));
    elements = 12 + random_below(20);
    for (int step = 0; step < 8 * tile + 16 + random_below(8); step++) begin
      u_bus.grant_percent = (random_below(3) == 0) ? 30 : 100;
      u_bus.gap_percent   = random_below(2) * 30;
      run_step(step, 1'b0, 80);
    end
  endtask

  task automatic run_layers();
    int stall;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    start(4);
    build_layout();
    load_layout();
    elements = 18 + random_below(20);
    for (int step = 0; step < 26; step++) begin
      u_bus.grant_percent = (random_below(100) < stall) ? 10 + random_below(50) : 100;
      u_bus.gap_percent   = random_below(2) * 20;
      run_step(step, 1'b1, 50);
    end
  endtask

  // Resets of the minimum length and longer, from idle and in mid-traffic,
  // each followed by a quiet spell or by traffic in the first cycle that
  // the tile takes it.
  task automatic run_resets();
    int word;
    int store;
    start(4);
    build_layout();
    load_layout();
    elements = 20;
    run_step(0, 1'b1, 0);

    for (int round = 0; round < 12; round++) begin
      u_bus.grant_percent = 100;
      u_bus.gap_percent   = 0;
      case (random_below(5))
        0: begin
        end
        1: begin
          send_command(CMD_CLEAR, 8'd0, 64'd0);
          repeat (1 + random_below(280)) @(posedge clk);
        end
        2: begin
          run_command(CMD_STEP, 8'd0, {40'd0, lanes_of(9, elements), 16'd9}, "STEP");
          send_command(CMD_CONTEXT, 8'd0, 64'd0);
          repeat (1 + random_below(120)) @(posedge clk);
        end
        3: begin
          run_command(CMD_STEP, 8'd0, {40'd0, lanes_of(20, elements), 16'd20}, "STEP");
          if (random_below(2) == 0) u_bus.grant_percent = 15;
          send_command(CMD_LAYER, 8'd0, {52'd0, 4'd5, 3'd0, 5'd11});
          repeat (1 + random_below(200)) @(posedge clk);
        end
        default: begin
          u_bus.post(weight_request(random_below(layout.size()), random_below(2)), 64'd0);
          repeat (random_below(10)) @(posedge clk);
        end
      endcase

      core_reset((random_below(2) == 0) ? 4 : 4 + random_below(9));
      u_bus.grant_percent = 100;

      case (random_below(3))
        0: begin
          repeat (3 + random_below(8)) @(posedge clk);
        end
        1: begin
          word  = random_below(256);
          store = random_below(6);
          write_vector(store, word, random_data(), 1'b1, own_tile());
          u_bus.post(vector_request(store, word), 64'd0, 1'b1);
          wait_answers("read after reset");
          u_bus.post(weight_request(random_below(layout.size()), random_below(2)), 64'd0);
          wait_answers("weight read after reset");
        end
        default: begin
        end
      endcase

      run_command(CMD_CLEAR, 8'd0, 64'd0, "CLEAR after reset");
      repeat (3) begin
        u_bus.post(weight_request(random_below(layout.size()), random_below(2)), 64'd0);
        wait_answers("weight kept through reset");
      end
      run_step(0, 1'b1, 30);
    end
  endtask

  initial begin
    rst_n             = 1'b0;
    reads_in_commands = 0;
    #0.5;
    case (test)
      "reads":   run_reads();
      "context": run_context();
      "layers":  run_layers();
      "reset":   run_resets();
      default:   fatal($sformatf("no test %s", test));
    endcase
    barrier("end of test");
    wait_answers("end of test");
    if (u_model.command_beats != 0 || u_model.answer_beats != 0) u_model.list_missing();
    note($sformatf("%0d reads during commands", reads_in_commands));
    finish_bench();
  end

endmodule
