include = ["signoff/madeleine_arb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# The layout's folder; another run's is given as -D layout=FOLDER.
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/madeleine_arb.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/sram_fault_pkg.sv", "tests/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/sram_fault_pkg.sv", "tests/models/fakeram7_64x256.sv"]

# POWER
# The feed points are the M9 strap crossings under the bumps, generated from
# the grid (signoff/power_sources.toml).
[power]
corner = "FF"                   # the highest supply current (make power-corner)
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$layout/reports/ir_sources.toml"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout; the RTL carries the scan ports with scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "por_n"]
modes = ["func", "bist"]
reason = "reset pins, each into a two-flop synchronizer in reset_control"

[[crossing]]
scheme = "other"
from = ["rst_n", "por_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester changes both resets only while the shift clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["test_rst_n"]
reason = "test reset pin into the two-flop synchronizer of the phase generator"
