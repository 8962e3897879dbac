# Inanga-VOC top: limits from the specification

kind = "block"
kit = "asap7"
cells = 33000                    # ceiling: twice the planned 16,500 of the top's own

[timing]
max_delay_ns = 1.0               # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725              # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                  # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff = 20.0

[[timing.port]]
name = "pcm_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                # the top's share of 3% a rail

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_step_cycles"     # FIGURE step_cycles from the workload run
max = 12000

[[goal]]
figure = "die_area_um2"          # 2:1 outline around the tiles at 56%, channels at most 10 um
max = 385400
