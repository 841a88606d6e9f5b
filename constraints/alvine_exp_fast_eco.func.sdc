# Alvine-EXP 1.1 GHz grade, I/O ECO revision, functional mode, read from the repository root
# The 1.0 GHz I/O ECO revision's functional mode with the core clock at 909 ps and the same port budgets

# Clocks
set clk_period 909
# The testbench runs the fabric clock at 2.5 core periods, 2.27 ns at this grade, and the grade is
# signed off at that period, which is tighter than the fabric's 2.5 ns
set hclk_period 2272.5
source constraints/clocks.sdc

# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# Port budgets in ps, each way
# The top's revised floorplan gives the register-file inputs and the AXI4 outputs 500 ps.
source /opt/signoff/sdc.tcl
array set budget {rf_in 500 rf_out 400 ring 450 done 450 cred 450 col 450 axi_in 400 axi_out 500 ahb 1000}
source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/scan.sdc

# Exceptions
source constraints/crossings.sdc
# The shared crossings file bounds them to the 1.0 GHz part's period; here they take the grade's
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
source constraints/resets.sdc
