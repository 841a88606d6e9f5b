# Detailed routing of the ECO's changed nets

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]

set block [ord::get_db_block]
set report $::env(FLOW_REPORT)
set drc_report [file rootname $report].drc.rpt

# Nets without wires are routed on their guides, M2 to M7 as in the base, and the wires left by the
# base stay where the router can keep them
set unrouted {}
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $pins > 1} {
    lappend unrouted [$net getName]
  }
}
puts "Nets to route: [llength $unrouted]"

# A pin that the router finds no way into stops the route (DRT-1231), also on nets that the ECO did
# not touch. Such a net loses its wire and the route starts again, at most three times.
set_routing_layers -signal M2-M7 -clock M4-M7
set released {}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
  } message]
  if {!$failed} {
    break
  }
  set stuck {}
  foreach {match name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message] {
    lappend stuck $name
  }
  if {$attempt == 3 || [llength $stuck] == 0} {
    error "detailed route failed: $message"
  }
  global_route -start_incremental
  foreach name [lsort -unique $stuck] {
    destroy_wire [$block findNet $name]
    lappend released $name
  }
  global_route -end_incremental
}

# Violations and legality
lassign [check_routed_design $drc_report] violations antennas

set channel [open $report w]
puts $channel "Nets routed: [llength $unrouted]"
puts $channel "Nets released after DRT-1231: [llength $released] [lsort -unique $released]"
puts $channel "Routing violations: $violations"
puts $channel "Antenna violations: $antennas"
close $channel

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
if {$violations > 0 || $antennas > 0} {
  error "$violations routing and $antennas antenna violations left"
}
