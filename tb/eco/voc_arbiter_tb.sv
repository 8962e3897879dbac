// ===========================================================================
// voc_arbiter_tb.sv  ECO arbiter alone, random and directed levels
// ===========================================================================

module voc_arbiter_tb;

  logic            clk;
  logic            reset;
  logic [7:0]      request;
  logic [7:0][3:0] level;
  logic [7:0]      grant;
  int              seed;

  voc_arbiter dut (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .level   (level),
    .grant   (grant)
  );

  voc_arbiter_checks u_checks (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .grant   (grant),
    .level   (level)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Inputs change after the edge, as from the bus centre's registers.
  task automatic drive(input logic [7:0] requests, input logic [7:0][3:0] levels);
    @(posedge clk);
    #0.1;
    request = requests;
    level   = levels;
  endtask

  function automatic logic [7:0][3:0] all_levels(input logic [3:0] value);
    logic [7:0][3:0] levels;
    for (int t = 0; t < 8; t++) levels[t] = value;
    return levels;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int              errors;
  logic [7:0][3:0] levels;
  logic [7:0]      requests;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors  = 0;
    reset   = 1'b1;
    request = '0;
    level   = '0;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // one urgent tile behind the pointer: tile 2 first, tile 1 urgent
    drive(8'hff, all_levels(4'd3));
    drive(8'hff, all_levels(4'd3));
    levels    = all_levels(4'd2);
    levels[1] = 4'd6;
    drive(8'hff, levels);

    // two urgent tiles, 6 and 2, take turns from the pointer
    levels    = all_levels(4'd1);
    levels[6] = 4'd8;
    levels[2] = 4'd7;
    repeat (4) drive(8'hff, levels);

    // urgent level without a request wins nothing
    levels    = all_levels(4'd0);
    levels[5] = 4'd8;
    drive(8'b1101_1111, levels);
    drive(8'b0000_0000, levels);

    // level falls from 6 to 5 while the tile holds a grant
    levels    = all_levels(4'd4);
    levels[4] = 4'd6;
    drive(8'hff, levels);
    levels[4] = 4'd5;
    drive(8'hff, levels);
    drive(8'hff, levels);

    // Random levels walk by one step a cycle, as a FIFO's do, and a tile
    // drops its request now and then.
    levels = all_levels(4'd0);
    for (int i = 0; i < 200000; i++) begin
      for (int t = 0; t < 8; t++) begin
        case (($random(seed) & 32'h7fff) % 3)
          0: if (levels[t] > 0) levels[t] = levels[t] - 4'd1;
          1: if (levels[t] < 8) levels[t] = levels[t] + 4'd1;
          default: ;
        endcase
        requests[t] = (($random(seed) & 32'h7fff) % 100) < ((levels[t] > 0) ? 90 : 30);
      end
      drive(requests, levels);
    end
    drive('0, levels);

    // every cover point must be reached
    if (u_checks.one_urgent_ahead == 0) begin
      $display("BENCH ERROR no single urgent tile granted ahead of the rotating order");
      errors++;
    end
    if (u_checks.several_urgent_rotated == 0) begin
      $display("BENCH ERROR no rotation among several urgent tiles");
      errors++;
    end
    if (u_checks.urgent_not_requesting == 0) begin
      $display("BENCH ERROR no urgent level without a request");
      errors++;
    end
    if (u_checks.level_fell == 0) begin
      $display("BENCH ERROR no level fell during a grant");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
