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
# The round starts from the routed database of the ECO 1 revision, one
# revision back in the build. The new and changed cones are placed in free
# sites around locked cells, so no start cell may move, and the clock tree,
# ports, pins and outline stay as they were. The cells of the old cones that
# the round removed count under placement, and are listed with the names
# that build/eco2/round_changes.txt gives them.
# The 17 new registers join existing leaf nets of the clk tree, so they count
# under clock_tree as new sinks.
[frozen]
start = "../../eco1/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_control.clip_work*", "u_control.clip_count*", "u_control.average_saturated*", "place5387",
  "place5388", "place5389", "place5390", "place5391", "place5392", "place5393", "place5394",
  "place5819", "place6697", "u_average._2107_", "u_average._3559_", "u_control._4774_",
  "u_control._4775_", "u_control._4776_", "u_control._4777_", "u_control._4778_",
  "u_control._4779_", "u_control._4780_", "u_control._4781_", "u_control._4782_",
  "u_control._4783_", "u_control._4784_", "u_control._4785_", "u_control._4789_",
  "u_control._4790_", "u_control._4791_", "u_control._4795_", "u_control._4796_",
  "u_control._4797_", "u_control._4798_", "u_control._4799_", "u_control._4800_",
  "u_control._4801_", "u_control._4802_", "u_control._4803_", "u_control._4804_",
  "u_control._4805_", "u_control._4807_", "u_control._4808_", "u_control._4809_",
  "u_control._4810_", "u_control._4811_", "u_control._4812_", "u_control._4813_",
  "u_control._4814_", "u_control._4818_", "u_control._4819_", "u_control._4820_",
  "u_control._4821_", "u_control._4822_", "u_control._4823_", "u_control._4824_",
  "u_control._4825_", "u_control._4826_", "u_control._4828_", "u_control._4829_",
  "u_control._4830_", "u_control._4831_", "u_control._4832_", "u_control._4836_",
  "u_control._4837_", "u_control._4838_", "u_control._4839_", "u_control._4841_",
  "u_control._4842_", "u_control._4844_", "u_control._4845_", "u_control._4846_",
  "u_control._4847_", "u_control._4848_", "u_control._4852_", "u_control._4853_",
  "u_control._4854_", "u_control._4855_", "u_control._4856_", "u_control._4858_",
  "u_control._4859_", "u_control._4860_", "u_control._4861_", "u_control._4863_",
  "u_control._4865_", "u_control._4866_", "u_control._4867_", "u_control._4871_",
  "u_control._4872_", "u_control._4873_", "u_control._4874_", "u_control._4875_",
  "u_control._4876_", "u_control._4877_", "u_control._4878_", "u_control._4879_",
  "u_control._4880_", "u_control._4881_", "u_control._4882_", "u_control._4883_",
  "u_control._4884_", "u_control._4885_", "u_control._4886_", "u_control._4887_",
  "u_control._4888_", "u_control._4892_", "u_control._4893_", "u_control._4894_",
  "u_control._4895_", "u_control._4896_", "u_control._4898_", "u_control._4899_",
  "u_control._4900_", "u_control._4901_", "u_control._4902_", "u_control._4903_",
  "u_control._4904_", "u_control._4905_", "u_control._4906_", "u_control._4907_",
  "u_control._4908_", "u_control._4909_", "u_control._4911_", "u_control._4912_",
  "u_control._4916_", "u_control._4917_", "u_control._4918_", "u_control._4919_",
  "u_control._4920_", "u_control._4921_", "u_control._4922_", "u_control._4923_",
  "u_control._4924_", "u_control._4925_", "u_control._4926_", "u_control._4927_",
  "u_control._4928_", "u_control._4929_", "u_control._4930_", "u_control._4931_",
  "u_control._4932_", "u_control._4933_", "u_control._4934_", "u_control._4935_",
  "u_control._4941_"
]
reason = "the round adds the 17 registers of the saturation count, each on a leaf of the free clk tree beside it, and removes the cells of the old read multiplexer and clip cones that nothing reads any more: 130 gates of u_control, 2 of u_average and 10 buffers that placement had put in them"

# ROUND SIZE
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 500

# REVISION DATABASES
# This configuration runs in the patched copy of the revision
# (build/eco2/tree, made by make eco2_tree), so the revision's netlist,
# database and GDS in build/eco2 lie one folder up.
[files]
synth = "../synth.v"
odb = "../final.odb"
gds = "../final.gds"
