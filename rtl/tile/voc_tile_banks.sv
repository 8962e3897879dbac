// ===========================================================================
// voc_tile_banks.sv  Accumulator banks and 25-bit adders
// ===========================================================================

module voc_tile_banks #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // products
  input  logic                          product_valid,
  input  logic [3:0][LANES-1:0][15:0]   products,
  input  logic [1:0]                    product_bank,
  input  logic [3:0]                    product_enable,
  input  logic [3:0][LANES-1:0][3:0]    product_select,
  input  logic [3:0]                    product_group,
  input  logic                          product_last,
  input  logic                          product_beat,

  // last accumulation of a run
  output logic                          done,
  output logic [1:0]                    done_bank,
  output logic [3:0]                    done_group,
  output logic                          done_beat,

  // every row of every bank, by subtensor, for the post-processor lanes
  output logic [7:0][15:0][24:0]        lane_rows,

  // GRU gate values written back by the post-processor
  input  logic                          gru,
  input  logic [3:0][3:0]               gate_select,
  input  logic [7:0][7:0]               gate_data,
  input  logic [1:0]                    r_row,
  input  logic [1:0]                    z_row,
  input  logic [1:0]                    n_row,
  output logic [7:0][7:0]               gate_r,
  output logic [7:0][7:0]               gate_z,
  output logic [7:0][7:0]               input_part
);

  localparam int PARTS = 8 / LANES;

  // Row r of bank b holds subtensor p * LANES + l at position p, lane l.
  // Each accumulation takes position 0 to the adders, writes the sum to the
  // last position and moves the others down by one, so that after the
  // parts of a block every position holds its own part again. The adders
  // then need no part select.
  logic [3:0][3:0][PARTS-1:0][LANES-1:0][24:0] held;

  // ---------------------------------------------------------------------------
  // Adders
  // ---------------------------------------------------------------------------

  logic [3:0][LANES-1:0][24:0] sum;

  for (genvar row = 0; row < 4; row++) begin : g_adder_row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_adder_lane
      logic [3:0][24:0] candidate;
      logic [24:0]      previous;
      logic [24:0]      product;

      for (genvar bank = 0; bank < 4; bank++) begin : g_candidate
        assign candidate[bank] = {25{product_select[row][lane][bank]}} & held[bank][row][0][lane];
      end

      assign previous = candidate[0] | candidate[1] | candidate[2] | candidate[3];

      assign product = 25'($signed(products[row][lane]));
      assign sum[row][lane] = previous + product;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks, one clock gate for each row of a bank
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic                                gclk;
      logic                                accumulate;
      logic                                write_back;
      logic [PARTS-1:0][LANES-1:0][24:0]   moved;
      logic [PARTS-1:0][LANES-1:0][24:0]   next;
      logic [PARTS-1:0][LANES-1:0][24:0]   cell_row;

      assign accumulate = product_enable[bank];
      assign write_back = gru & gate_select[bank][row];

      voc_clkgate u_gate (
        .clk     (clk),
        .enable  (accumulate | write_back),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      // Gate values replace the low byte of every subtensor, in place.
      assign moved = {sum[row], cell_row[PARTS-1:1]};

      for (genvar part = 0; part < PARTS; part++) begin : g_part
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
          assign next[part][lane] = write_back ? {moved[part][lane][24:8], gate_data[part * LANES + lane]}
                                               : moved[part][lane];
        end
      end

      always_ff @(posedge gclk) begin
        cell_row <= next;
      end

      assign held[bank][row] = cell_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Run end and read ports
  // ---------------------------------------------------------------------------

  assign done       = product_valid & product_last;
  assign done_bank  = product_bank;
  assign done_group = product_group;
  assign done_beat  = product_beat;

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_bank
    for (genvar row = 0; row < 4; row++) begin : g_read_row
      for (genvar subtensor = 0; subtensor < 8; subtensor++) begin : g_read_subtensor
        assign lane_rows[subtensor][4 * bank + row] = held[bank][row][subtensor / LANES][subtensor % LANES];
      end
    end
  end

  // gate rows of the GRU: r in bank 0, z in bank 1, n_in in bank 2
  logic [3:0][7:0][7:0] r_rows;
  logic [3:0][7:0][7:0] z_rows;
  logic [3:0][7:0][7:0] n_rows;

  for (genvar row = 0; row < 4; row++) begin : g_gate_row
    for (genvar subtensor = 0; subtensor < 8; subtensor++) begin : g_gate_subtensor
      assign r_rows[row][subtensor] = held[0][row][subtensor / LANES][subtensor % LANES][7:0];
      assign z_rows[row][subtensor] = held[1][row][subtensor / LANES][subtensor % LANES][7:0];
      assign n_rows[row][subtensor] = held[2][row][subtensor / LANES][subtensor % LANES][7:0];
    end
  end

  assign gate_r     = r_rows[r_row];
  assign gate_z     = z_rows[z_row];
  assign input_part = n_rows[n_row];

endmodule
