// ===========================================================================
// voc_tile.sv  Tile stub with one stage in each chain
// ===========================================================================

module voc_tile (
  input  wire        clk,
  input  wire        rst_n,
  output wire        rb_req,
  input  wire        rb_gnt,
  output wire [3:0]  rb_level,
  output wire        rb_tx_valid,
  output wire [19:0] rb_tx_tag,
  output wire [63:0] rb_tx_data,
  input  wire        rb_rx_valid,
  input  wire [19:0] rb_rx_tag,
  input  wire [63:0] rb_rx_data,
  input  wire [2:0]  ctl_id,
  output wire        sts_busy,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Tile t delays its chains by t + 1 stages, so a chain that reaches the
  // wrong tile shows in the top's check as a wrong length.
  reg [7:0] stage [0:7];

  always @(posedge clk) begin
    stage[0] <= scan_in;
    for (int k = 1; k < 8; k++)
      stage[k] <= stage[k-1];
  end

  assign scan_out = stage[ctl_id];

  assign rb_req      = 1'b0;
  assign rb_level    = 4'd0;
  assign rb_tx_valid = 1'b0;
  assign rb_tx_tag   = 20'd0;
  assign rb_tx_data  = 64'd0;
  assign sts_busy    = 1'b0;

endmodule
