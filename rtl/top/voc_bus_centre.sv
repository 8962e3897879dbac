// ===========================================================================
// voc_bus_centre.sv  Result bus arbiter, OR tree and broadcast register
// ===========================================================================

module voc_bus_centre (
  input  logic             clk,
  input  logic             reset,

  // tile ports
  input  logic [7:0]       tile_request,
  output logic [7:0]       tile_grant,
  input  logic [7:0][3:0]  tile_level,
  input  logic [7:0]       tile_tx_valid,
  input  logic [7:0][19:0] tile_tx_tag,
  input  logic [7:0][63:0] tile_tx_data,
  input  logic [7:0]       tile_busy,

  // broadcast register
  output logic             rx_valid,
  output logic [19:0]      rx_tag,
  output logic [63:0]      rx_data,

  // top source
  input  logic             source_valid,
  input  logic [19:0]      source_tag,
  input  logic [63:0]      source_data,
  output logic             source_slot,

  // status
  output logic             busy_any,
  input  logic             hwm_clear,
  output logic [31:0]      hwm
);

  localparam int BEAT_W = 85;

  // arbiter
  voc_arbiter u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (tile_request),
    .grant   (tile_grant)
  );

  // The top sends in a slot that no tile was granted, one cycle behind the
  // grant like a tile's transmit register.
  logic top_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      top_slot <= 1'b0;
    end else begin
      top_slot <= ~|tile_request;
    end
  end

  assign source_slot = top_slot;

  // Top transmit register. The beat is loaded in every cycle and masked
  // by its valid bit in front of the OR tree, so the take, which is known
  // late in the cycle, drives one flop instead of every beat bit.
  logic              top_valid;
  logic [BEAT_W-2:0] top_beat;
  logic [BEAT_W-1:0] top_tx;

  always_ff @(posedge clk) begin
    if (reset) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= top_slot & source_valid;
    end
  end

  always_ff @(posedge clk) begin
    top_beat <= {source_tag, source_data};
  end

  assign top_tx = {top_valid, top_beat & {(BEAT_W - 1){top_valid}}};

  // OR tree along the spine: column pairs, then towards the centre
  logic [7:0][BEAT_W-1:0] tile_beat;
  logic [3:0][BEAT_W-1:0] column_beat;
  logic [BEAT_W-1:0]      west_beat;
  logic [BEAT_W-1:0]      east_beat;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_beat[t] = {tile_tx_valid[t], tile_tx_tag[t], tile_tx_data[t]};
    end
    for (int c = 0; c < 4; c++) begin
      column_beat[c] = tile_beat[c] | tile_beat[c + 4];
    end
  end

  assign west_beat = column_beat[0] | column_beat[1];
  assign east_beat = column_beat[2] | column_beat[3];

  // centre and broadcast register
  logic [BEAT_W-1:0] centre;

  always_ff @(posedge clk) begin
    if (reset) begin
      centre <= '0;
    end else begin
      centre <= west_beat | east_beat | top_tx;
    end
  end

  assign rx_valid = centre[84];
  assign rx_tag   = centre[83:64];
  assign rx_data  = centre[63:0];

  // tile status registers
  logic [7:0][3:0] level;
  logic [7:0]      busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
      busy  <= '0;
    end else begin
      level <= tile_level;
      busy  <= tile_busy;
    end
  end

  assign busy_any = |busy;

  // high-water levels
  always_ff @(posedge clk) begin
    if (reset || hwm_clear) begin
      hwm <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (level[t] > hwm[4*t +: 4]) begin
          hwm[4*t +: 4] <= level[t];
        end
      end
    end
  end

endmodule
