# Launeddas-BSE blind-scan engine: the specification's limits, for the base and both ECO revisions
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7

[power]
# macro power counted on top of Liberty: 3 mW per 1R1W, 2 mW per single-port macro
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0, fakeram_256x128 = 2.0 }

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["fe0_*", "fe1_*"]      # front end, west edge
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["ch_*"]                # channelizer data and tune request, south edge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]               # register port and interrupt, north edge
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*", "test_mode"] # test ports
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]                   # functional ports during scan shift
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# THROUGHPUT
[[goal]]
figure = "bench_spectrum_cycles"   # clocks per spectrum in the sustained workload
max = 2048

# OUTLINE
# The die that the starting utilization of 46% gives to the frozen RTL
# (53,576.3 um2, 2:1), rounded up to the next 25 um2.
[[goal]]
figure = "die_area_um2"
max = 53600
