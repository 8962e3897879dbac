# Inanga-VOC tile: limits from the specification

kind = "block"
kit = "asap7"
cells = 46000                    # ceiling: twice the planned 23,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725              # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0                # the tile's share of 3% a rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_256x32 = 0.9

[[goal]]
figure = "die_area_um2"          # the outline that 56% starting utilization gives
max = 36650                      # with the frozen RTL (20,320 um2 of cells and SRAMs)
