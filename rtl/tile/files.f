rtl/tile/voc_tile_rx.sv
rtl/tile/voc_tile_store.sv
rtl/tile/voc_tile_seq.sv
rtl/tile/voc_tile_mac.sv
rtl/tile/voc_tile_banks.sv
rtl/tile/voc_tile_post_lane.sv
rtl/tile/voc_tile_post.sv
rtl/tile/voc_tile_reader.sv
rtl/tile/voc_tile_out.sv
rtl/tile/voc_tile.sv
