// ===========================================================================
// voc_arbiter.sv  Result bus rotating-priority arbiter
// ===========================================================================

module voc_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  // Tile i has priority when i >= first. The mask holds that thermometer
  // code, so the request to grant path needs no decoder. Bit 7 is always
  // set and is not stored.
  logic [6:0] first_mask;
  logic [7:0] mask;

  assign mask = {1'b1, first_mask};

  // first requester at or after the pointer, else the first one below it
  function automatic logic [7:0] first_grant(input logic [7:0] requests, input logic [7:0] priority_mask);
    logic [7:0] masked;
    logic [7:0] granted;
    masked = requests & priority_mask;
    for (int i = 0; i < 8; i++) begin
      logic ahead_masked;
      logic ahead_wrapped;
      ahead_masked  = 1'b0;
      ahead_wrapped = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          ahead_masked  = ahead_masked | masked[j];
          ahead_wrapped = ahead_wrapped | requests[j];
        end else if (j > i) begin
          ahead_wrapped = ahead_wrapped | masked[j];
        end
      end
      granted[i] = requests[i] & ~ahead_masked & (priority_mask[i] | ~ahead_wrapped);
    end
    return granted;
  endfunction

  assign grant = first_grant(request, mask);

  // after a grant to tile t, tile t + 1 comes first
  always_ff @(posedge clk) begin
    if (reset) begin
      first_mask <= 7'b111_1111;
    end else if (|request) begin
      for (int i = 0; i < 7; i++) begin
        first_mask[i] <= grant[7] | (|(grant & ((8'd1 << i) - 8'd1)));
      end
    end
  end

endmodule
