// ===========================================================================
// voc_arbiter_checks.sv  Level priority rule of the result bus
// ===========================================================================

module voc_arbiter_checks (
  input logic            clk,
  input logic            reset,
  input logic [7:0]      request,
  input logic [7:0]      grant,
  input logic [7:0][3:0] level
);

  localparam logic [3:0] URGENT_LEVEL = 4'd6;

  // first requester at or after the start, -1 for none
  function automatic int winner(input logic [7:0] candidates, input int start);
    for (int k = 0; k < 8; k++) begin
      if (candidates[(start + k) % 8]) begin
        return (start + k) % 8;
      end
    end
    return -1;
  endfunction

  function automatic int lowest(input logic [7:0] candidates);
    for (int t = 0; t < 8; t++) begin
      if (candidates[t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected grant
  // ---------------------------------------------------------------------------

  int         first;
  logic [7:0] urgent;
  logic [7:0] urgent_idle;
  int         rotation_winner;
  int         urgent_winner;
  int         granted;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      urgent[t]      = request[t] & (level[t] >= URGENT_LEVEL);
      urgent_idle[t] = ~request[t] & (level[t] >= URGENT_LEVEL);
    end
    rotation_winner = winner(request, first);
    urgent_winner   = winner(urgent, first);
    granted         = lowest(grant);
  end

  // Checks start with the first reset, because the state before it is random.
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // after a grant to tile t, tile t + 1 comes first
  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
      first    <= 0;
    end else if (granted >= 0) begin
      first <= (granted + 1) % 8;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert ($onehot0(grant) && ((grant != 8'd0) == (request != 8'd0)))
        else $error("arbiter: grant 0x%02h for requests 0x%02h", grant, request);
      if (urgent != 8'd0) begin
        assert (granted == urgent_winner)
          else $error("arbiter: tile %0d at level %0d requests, but tile %0d at level %0d is granted (requests 0x%02h, urgent 0x%02h, tile %0d first)",
                      urgent_winner, level[urgent_winner], granted, (granted >= 0) ? level[granted] : 4'd0,
                      request, urgent, first);
      end else if (request != 8'd0) begin
        assert (granted == rotation_winner)
          else $error("arbiter: tile %0d granted, rotating order gives tile %0d (requests 0x%02h, tile %0d first)",
                      granted, rotation_winner, request, first);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cover counts
  // ---------------------------------------------------------------------------

  int   decisions;
  int   one_urgent;
  int   one_urgent_ahead;
  int   several_urgent;
  int   several_urgent_ahead;
  int   several_urgent_rotated;
  int   urgent_not_requesting;
  int   level_fell;
  int   highest_level;
  int   last_urgent_grant;

  initial begin
    decisions              = 0;
    one_urgent             = 0;
    one_urgent_ahead       = 0;
    several_urgent         = 0;
    several_urgent_ahead   = 0;
    several_urgent_rotated = 0;
    urgent_not_requesting  = 0;
    level_fell             = 0;
    highest_level          = 0;
    last_urgent_grant      = -1;
  end

  // A rotated grant is one that a fixed order by tile number would have
  // given to another urgent tile. The level falls during a grant when the
  // tile that won as urgent in the last decision still requests and its
  // registered level is now below the threshold.
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      for (int t = 0; t < 8; t++) begin
        if (int'(level[t]) > highest_level) begin
          highest_level <= int'(level[t]);
        end
      end
      if (request != 8'd0) begin
        decisions <= decisions + 1;
      end
      if ($countones(urgent) == 1) begin
        one_urgent <= one_urgent + 1;
        if (granted == urgent_winner && urgent_winner != rotation_winner) begin
          one_urgent_ahead <= one_urgent_ahead + 1;
        end
      end
      if ($countones(urgent) > 1) begin
        several_urgent <= several_urgent + 1;
        if (granted == urgent_winner && urgent_winner != rotation_winner) begin
          several_urgent_ahead <= several_urgent_ahead + 1;
        end
        if (granted == urgent_winner && urgent_winner != lowest(urgent)) begin
          several_urgent_rotated <= several_urgent_rotated + 1;
        end
      end
      if (urgent_idle != 8'd0 && request != 8'd0) begin
        urgent_not_requesting <= urgent_not_requesting + 1;
      end
      if (last_urgent_grant >= 0 && request[last_urgent_grant] && level[last_urgent_grant] < URGENT_LEVEL) begin
        level_fell <= level_fell + 1;
      end
      last_urgent_grant <= (urgent != 8'd0) ? granted : -1;
    end else begin
      last_urgent_grant <= -1;
    end
  end

  final begin
    $display("ARBITER COVER decisions              %0d", decisions);
    $display("ARBITER COVER highest_level          %0d", highest_level);
    $display("ARBITER COVER one_urgent             %0d", one_urgent);
    $display("ARBITER COVER one_urgent_ahead       %0d", one_urgent_ahead);
    $display("ARBITER COVER several_urgent         %0d", several_urgent);
    $display("ARBITER COVER several_urgent_ahead   %0d", several_urgent_ahead);
    $display("ARBITER COVER several_urgent_rotated %0d", several_urgent_rotated);
    $display("ARBITER COVER urgent_not_requesting  %0d", urgent_not_requesting);
    $display("ARBITER COVER level_fell_in_grant    %0d", level_fell);
  end

endmodule
