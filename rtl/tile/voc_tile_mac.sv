// ===========================================================================
// voc_tile_mac.sv  MAC array, operand selection and 8x8 multiplies
// ===========================================================================

module voc_tile_mac #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // issued block
  input  logic                          issue,
  input  logic [2:0]                    issue_store,
  input  logic [31:0]                   issue_weights,
  input  logic [1:0]                    issue_bank,
  input  logic [3:0]                    issue_group,
  input  logic                          issue_first,
  input  logic                          issue_last,
  input  logic                          issue_beat,

  // registered vector store outputs
  input  logic [5:0][63:0]              vector_out_n,

  // products towards the accumulators
  output logic                          product_valid,
  output logic [3:0][LANES-1:0][15:0]   products,
  output logic [1:0]                    product_bank,
  output logic [3:0]                    product_enable,
  output logic [3:0][LANES-1:0][3:0]    product_select,
  output logic [3:0]                    product_group,
  output logic                          product_last,
  output logic                          product_beat,

  output logic                          busy
);

  localparam int PARTS     = 8 / LANES;
  localparam int PART_BITS = $clog2(PARTS);

  // ---------------------------------------------------------------------------
  // Store read, two cycles
  // ---------------------------------------------------------------------------

  logic        read1_valid;
  logic [2:0]  read1_store;
  logic [31:0] read1_weights;
  logic [1:0]  read1_bank;
  logic [3:0]  read1_group;
  logic        read1_first;
  logic        read1_last;
  logic        read1_beat;

  logic        read2_valid;
  logic [2:0]  read2_store;
  logic [31:0] read2_weights;
  logic [1:0]  read2_bank;
  logic [3:0]  read2_group;
  logic        read2_first;
  logic        read2_last;
  logic        read2_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= issue;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_store   <= issue_store;
    read1_weights <= issue_weights;
    read1_bank    <= issue_bank;
    read1_group   <= issue_group;
    read1_first   <= issue_first;
    read1_last    <= issue_last;
    read1_beat    <= issue_beat;

    read2_store   <= read1_store;
    read2_weights <= read1_weights;
    read2_bank    <= read1_bank;
    read2_group   <= read1_group;
    read2_first   <= read1_first;
    read2_last    <= read1_last;
    read2_beat    <= read1_beat;
  end

  // ---------------------------------------------------------------------------
  // Vector word, held for the parts of the block
  // ---------------------------------------------------------------------------

  logic [63:0]          vector;
  logic                 vector_valid;
  logic [PART_BITS-1:0] vector_part;
  logic [31:0]          vector_weights;
  logic [1:0]           vector_bank;
  logic [3:0]           vector_group;
  logic                 vector_first;
  logic                 vector_last;
  logic                 vector_beat;
  logic                 vector_end;

  logic [63:0]          selected;

  assign vector_end = (vector_part == PART_BITS'(PARTS - 1));

  always_comb begin
    case (read2_store)
      3'd0:    selected = ~vector_out_n[0];
      3'd1:    selected = ~vector_out_n[1];
      3'd2:    selected = ~vector_out_n[2];
      3'd3:    selected = ~vector_out_n[3];
      3'd4:    selected = ~vector_out_n[4];
      default: selected = ~vector_out_n[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid <= 1'b0;
      vector_part  <= '0;
    end else if (read2_valid) begin
      vector_valid <= 1'b1;
      vector_part  <= '0;
    end else if (vector_valid) begin
      vector_part <= vector_part + PART_BITS'(1);
      if (vector_end)
        vector_valid <= 1'b0;
    end
  end

  logic vector_gclk;

  voc_clkgate u_vector_gate (
    .clk     (clk),
    .enable  (read2_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (vector_gclk)
  );

  always_ff @(posedge vector_gclk) begin
    vector         <= selected;
    vector_weights <= read2_weights;
    vector_bank    <= read2_bank;
    vector_group   <= read2_group;
    vector_first   <= read2_first;
    vector_last    <= read2_last;
    vector_beat    <= read2_beat;
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic                    operand_valid;
  logic [LANES-1:0][7:0]   operand;
  logic [31:0]             operand_weights;
  logic [1:0]              operand_bank;
  logic [3:0]              operand_group;
  logic                    operand_first;
  logic                    operand_last;
  logic                    operand_beat;

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= vector_valid;
  end

  always_ff @(posedge clk) begin
    operand         <= vector[vector_part * LANES * 8 +: LANES * 8];
    operand_weights <= vector_weights;
    operand_bank    <= vector_bank;
    operand_group   <= vector_group;
    operand_first   <= vector_first;
    operand_last    <= vector_last & vector_end;
    operand_beat    <= vector_beat;
  end

  // ---------------------------------------------------------------------------
  // Multiplies
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid  <= 1'b0;
      product_enable <= 4'd0;
    end else begin
      product_valid  <= operand_valid;
      product_enable <= {4{operand_valid}} & (4'd1 << operand_bank);
    end
  end

  // Every adder gets its own one-hot copy of the bank select, so that no
  // select net needs buffering in front of the adders. keep stops synthesis
  // from merging the copies. The first block of a run selects no bank, so
  // that its products are written without adding.
  for (genvar row = 0; row < 4; row++) begin : g_select_row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_select_lane
      (* keep *)
      always_ff @(posedge clk) begin
        product_select[row][lane] <= operand_first ? 4'd0 : (4'd1 << operand_bank);
      end
    end
  end

  logic [3:0][LANES-1:0][15:0] product_next;

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign product_next[row][lane] = 16'($signed(operand_weights[8 * row +: 8]) * $signed(operand[lane]));
    end
  end

  always_ff @(posedge clk) begin
    products      <= product_next;
    product_bank  <= operand_bank;
    product_group <= operand_group;
    product_last  <= operand_last;
    product_beat  <= operand_beat;
  end

  assign busy = read1_valid | read2_valid | vector_valid | operand_valid | product_valid;

endmodule
