# Work queue unit top level, revision a0
include = "signoff/wqu.limits.toml"
design = "design.json"
patience = 4

# The partitions' views: "final" for the routed ones, "early" for those of the
# placed partitions, which the early sign-off of the synthesized top reads.
[vars]
views = "final"

[files]
synth = "build/wqu/1_synth.v"
odb = "build/wqu/6_final.odb"
gds = "build/wqu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wqu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqu/shift.sdc"]

[[macro]]
name = "wqu_bank"
lef = "build/wqu_bank/$views/wqu_bank.lef"
gds = "build/wqu_bank/6_final.gds"
lib = { slow = "build/wqu_bank/$views/wqu_bank_slow.lib", fast = "build/wqu_bank/$views/wqu_bank_fast.lib", typical = "build/wqu_bank/$views/wqu_bank_typical.lib" }

[[macro]]
name = "wqu_refill"
lef = "build/wqu_refill/$views/wqu_refill.lef"
gds = "build/wqu_refill/6_final.gds"
lib = { slow = "build/wqu_refill/$views/wqu_refill_slow.lib", fast = "build/wqu_refill/$views/wqu_refill_fast.lib", typical = "build/wqu_refill/$views/wqu_refill_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "reads are single aligned 32-byte beats, so the burst fields and the low address bits are fixed by the AXI interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

# Scan pins, and every port in scan shift, keep the function budgets so that
# the shift mode is timed with the same boundary as the function mode.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "gpc*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
