// ===========================================================================
// voc_pcm_monitor.sv  PCM sink, ready patterns and sample scoreboard
// ===========================================================================

module voc_pcm_monitor (
  input  logic        clk,
  input  logic        core_in_reset,
  input  logic        reset_near,
  input  logic [15:0] pcm_tdata,
  input  logic        pcm_tvalid,
  output logic        pcm_tready
);

  localparam int READY_FULL   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOW   = 2;
  localparam int READY_HOLD   = 3;

  typedef struct {
    logic [15:0] value;
    int          utterance;
    int          index;
  } sample_t;

  sample_t expected[$];

  int   seed;
  int   mode;
  int   ready_percent;
  int   slow_period;
  int   slow_count;
  int   received;
  int   errors;
  int   last_sample_cycle;
  int   cycle;
  logic held_valid;
  logic armed;
  logic [15:0] held_data;

  initial begin
    seed              = 1;
    mode              = READY_FULL;
    ready_percent     = 50;
    slow_period       = 40960;
    slow_count        = 0;
    received          = 0;
    errors            = 0;
    last_sample_cycle = 0;
    cycle             = 0;
    held_valid        = 1'b0;
    armed             = 1'b0;
    held_data         = '0;
    pcm_tready        = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  task automatic expect_sample(input logic [15:0] value, input int utterance, input int index);
    sample_t item;
    item.value     = value;
    item.utterance = utterance;
    item.index     = index;
    expected.push_back(item);
  endtask

  // Samples not yet taken are lost in a core reset.
  task automatic drop_expected();
    expected.delete();
  endtask

  task automatic set_ready(input int new_mode, input int percent, input int period);
    mode          = new_mode;
    ready_percent = percent;
    slow_period   = period;
    slow_count    = 0;
  endtask

  function automatic int outstanding();
    return expected.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %0t pcm: %s", $time, text);
  endtask

  always @(posedge clk) begin
    sample_t item;
    logic    next_ready;
    cycle++;

    // Outputs count from the first reset on; before it any state is legal.
    if (core_in_reset) begin
      armed = 1'b1;
    end

    // A valid sample holds its value until it is taken.
    if (armed && held_valid && !reset_near && (pcm_tvalid !== 1'b1 || pcm_tdata !== held_data)) begin
      fail($sformatf("sample 0x%04h withdrawn or changed to 0x%04h (valid %b) before it was taken",
                     held_data, pcm_tdata, pcm_tvalid));
    end

    if (armed && pcm_tvalid === 1'b1 && pcm_tready) begin
      if (core_in_reset) begin
        fail("sample sent while the core is in reset");
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected sample 0x%04h", pcm_tdata));
      end else begin
        item = expected.pop_front();
        if (pcm_tdata !== item.value) begin
          fail($sformatf("utterance %0d sample %0d is 0x%04h, expected 0x%04h", item.utterance,
                         item.index, pcm_tdata, item.value));
        end
      end
      received++;
      last_sample_cycle = cycle;
    end
    held_valid = pcm_tvalid === 1'b1 && !pcm_tready && !reset_near;
    held_data  = pcm_tdata;

    // ready pattern
    case (mode)
      READY_FULL: begin
        next_ready = 1'b1;
      end
      READY_RANDOM: begin
        next_ready = (($random(seed) % 100) + 100) % 100 < ready_percent;
      end
      READY_SLOW: begin
        if (pcm_tready && pcm_tvalid === 1'b1) begin
          slow_count = 0;
        end else begin
          slow_count++;
        end
        next_ready = slow_count >= slow_period;
      end
      default: begin
        next_ready = 1'b0;
      end
    endcase
    pcm_tready <= next_ready;
  end

endmodule
