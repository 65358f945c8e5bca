# Randers-L1I slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 22,000 cells, doubled as a ceiling
cells = 44000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# half of the 3% static drop; the top takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x34 = 2.0
