# Descriptor refill partition, placed once
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline from 52% starting utilization (113.4 x 56.16 um, design plan, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 6369
