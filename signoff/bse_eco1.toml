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
# the round removed count under placement, and are listed with the names
# that build/eco1/round_changes.txt gives them.
[frozen]
start = "../../flow/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "place4756", "place4757", "u_average._2214_", "u_average._2218_", "u_average._2219_",
  "u_average._2220_", "u_average._2221_", "u_average._2223_", "u_average._2225_",
  "u_average._2227_", "u_average._2228_", "u_average._2230_", "u_average._2233_",
  "u_average._2236_", "u_average._2237_", "u_average._2238_", "u_average._2239_",
  "u_average._2240_", "u_average._2241_", "u_average._2242_", "u_average._2243_",
  "u_average._2244_", "u_average._2245_", "u_average._2246_", "u_average._2248_",
  "u_average._2249_", "u_average._2250_", "u_average._2255_", "u_average._2256_",
  "u_average._2259_", "u_average._2260_", "u_average._2264_", "u_average._2265_",
  "u_average._2266_", "u_average._2267_", "u_average._2268_", "u_average._2274_",
  "u_average._2276_", "u_average._2277_", "u_average._2278_", "u_average._2280_",
  "u_average._2282_", "u_average._2284_", "u_average._2285_", "u_average._2286_",
  "u_average._2287_", "u_average._2288_", "u_average._2289_", "u_average._2290_",
  "u_average._2291_", "u_average._2292_", "u_average._2293_", "u_average._2294_",
  "u_average._2295_", "u_average._2296_", "u_average._2297_", "u_average._2298_",
  "u_average._2299_", "u_average._2300_", "u_average._2301_", "u_average._2302_",
  "u_average._2303_", "u_average._2304_", "u_average._2305_", "u_average._2306_",
  "u_average._2307_", "u_average._2308_", "u_average._2309_", "u_average._2310_",
  "u_average._2311_", "u_average._2312_", "u_average._2313_", "u_average._2314_",
  "u_average._2315_", "u_average._2316_", "u_average._2317_", "u_average._2318_",
  "u_average._2319_", "u_average._2320_", "u_average._2321_", "u_average._2322_",
  "u_average._2323_", "u_average._2324_", "u_average._2325_", "u_average._2326_",
  "u_average._2327_", "u_average._2328_", "u_average._2329_", "u_average._2332_",
  "u_average._2333_", "u_average._2334_", "u_average._2336_", "u_average._2337_",
  "u_average._2338_", "u_average._2339_", "u_average._2340_", "u_average._2341_",
  "u_average._2342_", "u_average._2343_", "u_average._2344_", "u_average._2345_",
  "u_average._2346_", "u_average._2347_", "u_average._2348_", "u_average._2349_",
  "u_average._2350_", "u_average._2351_", "u_average._2352_", "u_average._2353_",
  "u_average._2354_", "u_average._2355_", "u_average._2356_", "u_average._2357_",
  "u_average._2358_", "u_average._2359_", "u_average._2360_", "u_average._2361_",
  "u_average._2362_", "u_average._2363_", "u_average._2364_", "u_average._2365_",
  "u_average._2366_", "u_average._2367_", "u_average._2368_", "u_average._2369_",
  "u_average._2370_", "u_average._2371_", "u_average._2372_", "u_average._2373_",
  "u_average._2374_", "u_average._2375_", "u_average._2376_", "u_average._2377_",
  "u_average._2378_", "u_average._2379_", "u_average._2380_", "u_average._2381_",
  "u_average._2382_", "u_average._2384_", "u_average._2385_", "u_average._2386_",
  "u_average._2387_", "u_average._2459_", "u_average._2461_", "u_average._2462_",
  "u_average._2463_", "u_average._2469_", "u_average._2470_", "u_average._2472_",
  "u_average._2473_", "u_average._2474_", "u_average._2475_", "u_average._2476_",
  "u_average._2477_", "u_average._2478_", "u_average._2479_", "u_average._2480_",
  "u_average._2481_", "u_average._2482_", "u_average._2483_", "u_average._2484_",
  "u_average._2485_", "u_average._2486_", "u_average._2487_", "u_average._2488_",
  "u_average._2489_", "u_average._2490_", "u_average._2491_", "u_average._2671_",
  "u_average._2672_", "u_average._2673_", "u_average._2674_", "u_average._2675_",
  "u_average._2677_", "u_average._2678_", "u_average._2679_", "u_average._2680_",
  "u_average._2681_", "u_average._2682_", "u_average._2683_", "u_average._2684_",
  "u_average._2685_", "u_average._2686_", "u_average._2687_", "u_average._2688_",
  "u_average._2689_", "u_average._2694_", "u_average._2697_", "u_average._2698_",
  "u_average._2699_", "u_average._2700_", "u_average._2716_", "u_average._2717_",
  "u_average._2718_", "u_average._2720_", "u_average._2723_", "u_average._2725_",
  "u_average._2726_", "u_average._2728_", "u_average._2731_", "u_average._2735_",
  "u_average._2737_", "u_average._2738_", "u_average._2739_", "u_average._2741_",
  "u_average._2744_", "u_average._2745_", "u_average._2746_", "u_average._2747_",
  "u_average._3573_", "u_average._3574_", "u_average._3575_", "u_average._3577_",
  "u_average._3578_", "u_average._3579_"
]
reason = "the round removes the cells of the old accumulate cones that nothing reads any more: 213 gates of u_average and 2 buffers that placement had put in them"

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
