kind = "block"
kit = "asap7"

# Planned size is 22,000 cells at MUL_LANES = 8, and the ceiling is twice that.
cells = 44000

[limits]
# 3% per rail in all, shared as 2.5% for the top and 0.5% inside a slice.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE AT RTL FREEZE
# 75.6 um square, sized for 52% utilization of the frozen netlist at synthesis (51.2% measured).
[[goal]]
figure = "die_area_um2"
max = 5716
