include = ["signoff/bse.limits.toml", "signoff/bse_power.toml"]
design = "design.json"
patience = 3

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# BOUNDARY
# The specification's driver and load at every port.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bse_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after synthesis and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take scan_en as their test enable and the reset synchronizers stay off the scan chains, so no cell of the block reads test_mode"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserts asynchronously and reaches only the first two stages of u_rst_clk on clk and u_rst_logic_reg_clk on reg_clk, which release it on their own clock"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asserts asynchronously and reaches only the first two stages of u_rst_reg_clk on reg_clk and u_rst_port_clk on clk, which release it on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_bus.request", "u_bridge.u_core.core_ack", "u_bridge.u_core.core_idle", "u_control.irq_level"]
reason = "registered levels into a two-stage bse_sync each: the bridge's four-phase request and acknowledge, the idle report of the clk half and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_bus.request_we", "u_bridge.u_bus.request_addr", "u_bridge.u_bus.request_wdata"]
reason = "held by the bus half from the rise of request until the handshake ends, and loaded by the clk half only in the clock in which the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.core_rdata"]
reason = "held by the clk half while core_ack is high, and loaded by the bus half only when the synchronized acknowledge arrives"

# FROZEN LAYOUT
# The round starts from the routed database of the base revision, one
# revision back in the build. The new and changed cones are placed in free
# sites around locked cells, so no start cell may move, and the clock tree,
# ports, pins and outline stay as they were. The cells of the old cones that
# the round removed count under placement, as do cells that the repair step
# after the round resized and legalization moved. Their names come from the
# layout of the revision before, which changes with each build of it, so
# the list below holds only what is known before the round runs, and
# flow/scripts/eco_except.py adds the names from build/eco1/round_changes.txt
# and build/eco1/repair/changes.txt in the patched copy before sign-off
# (make eco1_signoff and make signoff). It fails if the round removed a
# cell outside the units that the revision's patch changes.
[frozen]
start = "../../flow/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
]
reason = "the round removes the cells of the old accumulate cones that nothing reads any more, gates of u_average and buffers that placement had put in them, and the repair step after it may move a resized cell; the names come from the round's records of the build"

# ROUND SIZE
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 500

# REVISION DATABASES
# This configuration runs in the patched copy of the revision
# (build/eco1/tree, made by make eco1_tree), so the revision's netlist,
# database and GDS in build/eco1 lie one folder up.
[files]
synth = "../synth.v"
odb = "../final.odb"
gds = "../final.gds"
