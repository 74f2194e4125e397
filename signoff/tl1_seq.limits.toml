# Glasgow-TL1 sequencer partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 4700                   # the size check allows 1.5 times this: twice the 3,500 cells that synthesis gives

[limits]
ir_drop_pct = 0.6              # the partition's share of the 3% static drop; the top has 2.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709              # 1.41 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 0.6

# outline at 60% utilization (cell area over core less macros), from the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 1650
