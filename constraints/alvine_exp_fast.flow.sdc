# Alvine-EXP 1.1 GHz grade: functional timing for synthesis and layout, read from the repository root
# The 1.0 GHz part's layout constraints with the core clock at 909 ps; the port budgets are the same
# external delays, since the top's wires and flops outside the block do not get faster with the clock.

# Clocks
set clk_period 909
# The testbench runs the fabric clock at 2.5 core periods, 2.27 ns at this grade, and the grade is
# signed off at that period, which is tighter than the fabric's 2.5 ns
set hclk_period 2272.5
source constraints/clocks.sdc

# Scan enable stays free here, unlike the functional sign-off mode, so that
# layout also repairs hold on the shift paths.

source constraints/environment.sdc

# Port budgets in ps, each way
# The register-file inputs and the AXI4 outputs get the I/O ECO revision's 500 ps here, not the
# base revision's 400, because the ECO keeps this layout's clock tree and may add or move only a
# few cells. Sign-off of the base still uses 400 ps.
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

# Scan enable switches only in scan shift, at 200 MHz, and functional operation
# holds it at 0, so layout gives its paths the shift period less the scan budget
# instead of a core cycle. The shift mode times them at their own period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
