// ===========================================================================
// inanga_voc.sv  Inanga-VOC top: eight tiles and the top units
// ===========================================================================

module inanga_voc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // features
  input  logic [127:0] feat_tdata,
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic         feat_tlast,

  // PCM
  output logic [15:0]  pcm_tdata,
  output logic         pcm_tvalid,
  input  logic         pcm_tready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       rst_n_seen;
  logic       hclk_reset;
  logic [7:0] tile_rst_n;

  voc_sync2 u_sync_rst_n (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (rst_n_seen)
  );

  assign hclk_reset = ~hresetn & ~scan_mode;

  // One reset register beside each tile and each top unit, so that no
  // reset net spans the die in one cycle. The top units leave reset with
  // the tiles.
  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    voc_reset_register u_reset (
      .clk        (clk),
      .rst_n_seen (rst_n_seen),
      .scan_mode  (scan_mode),
      .reset_n    (tile_rst_n[t])
    );
  end

  logic [5:0] unit_reset_n;
  logic       centre_reset;
  logic       scheduler_reset;
  logic       frames_reset;
  logic       sampler_reset;
  logic       pcm_reset;
  logic       registers_reset;

  for (genvar u = 0; u < 6; u++) begin : g_unit_reset
    voc_reset_register u_reset (
      .clk        (clk),
      .rst_n_seen (rst_n_seen),
      .scan_mode  (scan_mode),
      .reset_n    (unit_reset_n[u])
    );
  end

  assign centre_reset    = ~unit_reset_n[0];
  assign scheduler_reset = ~unit_reset_n[1];
  assign frames_reset    = ~unit_reset_n[2];
  assign sampler_reset   = ~unit_reset_n[3];
  assign pcm_reset       = ~unit_reset_n[4];
  assign registers_reset = ~unit_reset_n[5];

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  logic [7:0]       tile_request;
  logic [7:0]       tile_grant;
  logic [7:0][3:0]  tile_level;
  logic [7:0]       tile_tx_valid;
  logic [7:0][19:0] tile_tx_tag;
  logic [7:0][63:0] tile_tx_data;
  logic [7:0]       tile_busy;

  logic             rx_valid;
  logic [19:0]      rx_tag;
  logic [63:0]      rx_data;

  voc_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .rb_req      (tile_request[0]),
    .rb_gnt      (tile_grant[0]),
    .rb_level    (tile_level[0]),
    .rb_tx_valid (tile_tx_valid[0]),
    .rb_tx_tag   (tile_tx_tag[0]),
    .rb_tx_data  (tile_tx_data[0]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd0),
    .sts_busy    (tile_busy[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  voc_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .rb_req      (tile_request[1]),
    .rb_gnt      (tile_grant[1]),
    .rb_level    (tile_level[1]),
    .rb_tx_valid (tile_tx_valid[1]),
    .rb_tx_tag   (tile_tx_tag[1]),
    .rb_tx_data  (tile_tx_data[1]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd1),
    .sts_busy    (tile_busy[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  voc_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .rb_req      (tile_request[2]),
    .rb_gnt      (tile_grant[2]),
    .rb_level    (tile_level[2]),
    .rb_tx_valid (tile_tx_valid[2]),
    .rb_tx_tag   (tile_tx_tag[2]),
    .rb_tx_data  (tile_tx_data[2]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd2),
    .sts_busy    (tile_busy[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  voc_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .rb_req      (tile_request[3]),
    .rb_gnt      (tile_grant[3]),
    .rb_level    (tile_level[3]),
    .rb_tx_valid (tile_tx_valid[3]),
    .rb_tx_tag   (tile_tx_tag[3]),
    .rb_tx_data  (tile_tx_data[3]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd3),
    .sts_busy    (tile_busy[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  voc_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .rb_req      (tile_request[4]),
    .rb_gnt      (tile_grant[4]),
    .rb_level    (tile_level[4]),
    .rb_tx_valid (tile_tx_valid[4]),
    .rb_tx_tag   (tile_tx_tag[4]),
    .rb_tx_data  (tile_tx_data[4]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd4),
    .sts_busy    (tile_busy[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32])
  );

  voc_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .rb_req      (tile_request[5]),
    .rb_gnt      (tile_grant[5]),
    .rb_level    (tile_level[5]),
    .rb_tx_valid (tile_tx_valid[5]),
    .rb_tx_tag   (tile_tx_tag[5]),
    .rb_tx_data  (tile_tx_data[5]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd5),
    .sts_busy    (tile_busy[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40])
  );

  voc_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .rb_req      (tile_request[6]),
    .rb_gnt      (tile_grant[6]),
    .rb_level    (tile_level[6]),
    .rb_tx_valid (tile_tx_valid[6]),
    .rb_tx_tag   (tile_tx_tag[6]),
    .rb_tx_data  (tile_tx_data[6]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd6),
    .sts_busy    (tile_busy[6]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48])
  );

  voc_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .rb_req      (tile_request[7]),
    .rb_gnt      (tile_grant[7]),
    .rb_level    (tile_level[7]),
    .rb_tx_valid (tile_tx_valid[7]),
    .rb_tx_tag   (tile_tx_tag[7]),
    .rb_tx_data  (tile_tx_data[7]),
    .rb_rx_valid (rx_valid),
    .rb_rx_tag   (rx_tag),
    .rb_rx_data  (rx_data),
    .ctl_id      (3'd7),
    .sts_busy    (tile_busy[7]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[71:64] = 8'd0;

  // ---------------------------------------------------------------------------
  // Result bus centre
  // ---------------------------------------------------------------------------

  logic        source_valid;
  logic [19:0] source_tag;
  logic [63:0] source_data;
  logic        source_slot;
  logic        busy_any;
  logic        hwm_clear;
  logic [31:0] hwm;

  voc_bus_centre u_bus_centre (
    .clk           (clk),
    .reset         (centre_reset),
    .tile_request  (tile_request),
    .tile_grant    (tile_grant),
    .tile_level    (tile_level),
    .tile_tx_valid (tile_tx_valid),
    .tile_tx_tag   (tile_tx_tag),
    .tile_tx_data  (tile_tx_data),
    .tile_busy     (tile_busy),
    .rx_valid      (rx_valid),
    .rx_tag        (rx_tag),
    .rx_data       (rx_data),
    .source_valid  (source_valid),
    .source_tag    (source_tag),
    .source_data   (source_data),
    .source_slot   (source_slot),
    .busy_any      (busy_any),
    .hwm_clear     (hwm_clear),
    .hwm           (hwm)
  );

  // scheduler beats go ahead of model-load beats
  logic        schedule_valid;
  logic [19:0] schedule_tag;
  logic [63:0] schedule_data;
  logic        load_valid;
  logic [19:0] load_tag;
  logic [63:0] load_data;

  assign source_valid = schedule_valid | load_valid;
  assign source_tag   = schedule_valid ? schedule_tag : load_tag;
  assign source_data  = schedule_valid ? schedule_data : load_data;

  // ---------------------------------------------------------------------------
  // Scheduler, frame buffer, sampler, PCM unfolder
  // ---------------------------------------------------------------------------

  logic            enable;
  logic [31:0]     seed;
  logic [3:0][8:0] requant;
  logic            scheduler_idle;
  logic            scheduler_running;
  logic            scheduler_clearing;
  logic [15:0]     step;
  logic [15:0]     utterances;
  logic [15:0]     step_max;
  logic            step_max_clear;
  logic [1:0]      window_code;
  logic            fence;
  logic            fence_epoch;
  logic [1:0]      head_slot;
  logic [2:0]      slot_valid;
  logic [2:0]      slot_last;
  logic            release_head;
  logic [7:0]      lane_active;
  logic [7:0][1:0] lane_slot;
  logic            feature_next;
  logic [63:0]     feature_word;
  logic            tlast_error;
  logic            draw_start;
  logic            draw_done;
  logic [63:0]     drawn;
  logic            group_room;
  logic            group_advance;

  voc_scheduler u_scheduler (
    .clk            (clk),
    .reset          (scheduler_reset),
    .enable         (enable),
    .requant        (requant),
    .idle           (scheduler_idle),
    .running        (scheduler_running),
    .clearing       (scheduler_clearing),
    .step           (step),
    .utterances     (utterances),
    .step_max       (step_max),
    .step_max_clear (step_max_clear),
    .window_code    (window_code),
    .fence          (fence),
    .fence_epoch    (fence_epoch),
    .source_valid   (schedule_valid),
    .source_tag     (schedule_tag),
    .source_data    (schedule_data),
    .source_slot    (source_slot),
    .busy_any       (busy_any),
    .head_slot      (head_slot),
    .slot_valid     (slot_valid),
    .slot_last      (slot_last),
    .release_head   (release_head),
    .lane_active    (lane_active),
    .lane_slot      (lane_slot),
    .feature_next   (feature_next),
    .feature_word   (feature_word),
    .draw_start     (draw_start),
    .draw_done      (draw_done),
    .drawn          (drawn),
    .group_room     (group_room),
    .group_advance  (group_advance)
  );

  voc_frame_buffer u_frame_buffer (
    .clk          (clk),
    .reset        (frames_reset),
    .scan_en      (scan_en),
    .feat_tdata   (feat_tdata),
    .feat_tvalid  (feat_tvalid),
    .feat_tready  (feat_tready),
    .feat_tlast   (feat_tlast),
    .tlast_error  (tlast_error),
    .head_slot    (head_slot),
    .slot_valid   (slot_valid),
    .slot_last    (slot_last),
    .release_head (release_head),
    .lane_active  (lane_active),
    .lane_slot    (lane_slot),
    .feature_next (feature_next),
    .feature_word (feature_word)
  );

  voc_sampler u_sampler (
    .clk      (clk),
    .reset    (sampler_reset),
    .rx_valid (rx_valid),
    .rx_tag   (rx_tag),
    .rx_data  (rx_data),
    .seed     (seed),
    .step     (step),
    .start    (draw_start),
    .done     (draw_done),
    .drawn    (drawn)
  );

  voc_pcm_unfolder u_pcm_unfolder (
    .clk           (clk),
    .reset         (pcm_reset),
    .rx_valid      (rx_valid),
    .rx_tag        (rx_tag),
    .rx_data       (rx_data),
    .group_room    (group_room),
    .group_advance (group_advance),
    .pcm_tdata     (pcm_tdata),
    .pcm_tvalid    (pcm_tvalid),
    .pcm_tready    (pcm_tready)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave and crossing
  // ---------------------------------------------------------------------------

  logic [7:0][51:0] fifo_entry;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             crossing_request;
  logic             crossing_ack;
  logic             read_toggle;
  logic [31:0]      read_data;
  logic             read_ack;
  logic             window_open;

  voc_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .reset            (hclk_reset),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .fifo_entry       (fifo_entry),
    .write_pointer    (write_pointer),
    .read_pointer     (read_pointer),
    .crossing_request (crossing_request),
    .crossing_ack     (crossing_ack),
    .core_reset_n     (rst_n_seen),
    .read_toggle      (read_toggle),
    .read_data        (read_data),
    .read_ack         (read_ack),
    .window_code      (window_code),
    .window_open      (window_open)
  );

  voc_core_registers u_core_registers (
    .clk                (clk),
    .reset              (registers_reset),
    .scan_en            (scan_en),
    .fifo_entry         (fifo_entry),
    .write_pointer      (write_pointer),
    .read_pointer       (read_pointer),
    .crossing_request   (crossing_request),
    .crossing_ack       (crossing_ack),
    .read_toggle        (read_toggle),
    .read_data          (read_data),
    .read_ack           (read_ack),
    .window_open        (window_open),
    .fence              (fence),
    .fence_epoch        (fence_epoch),
    .enable             (enable),
    .seed               (seed),
    .requant            (requant),
    .tlast_error        (tlast_error),
    .scheduler_idle     (scheduler_idle),
    .scheduler_running  (scheduler_running),
    .scheduler_clearing (scheduler_clearing),
    .hwm                (hwm),
    .hwm_clear          (hwm_clear),
    .step               (step),
    .utterances         (utterances),
    .step_max           (step_max),
    .step_max_clear     (step_max_clear),
    .source_valid       (load_valid),
    .source_tag         (load_tag),
    .source_data        (load_data),
    .source_taken       (source_slot & ~schedule_valid),
    .rx_valid           (rx_valid),
    .rx_tag             (rx_tag),
    .rx_data            (rx_data)
  );

endmodule
