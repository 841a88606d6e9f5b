# Alvine-EXP functional mode, read from the repository root

# Clocks
set clk_period 1000
set hclk_period 2500
source constraints/clocks.sdc

# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# Port budgets in ps, each way
source /opt/signoff/sdc.tcl
array set budget {rf_in 400 rf_out 400 ring 450 done 450 cred 450 col 450 axi_in 400 axi_out 400 ahb 1000}
source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/scan.sdc

# Exceptions
source constraints/crossings.sdc
source constraints/resets.sdc
