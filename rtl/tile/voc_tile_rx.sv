// ===========================================================================
// voc_tile_rx.sv  Receive decode, commands and step registers
// ===========================================================================

module voc_tile_rx
  import voc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      id,

  input  logic            rx_valid,
  input  logic [19:0]     rx_tag,
  input  logic [63:0]     rx_data,

  // store writes, in the cycle after the receive register
  output logic            write_valid,
  output logic [2:0]      write_store,
  output logic [7:0]      write_addr,
  output logic [63:0]     write_data,
  output logic            weight_valid,
  output logic            weight_half,
  output logic [10:0]     weight_word,

  // read requests and ring reads
  output logic            read_valid,
  output logic            read_ring,
  output logic            read_weight,
  output logic [11:0]     read_addr,

  // commands
  output logic            command,
  output logic            clear_start,
  output logic            layer_start,
  output logic            context_start,
  output logic [15:0]     step,
  output logic [7:0]      lane_mask,
  output logic [1:0]      layer,
  output logic [7:0][4:0] shift,
  output logic [7:0][3:0] scale,
  output logic [15:0]     ring_count
);

  // ---------------------------------------------------------------------------
  // Tag fields
  // ---------------------------------------------------------------------------

  logic [2:0]  kind;
  logic [3:0]  dest;
  logic [11:0] address;
  logic        spare;
  logic        mine;
  logic        is_vec;
  logic        is_wgt;
  logic        is_rdreq;
  logic        is_cmd;
  logic [3:0]  opcode;
  logic [7:0]  argument;

  assign kind     = rx_tag[KIND_HI:KIND_LO];
  assign dest     = rx_tag[DEST_HI:DEST_LO];
  assign address  = rx_tag[ADDR_HI:ADDR_LO];
  assign spare    = rx_tag[SPARE];
  assign opcode   = address[11:8];
  assign argument = address[7:0];

  assign mine     = rx_valid & ((dest == {1'b0, id}) | (dest == DEST_ALL));
  assign is_vec   = mine & (kind == KIND_VEC);
  assign is_wgt   = mine & (kind == KIND_WGT);
  assign is_rdreq = mine & (kind == KIND_RDREQ);
  assign is_cmd   = mine & (kind == KIND_CMD);

  assign command = is_cmd;

  // ---------------------------------------------------------------------------
  // Own sample
  // ---------------------------------------------------------------------------

  logic [7:0] coarse;
  logic [7:0] fine;
  logic [7:0] sample_addr;
  logic       own_active;
  logic       sample;
  logic       coarse_word;

  // ring element s - 8k, set up well before SAMPLE arrives
  always_ff @(posedge clk) begin
    sample_addr <= step[7:0] - {2'b00, id, 3'b000};
    own_active  <= lane_mask[id];
  end

  assign fine        = rx_data[8 * id +: 8];
  assign sample      = is_cmd & (opcode == CMD_SAMPLE) & own_active;
  assign coarse_word = is_vec & (address[10:8] == STORE_S0) & (address[7:0] == 8'(S0_COARSE));

  // ---------------------------------------------------------------------------
  // Store writes
  // ---------------------------------------------------------------------------

  // Word 145 already holds c ^ 8'h80, which is the high byte of the sample.
  assign write_valid  = is_vec | sample;
  assign write_store  = sample ? STORE_RING : address[10:8];
  assign write_addr   = sample ? sample_addr : address[7:0];
  assign write_data   = sample ? {48'd0, coarse, fine} : rx_data;

  assign weight_valid = is_wgt;
  assign weight_half  = address[0];
  assign weight_word  = address[11:1];

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  logic ring_read;

  assign ring_read   = is_cmd & (opcode == CMD_RING_READ);
  assign read_valid  = is_rdreq | ring_read;
  assign read_ring   = ring_read;
  assign read_weight = is_rdreq & spare;
  assign read_addr   = ring_read ? {1'b0, STORE_RING, argument} : address;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_start   <= 1'b0;
      layer_start   <= 1'b0;
      context_start <= 1'b0;
      step          <= 16'd0;
      lane_mask     <= 8'd0;
      layer         <= LAYER_COND;
      ring_count    <= 16'd0;
      coarse        <= 8'd0;
    end else begin
      clear_start   <= is_cmd & (opcode == CMD_CLEAR);
      layer_start   <= is_cmd & (opcode == CMD_LAYER);
      context_start <= is_cmd & (opcode == CMD_CONTEXT);

      if (is_cmd & (opcode == CMD_STEP)) begin
        step      <= rx_data[15:0];
        lane_mask <= rx_data[23:16];
      end

      if (is_cmd & (opcode == CMD_LAYER))
        layer <= argument[1:0];

      // elements written to the own ring in this utterance
      if (is_cmd & (opcode == CMD_CLEAR))
        ring_count <= 16'd0;
      else if (sample)
        ring_count <= ring_count + 16'd1;

      if (coarse_word)
        coarse <= rx_data[8 * id +: 8];
    end
  end

  // Every post-processor lane gets its own copy of the layer's shift and
  // scale, so that each copy drives one lane only. keep stops synthesis
  // from merging the copies.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_setting
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        shift[lane] <= 5'd0;
        scale[lane] <= 4'd0;
      end else if (is_cmd & (opcode == CMD_LAYER)) begin
        shift[lane] <= rx_data[4:0];
        scale[lane] <= rx_data[11:8];
      end
    end
  end

endmodule
