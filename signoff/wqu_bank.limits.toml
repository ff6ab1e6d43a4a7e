# Cursor bank partition: one master, placed four times
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 5.0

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

# Outline from 52% starting utilization (108 x 108 um, design plan, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 11665
