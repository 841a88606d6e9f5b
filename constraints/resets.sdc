# Asynchronous resets and the reset gating of the ready outputs

# The core resets are asynchronous. A zero input delay on clk only puts their
# paths on a clock so that the bounds below reach them, and claims no timing.
# It counts from the clock's source, not from the mean arrival at the registers,
# because these ports have no budget and the bounds ignore clock latency.
set_input_delay -clock clk 0 [get_ports {rst_n por_n}]

set core_reset_ends [get_pins {u_core_reset_sync/*/RESETN u_drain_reset_sync/*/RESETN u_core_rst_seen_sync/meta*/D}]
set fabric_reset_ends [get_pins u_fab_reset_sync/*/RESETN]

# rst_n and por_n assert asynchronously and are released through two-flop
# synchronizers, so only their arrival at those synchronizers is bounded
set_max_delay 300 -ignore_clock_latency -from [get_ports {rst_n por_n}] -to $core_reset_ends
# No removal or hold check on the asynchronous core resets
set_false_path -hold -from [get_ports {rst_n por_n}] -to $core_reset_ends

# hresetn asserts asynchronously. The AHB-Lite slave also samples the port itself
# to capture an address phase in the first cycle after release, which the fabric
# gives on hclk, so those paths get the hclk period less the AHB budget. A zero
# input delay on hclk only puts the port on a clock for these bounds.
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay [expr {$hclk_period - $budget(ahb)}] -ignore_clock_latency -from [get_ports hresetn]
# Into its own synchronizer only the arrival is bounded, as for the core resets
set_max_delay 300 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_ends
# No removal or hold check on the asynchronous assertion of hresetn; the slave's
# own flops keep their hold check
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_ends

# rf_ready and ring_req_ready fall as soon as the core reset synchronizer is
# cleared, so no beat or request is taken on the edge where reset asserts. That
# path runs through the synchronizer's asynchronous clear arc, which the timer
# does not trace, so it carries no bound here: the clocked path from the same
# flop to the ports keeps the ports' output budget, and the assertion is checked
# by the testbench, which asserts rst_n between edges with rf_valid high.
