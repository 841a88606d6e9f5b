# Alvine-EXP export unit, 1.1 GHz speed grade, I/O ECO revision: the specification's limits
# with the core clock at 909 ps in functional mode, the same as the grade's base revision; the
# ECO's own port budgets come from the configuration, included ahead of this file
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

# M8 and M9 carry the top's power
[routing]
top_layer = "M7"

# SRAM power for the IR-drop analysis: 3 mW at 1.0 GHz, grown with the clock
[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram7_64x256 = 3.3

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift at 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# Port budgets, functional mode
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_*", "done_*", "cred_*", "col_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in both modes, every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Parameter exports at one beat a cycle at 16 lanes, or one every two at 8
[[goal]]
figure = "param_export_rate"
value = "bench_param_export_cycles * bench_packer_lanes / 256.0"
max = 1.0

# Outline at 56% utilization, from the routed design of the frozen RTL: 11,246 um2 of
# cells, 184 um2 of taps and 17,157 um2 of macros over 0.56 is a core of 51,049 um2,
# which with a 1.08 um core margin is a 3:2 die of 52,050 um2
[[goal]]
figure = "die_area_um2"
max = 52050.0
