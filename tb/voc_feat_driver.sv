// ===========================================================================
// voc_feat_driver.sv  Feature stream master with gaps and late frames
// ===========================================================================

module voc_feat_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] feat_tdata,
  output logic         feat_tvalid,
  output logic         feat_tlast,
  input  logic         feat_tready
);

  localparam int MAX_BEATS = 5 * 64;

  typedef struct {
    int first_frame;
    int frames;
    int tlast_misuse;
  } utterance_t;

  logic [127:0] beats [MAX_BEATS];
  utterance_t   queue[$];

  int   seed;
  int   gap_percent;
  int   gap_longest;
  int   beat_release;
  int   frames_sent;
  int   beats_sent;
  int   utterances_sent;
  logic aborted;
  logic trace;

  initial begin
    seed            = 1;
    gap_percent     = 0;
    gap_longest     = 0;
    beat_release    = 1 << 30;
    frames_sent     = 0;
    beats_sent      = 0;
    utterances_sent = 0;
    aborted         = 1'b0;
    trace           = $test$plusargs("feat_trace");
    feat_tdata      = '0;
    feat_tvalid     = 1'b0;
    feat_tlast      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  task automatic load(input string path);
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = '0;
    end
    $readmemh(path, beats);
  endtask

  // Frames of one utterance, in order. tlast_misuse sets tlast on beat
  // (misuse % 4) of every frame in which bit (frame % 8) of misuse >> 2 is set.
  task automatic send(input int first_frame, input int frames, input int tlast_misuse);
    utterance_t item;
    item.first_frame  = first_frame;
    item.frames       = frames;
    item.tlast_misuse = tlast_misuse;
    queue.push_back(item);
  endtask

  // Beats are sent up to beat_release, counted over the whole run.
  task automatic hold_beats(input int release_count);
    beat_release = release_count;
  endtask

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // Reset drops everything queued. While rst_n is low the valid stays up
  // with garbage, so any ready seen in reset is a fault that the top finds.
  always @(negedge rst_n) begin
    aborted = 1'b1;
    queue.delete();
  end

  // Inputs change at the falling edge, so the rising edge that samples
  // them never races with the drive. The ready seen at a falling edge is
  // the one that the next rising edge uses.
  always @(negedge clk) begin
    if (trace && feat_tvalid && feat_tready) begin
      $display("FEAT %0t beat %0d last %b rst_n %b data %h", $time, beats_sent, feat_tlast, rst_n,
               feat_tdata[31:0]);
    end
  end

  task automatic beat(input logic [127:0] data, input logic last);
    int   gap;
    logic taken;
    while (beats_sent >= beat_release && !aborted) begin
      feat_tvalid = 1'b0;
      @(negedge clk);
    end
    if (aborted) begin
      return;
    end
    if (gap_percent > 0 && ($random(seed) % 100 + 100) % 100 < gap_percent) begin
      gap = ($random(seed) & 32'h7fff_ffff) % (gap_longest + 1);
      feat_tvalid = 1'b0;
      feat_tdata  = {4{32'($random(seed))}};
      feat_tlast  = ($random(seed) & 1) == 1;
      repeat (gap) @(negedge clk);
    end
    feat_tvalid = 1'b1;
    feat_tdata  = data;
    feat_tlast  = last;
    forever begin
      taken = feat_tready === 1'b1;
      @(negedge clk);
      if (aborted || taken) begin
        break;
      end
    end
    if (!aborted) begin
      beats_sent++;
    end
  endtask

  initial begin
    utterance_t item;
    int         frame;
    int         position;
    logic       last;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        feat_tvalid = 1'b1;
        feat_tdata  = {4{32'($random(seed))}};
        feat_tlast  = ($random(seed) & 1) == 1;
        continue;
      end
      aborted     = 1'b0;
      feat_tvalid = 1'b0;
      feat_tlast  = 1'b0;
      if (queue.size() == 0) begin
        continue;
      end
      item = queue.pop_front();
      for (int f = 0; f < item.frames && !aborted; f++) begin
        frame = item.first_frame + f;
        for (int b = 0; b < 5 && !aborted; b++) begin
          position = 5 * frame + b;
          last     = (f == item.frames - 1) && (b == 4);
          if (b == item.tlast_misuse % 4 && ((item.tlast_misuse >> (2 + f % 8)) & 1) == 1) begin
            last = 1'b1;
          end
          beat(beats[position], last);
        end
        if (!aborted) begin
          frames_sent++;
        end
      end
      if (!aborted) begin
        utterances_sent++;
      end
      feat_tvalid = 1'b0;
      feat_tlast  = 1'b0;
    end
  end

endmodule
