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

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
