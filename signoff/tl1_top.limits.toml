# Glasgow-TL1 top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                  # the size check allows 1.5 times this: twice the 15,000 cells that synthesis gives for the top's own logic

[limits]
ir_drop_pct = 2.4              # the top's share of the 3% static drop; each partition has 0.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709              # 1.41 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
optional = true                # where no reg_clk is declared, its registers are held to clk's period
period_ns = 1.418              # 705 MHz, clk divided by two
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.709              # any other functional clock
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

# quad request and response: both neighbours abut
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4 fill port: the L2 fabric is across the GPU
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite registers and their interrupt, on reg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.709]
output_ns = [0.0, 0.709]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.709]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained hit stream of the workload run
[[goal]]
figure = "bench_hit_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# the strip: partitions at their utilization, 12 um channels at most, and the bands
[[goal]]
figure = "die_area_um2"
max = 240000
