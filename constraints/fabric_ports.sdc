# Fabric clock interfaces, budgets from the mode

set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fabric -max $budget(ahb) $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $budget(ahb) $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
