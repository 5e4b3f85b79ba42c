include = ["signoff/madeleine_arb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The constraint audit of a whole run times each port on its own, in one
# session a mode: about 3 s a port in func and bist and 6 s in shift on
# freeze-5, or 9 and 17 hours for its two passes over 5,164 ports
# (runs/signoff-6.rst).
patience = 24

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["disp*_araddr[0]", "disp*_araddr[1]", "disp*_araddr[2]", "disp*_araddr[3]",
         "be*_araddr[0]", "be*_araddr[1]", "be*_araddr[2]", "be*_araddr[3]",
         "cam*_awaddr[0]", "cam*_awaddr[1]", "cam*_awaddr[2]", "cam*_awaddr[3]",
         "be*_awaddr[0]", "be*_awaddr[1]", "be*_awaddr[2]", "be*_awaddr[3]"]
reason = "address bits 3 to 0 of a request are ignored: every beat is a whole 16-byte beat (Madeleine-ARB ports and registers, section Requests)"

[[allow]]
what = "unread_input"
names = ["disp*_arburst", "disp*_arsize", "be*_arburst", "be*_arsize", "cam*_awburst", "cam*_awsize",
         "be*_awburst", "be*_awsize"]
reason = "every request is processed as INCR with 16-byte beats, whatever AxBURST and AxSIZE say (Madeleine-ARB ports and registers, sections Requests and Unsupported values)"

[[allow]]
what = "unread_input"
names = ["mem*_rid[4]", "mem*_rid[5]", "mem*_rid[6]", "mem*_rid[7]", "mem*_rlast"]
reason = "a read's memory ID is {4'h0, tag}, so only its tag bits are read, and the reorder buffer counts the beats of each tag itself"

[[allow]]
what = "constant_output"
names = ["mem*_araddr[0]", "mem*_araddr[1]", "mem*_araddr[2]", "mem*_araddr[3]", "mem*_araddr[4]",
         "mem*_awaddr[0]", "mem*_awaddr[1]", "mem*_awaddr[2]", "mem*_awaddr[3]", "mem*_awaddr[4]",
         "mem*_arsize", "mem*_awsize", "mem*_arburst", "mem*_awburst",
         "mem*_arlen[3]", "mem*_arlen[4]", "mem*_arlen[5]", "mem*_arlen[6]", "mem*_arlen[7]",
         "mem*_awlen[3]", "mem*_awlen[4]", "mem*_awlen[5]", "mem*_awlen[6]", "mem*_awlen[7]",
         "mem*_arid[4]", "mem*_arid[5]", "mem*_arid[6]", "mem*_arid[7]"]
reason = "every memory burst is INCR of 32-byte beats, 1 to 8 beats, at a 32-byte aligned address, and a read's ID is {4'h0, tag} (Madeleine-ARB ports and registers, section Memory ports)"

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

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
modes = ["func", "bist", "capture"]
reason = "BIST mode pin, raised and lowered by the SoC with clk running and possibly from another clock, into a two-flop synchronizer in reset_control; shift holds it at 0"
