// ===========================================================================
// voc_core_registers.sv  Core side of the crossing, registers, model load
// ===========================================================================

module voc_core_registers
  import voc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // command FIFO, written on hclk
  input  logic [7:0][51:0] fifo_entry,
  input  logic [3:0]       write_pointer,
  output logic [3:0]       read_pointer,

  // crossing reset handshake
  input  logic             crossing_request,
  output logic             crossing_ack,

  // read data handshake
  output logic             read_toggle,
  output logic [31:0]      read_data,
  input  logic             read_ack,

  // memory window
  input  logic             window_open,
  output logic             fence,
  output logic             fence_epoch,

  // registers
  output logic             enable,
  output logic [31:0]      seed,
  output logic [3:0][8:0]  requant,
  input  logic             tlast_error,
  input  logic             scheduler_idle,
  input  logic             scheduler_running,
  input  logic             scheduler_clearing,
  input  logic [31:0]      hwm,
  output logic             hwm_clear,
  input  logic [15:0]      step,
  input  logic [15:0]      utterances,
  input  logic [15:0]      step_max,
  output logic             step_max_clear,

  // bus
  output logic             source_valid,
  output logic [19:0]      source_tag,
  output logic [63:0]      source_data,
  input  logic             source_taken,
  input  logic             rx_valid,
  input  logic [19:0]      rx_tag,
  input  logic [63:0]      rx_data
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic [3:0] write_pointer_seen;
  logic       request_seen;
  logic       read_ack_seen;
  logic       window_open_seen;

  voc_sync2 #(.WIDTH(4)) u_sync_write_pointer (
    .clk   (clk),
    .reset (reset),
    .d     (write_pointer),
    .q     (write_pointer_seen)
  );

  voc_sync2 u_sync_request (
    .clk   (clk),
    .reset (reset),
    .d     (crossing_request),
    .q     (request_seen)
  );

  voc_sync2 u_sync_read_ack (
    .clk   (clk),
    .reset (reset),
    .d     (read_ack),
    .q     (read_ack_seen)
  );

  voc_sync2 u_sync_window (
    .clk   (clk),
    .reset (reset),
    .d     (window_open),
    .q     (window_open_seen)
  );

  // ---------------------------------------------------------------------------
  // Crossing reset handshake
  // ---------------------------------------------------------------------------

  // After its own reset the core side stays in hold until it has seen the
  // hclk side's request rise and fall, so it never pops a stale pointer.
  logic hold;
  logic request_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold          <= 1'b1;
      request_taken <= 1'b0;
    end else if (request_seen) begin
      hold          <= 1'b1;
      request_taken <= 1'b1;
    end else if (request_taken) begin
      hold          <= 1'b0;
      request_taken <= 1'b0;
    end
  end

  assign crossing_ack = hold;

  // ---------------------------------------------------------------------------
  // Command FIFO read side
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    EX_IDLE,
    EX_DECODE,
    EX_SEND,
    EX_WAIT,
    EX_REPLY
  } exec_state_t;

  exec_state_t exec_state;
  logic [3:0]  read_binary;
  logic        pop;

  assign pop = (exec_state == EX_IDLE) & ~hold & (read_pointer != write_pointer_seen);

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      read_binary  <= 4'd0;
      read_pointer <= 4'd0;
    end else if (pop) begin
      read_binary  <= read_binary + 4'd1;
      read_pointer <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

  // command register
  logic [1:0]  command_kind;
  logic [17:0] command_address;
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    if (pop) begin
      {command_kind, command_address, command_data} <= fifo_entry[read_binary[2:0]];
    end
  end

  // address fields, in words of the AHB address
  logic        is_memory;
  logic [3:0]  register_index;
  logic [2:0]  tile;
  logic        is_weight;
  logic        is_vector;
  logic [10:0] weight_word;
  logic [1:0]  weight_part;
  logic [2:0]  vector_store;
  logic [7:0]  vector_word;
  logic        vector_half;
  logic [7:0]  ring_word;

  assign is_memory      = command_address[17];
  assign register_index = command_address[3:0];
  assign tile           = command_address[16:14];
  assign is_weight      = ~command_address[13];
  assign is_vector      = command_address[13:12] == 2'b10;
  assign weight_word    = command_address[12:2];
  assign weight_part    = command_address[1:0];
  assign vector_store   = command_address[11:9];
  assign vector_word    = command_address[8:1];
  assign vector_half    = command_address[0];
  assign ring_word      = command_address[7:0];

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------

  logic        command_read;
  logic        command_write;
  logic        register_write;
  logic        register_read;
  logic        memory_write;
  logic        memory_read;
  logic        commit;
  logic        second_half;
  logic        rdata_beat;
  logic [31:0] register_value;
  logic [31:0] rdata_part;

  assign command_read   = (command_kind == KIND_READ);
  assign command_write  = (command_kind == KIND_WRITE);
  assign register_write = (exec_state == EX_DECODE) & command_write & ~is_memory;
  assign register_read  = (exec_state == EX_DECODE) & command_read & ~is_memory;
  assign memory_write   = (exec_state == EX_DECODE) & command_write & is_memory;
  assign memory_read    = (exec_state == EX_DECODE) & command_read & is_memory;
  assign commit         = is_weight ? (weight_part == 2'd3) : (~is_vector | vector_half);
  assign fence          = (exec_state == EX_DECODE) & (command_kind == KIND_FENCE);
  assign fence_epoch    = command_data[0];

  assign rdata_beat = rx_valid
                    & (rx_tag[KIND_HI:KIND_LO] == KIND_RDATA)
                    & (rx_tag[DEST_HI:DEST_LO] == DEST_TOP)
                    & (rx_tag[12:10] == tile);

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      exec_state  <= EX_IDLE;
      second_half <= 1'b0;
    end else begin
      case (exec_state)
        EX_IDLE: begin
          if (pop) begin
            exec_state <= EX_DECODE;
          end
        end
        EX_DECODE: begin
          if (register_read) begin
            exec_state <= EX_REPLY;
          end else if (memory_read || (memory_write && commit)) begin
            exec_state <= EX_SEND;
          end else begin
            exec_state <= EX_IDLE;
          end
        end
        EX_SEND: begin
          if (source_taken) begin
            if (command_read) begin
              exec_state <= EX_WAIT;
            end else if (is_weight && !second_half) begin
              second_half <= 1'b1;
            end else begin
              second_half <= 1'b0;
              exec_state  <= EX_IDLE;
            end
          end
        end
        EX_WAIT: begin
          if (rdata_beat) begin
            exec_state <= EX_REPLY;
          end
        end
        EX_REPLY: begin
          if (read_ack_seen == read_toggle) begin
            exec_state <= EX_IDLE;
          end
        end
      endcase
    end
  end

  // read reply
  always_comb begin
    if (is_weight) begin
      rdata_part = weight_part[0] ? rx_data[63:32] : rx_data[31:0];
    end else if (is_vector) begin
      rdata_part = vector_half ? rx_data[63:32] : rx_data[31:0];
    end else begin
      rdata_part = rx_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      read_data <= register_value;
    end else if (exec_state == EX_WAIT && rdata_beat) begin
      read_data <= rdata_part;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      read_toggle <= 1'b0;
    end else if (exec_state == EX_REPLY && read_ack_seen == read_toggle) begin
      read_toggle <= ~read_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Model load beats
  // ---------------------------------------------------------------------------

  // Parts 0 to 2 of a weight word and the low half of a vector word wait
  // in one staging register until the committing write.
  logic [2:0][31:0] staging;

  for (genvar q = 0; q < 3; q++) begin : g_staging
    logic        load;
    logic        staging_clk;
    logic [31:0] part;

    assign load = memory_write & ~commit & (is_weight ? (weight_part == 2'(q)) : (q == 0));

    voc_clkgate u_gate (
      .clk     (clk),
      .enable  (load),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      part <= command_data;
    end

    assign staging[q] = part;
  end

  always_comb begin
    source_valid = (exec_state == EX_SEND);
    source_tag   = '0;
    source_data  = '0;
    source_tag[DEST_HI:DEST_LO] = {1'b0, tile};
    if (command_read) begin
      source_tag[KIND_HI:KIND_LO] = KIND_RDREQ;
      if (is_weight) begin
        source_tag[ADDR_HI:ADDR_LO] = {weight_word, weight_part[1]};
        source_tag[SPARE]           = 1'b1;
      end else if (is_vector) begin
        source_tag[ADDR_HI:ADDR_LO] = {1'b0, vector_store, vector_word};
      end else begin
        source_tag[ADDR_HI:ADDR_LO] = {1'b0, STORE_RING, ring_word};
      end
    end else if (is_weight) begin
      source_tag[KIND_HI:KIND_LO] = KIND_WGT;
      source_tag[ADDR_HI:ADDR_LO] = {weight_word, second_half};
      source_data                 = second_half ? {command_data, staging[2]} : {staging[1], staging[0]};
    end else if (is_vector) begin
      source_tag[KIND_HI:KIND_LO] = KIND_VEC;
      source_tag[ADDR_HI:ADDR_LO] = {1'b0, vector_store, vector_word};
      source_data                 = {command_data, staging[0]};
    end else begin
      source_tag[KIND_HI:KIND_LO] = KIND_VEC;
      source_tag[ADDR_HI:ADDR_LO] = {1'b0, STORE_RING, ring_word};
      source_data                 = {32'd0, command_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic tlast_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable  <= 1'b0;
      seed    <= 32'd0;
      requant <= '0;
    end else if (register_write) begin
      case (register_index)
        4'd1: enable     <= command_data[0];
        4'd3: seed       <= command_data;
        4'd4: requant[0] <= {command_data[11:8], command_data[4:0]};
        4'd5: requant[1] <= {command_data[11:8], command_data[4:0]};
        4'd6: requant[2] <= {command_data[11:8], command_data[4:0]};
        4'd7: requant[3] <= {command_data[11:8], command_data[4:0]};
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tlast_flag <= 1'b0;
    end else if (tlast_error) begin
      tlast_flag <= 1'b1;
    end else if (register_write && register_index == 4'd2 && command_data[3]) begin
      tlast_flag <= 1'b0;
    end
  end

  assign hwm_clear      = register_write & (register_index == 4'd8);
  assign step_max_clear = register_write & (register_index == 4'd11);

  always_comb begin
    case (register_index)
      4'd1:    register_value = {31'd0, enable};
      4'd2:    register_value = {28'd0, tlast_flag, scheduler_clearing, scheduler_running,
                                 scheduler_idle & window_open_seen};
      4'd3:    register_value = seed;
      4'd4:    register_value = {20'd0, requant[0][8:5], 3'd0, requant[0][4:0]};
      4'd5:    register_value = {20'd0, requant[1][8:5], 3'd0, requant[1][4:0]};
      4'd6:    register_value = {20'd0, requant[2][8:5], 3'd0, requant[2][4:0]};
      4'd7:    register_value = {20'd0, requant[3][8:5], 3'd0, requant[3][4:0]};
      4'd8:    register_value = hwm;
      4'd9:    register_value = {16'd0, step};
      4'd10:   register_value = {16'd0, utterances};
      default: register_value = {16'd0, step_max};
    endcase
  end

endmodule
