# Detailed routing of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set report $::env(FLOW_REPORT)
set drc_report [file rootname $report].drc.rpt

# Routing on the guides of the global route, M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# Violations and legality
lassign [check_routed_design $drc_report] violations antennas

set channel [open $report w]
puts $channel "Routing violations: $violations"
puts $channel "Antenna violations: $antennas"
close $channel

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
