# Alvine-EXP scan shift mode, read from the repository root

# Both clocks come from the tester at 200 MHz
set clk_period 5000
set hclk_period 5000
source constraints/clocks.sdc

# Flops take their scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]
# Resets are held inactive while shifting
set_case_analysis 1 [get_ports {rst_n por_n hresetn}]

source constraints/environment.sdc

# Every port gets a fifth of the shift period
source /opt/signoff/sdc.tcl
foreach interface {rf_in rf_out ring done cred col axi_in axi_out ahb} {
    set budget($interface) [expr {0.2 * $clk_period}]
}
source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/scan.sdc

# Exceptions
source constraints/crossings.sdc
source constraints/resets.sdc
