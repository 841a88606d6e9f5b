# Global routing and timing repair of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set report $::env(FLOW_REPORT)

# Layers
# M8 and M9 carry the top's power, so signals and clocks stay on M7 and below, and clocks keep off
# the crowded lower layers. The router keeps 15% of each layer's tracks for detailed routing rather
# than the platform's 25%, because the straps already take a further 3 to 7% of M2, M6 and M7 out
# of its count. On the tree's database the first route overflowed 187 tracks on 164 edges at 25%,
# 26 at 20% and 2 at 15%, by 1 or 2 tracks an edge and all with tracks to spare, in the read-port
# strip over the position banks and in the band between the burst RAMs and the bank row, where the
# compaction stage's buses to the color queue and the coalescer pass.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

# Global route, with overflow summed from the router's congestion report
set congestion_report [file rootname $report].congestion.rpt
proc route_and_count {congestion_report args} {
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -allow_congestion {*}$args
  set overflow 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr overflow $tracks
    }
    close $channel
  }
  return $overflow
}
set overflow [route_and_count $congestion_report]
puts "Global route overflow: $overflow tracks"

# Repair on the routes
# The port budgets count from the mean clock arrival, so the constraints are read again on the
# wires of the routes.
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_design
global_route -start_incremental
detailed_placement
route_and_count $congestion_report -end_incremental
estimate_parasitics -global_routing

set setup_margin 5
set hold_margin 4

# Hold repair may use the kit's delay cells, which the platform's bar on *xp* sizes leaves out.
# Most hold ends are the register-file inputs, short by 30 to 40 ps at FF against a zero minimum
# input delay, and one delay cell does there what took three or four buffers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}

# The setup repair is taken back whole when it costs hold slack, and with hold not yet repaired
# on the routes that can undo all of it. From release 3.0 hold is repaired first (FLOW_HOLD_FIRST),
# as the specification's section Release 3.0 explains. Earlier releases keep setup first.
if {[info exists ::env(FLOW_HOLD_FIRST)] && $::env(FLOW_HOLD_FIRST) eq "1"} {
  repair_hold $hold_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
set overflow [route_and_count $congestion_report -end_incremental]
puts "Global route overflow after repair: $overflow tracks"

global_connect
check_placement -verbose
check_macros
check_supplies

# Timing on the routes
estimate_parasitics -global_routing
set channel [open $report w]
puts $channel "Global route overflow: $overflow"
puts $channel ""
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 2 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 2 >> $report
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
