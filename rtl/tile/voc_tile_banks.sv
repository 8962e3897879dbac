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
  input  logic [3:0][3:0]               product_select,
  input  logic [3:0]                    product_group,
  input  logic                          product_last,
  input  logic                          product_beat,

  // last accumulation of a run
  output logic                          done,
  output logic [1:0]                    done_bank,
  output logic [3:0]                    done_group,
  output logic                          done_beat,

  // post-processor row read
  input  logic [3:0][3:0]               read_select,
  output logic [7:0][24:0]              read_data,

  // GRU gate values written back by the post-processor
  input  logic                          gate_write,
  input  logic [1:0]                    gate_bank,
  input  logic [1:0]                    gate_row,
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

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [24:0] previous;
        logic [24:0] product;
        case (product_bank)
          2'd0:    previous = held[0][row][0][lane];
          2'd1:    previous = held[1][row][0][lane];
          2'd2:    previous = held[2][row][0][lane];
          default: previous = held[3][row][0][lane];
        endcase
        previous = previous & {25{|product_select[row]}};
        product = 25'($signed(products[row][lane]));
        sum[row][lane] = previous + product;
      end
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
      logic [PARTS-1:0][LANES-1:0][24:0]   next;
      logic [PARTS-1:0][LANES-1:0][24:0]   cell_row;

      assign accumulate = product_valid & (product_bank == 2'(bank));
      assign write_back = gate_write & (gate_bank == 2'(bank)) & (gate_row == 2'(row));

      voc_clkgate u_gate (
        .clk     (clk),
        .enable  (accumulate | write_back),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      // Gate values replace the low byte of every subtensor, in place.
      always_comb begin
        for (int part = 0; part < PARTS - 1; part++) begin
          next[part] = cell_row[part + 1];
        end
        next[PARTS-1] = sum[row];
        if (write_back) begin
          for (int part = 0; part < PARTS; part++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              next[part][lane][7:0] = gate_data[part * LANES + lane];
            end
          end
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

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 4; row++) begin
        read_data = read_data | ({200{read_select[bank][row]}} & held[bank][row]);
      end
    end
  end

  // gate rows of the GRU: r in bank 0, z in bank 1, n_in in bank 2
  always_comb begin
    for (int subtensor = 0; subtensor < 8; subtensor++) begin
      gate_r[subtensor]     = held[0][r_row][subtensor / LANES][subtensor % LANES][7:0];
      gate_z[subtensor]     = held[1][z_row][subtensor / LANES][subtensor % LANES][7:0];
      input_part[subtensor] = held[2][n_row][subtensor / LANES][subtensor % LANES][7:0];
    end
  end

endmodule
