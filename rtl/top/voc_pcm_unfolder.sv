// ===========================================================================
// voc_pcm_unfolder.sv  Ring reads back into time order on the PCM port
// ===========================================================================

module voc_pcm_unfolder
  import voc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // broadcast register
  input  logic        rx_valid,
  input  logic [19:0] rx_tag,
  input  logic [63:0] rx_data,

  // group requests
  output logic        group_room,
  input  logic        group_advance,

  // PCM stream
  output logic [15:0] pcm_tdata,
  output logic        pcm_tvalid,
  input  logic        pcm_tready
);

  // Group n fills one half of the FIFO, entry 8 h + source tile, so the
  // samples leave in order of t.
  logic              fill_half;
  logic [3:0]        read_index;
  logic [15:0]       entry_valid;
  logic [15:0][15:0] entry;

  logic       ring_beat;
  logic [3:0] write_index;
  logic       out_load;

  assign ring_beat   = rx_valid
                     & (rx_tag[KIND_HI:KIND_LO] == KIND_RING)
                     & (rx_tag[DEST_HI:DEST_LO] == DEST_TOP);
  assign write_index = {fill_half, rx_tag[12:10]};
  assign group_room  = fill_half ? ~|entry_valid[15:8] : ~|entry_valid[7:0];
  assign out_load    = entry_valid[read_index] & (~pcm_tvalid | pcm_tready);

  // entries
  always_ff @(posedge clk) begin
    if (ring_beat) begin
      entry[write_index] <= rx_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      fill_half   <= 1'b0;
      read_index  <= 4'd0;
    end else begin
      entry_valid <= (entry_valid & ~({16{out_load}} & (16'd1 << read_index)))
                   | ({16{ring_beat}} & (16'd1 << write_index));
      if (group_advance) begin
        fill_half <= ~fill_half;
      end
      if (out_load) begin
        read_index <= read_index + 4'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (out_load) begin
      pcm_tdata <= entry[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pcm_tvalid <= 1'b0;
    end else if (out_load) begin
      pcm_tvalid <= 1'b1;
    end else if (pcm_tready) begin
      pcm_tvalid <= 1'b0;
    end
  end

endmodule
