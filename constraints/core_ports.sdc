# Core clock interfaces, budgets from the mode

set core [at_mean_arrival clk]

# Register-file input
set rf_inputs [get_ports {rf_valid rf_data rf_desc rf_mask rf_last}]
set_input_delay {*}$core -max $budget(rf_in) $rf_inputs
set_input_delay {*}$core -min 0 $rf_inputs
set_output_delay {*}$core -max $budget(rf_out) [get_ports rf_ready]
set_output_delay {*}$core -min 0 [get_ports rf_ready]

# Ring read port
set ring_inputs [get_ports {ring_req_valid ring_req_pos ring_req_index ring_rsp_ready}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_data}]
set_input_delay {*}$core -max $budget(ring) $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set_output_delay {*}$core -max $budget(ring) $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# Export done
set done_outputs [get_ports {done_valid done_wave done_type done_base done_error}]
set_output_delay {*}$core -max $budget(done) $done_outputs
set_output_delay {*}$core -min 0 $done_outputs

# Reader credits
set cred_inputs [get_ports {cred_param_valid cred_param_count cred_pos_valid cred_pos_count}]
set_input_delay {*}$core -max $budget(cred) $cred_inputs
set_input_delay {*}$core -min 0 $cred_inputs

# Color link
set col_outputs [get_ports {col_valid col_data col_target col_wave col_last}]
set_input_delay {*}$core -max $budget(col) [get_ports col_credit]
set_input_delay {*}$core -min 0 [get_ports col_credit]
set_output_delay {*}$core -max $budget(col) $col_outputs
set_output_delay {*}$core -min 0 $col_outputs

# AXI4 write master
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr axi_awlen axi_awsize axi_awburst axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready}]
set_input_delay {*}$core -max $budget(axi_in) $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $budget(axi_out) $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
