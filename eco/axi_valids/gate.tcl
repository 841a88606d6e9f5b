# Release 1.1 of alvine_exp: axi_awvalid and axi_wvalid gated by the drain reset synchronizer

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. eco_checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FLOW_REPORT)
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ports {axi_awvalid axi_wvalid}

# Start state
remove_fillers
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
lassign [clock_network] clock_cells clock_nets clock_sinks
set start_clock [clock_snapshot $clock_cells $clock_nets]
set held {}
foreach object [concat $clock_cells $clock_sinks $clock_nets] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

# Output flop of the drain reset synchronizer
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_drain_reset_sync/sync_rst_n*} [$inst getName]]} {
    lappend sync_flops $inst
  }
}
if {[llength $sync_flops] != 1} {
  error "no single output flop of the drain reset synchronizer"
}
set sync_flop [lindex $sync_flops 0]

# First copy of drain_rst_n
# The flop gives drain_rst_n from Q, or its inverse from QN, which the next inverter turns back.
set reset_source {}
foreach iterm [$sync_flop getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "Q"} {
    set reset_source [$iterm getNet]
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
      set reset_source [[[$load getInst] findITerm Y] getNet]
    }
  }
}
if {$reset_source eq {}} {
  error "no copy of drain_rst_n next to [$sync_flop getName]"
}

# Branch of drain_rst_n for the gates
# The copies that reach the AXI write side come at the end of a chain of small buffers that
# serves the write side's synchronous clears, over 500 ps after the clock, so the gates get a
# branch of their own from the first copy next to the synchronizer.
global_route -start_incremental
set branch_buffer [odb::dbInst_create $block $branch_master axi_valid_reset_buffer]
set branch_net [odb::dbNet_create $block axi_valid_reset]
[$branch_buffer findITerm A] connect $reset_source
[$branch_buffer findITerm Y] connect $branch_net
lassign [$sync_flop getLocation] x y
$branch_buffer setLocation $x $y
$branch_buffer setPlacementStatus PLACED
set new_cells [list $branch_buffer]
puts "drain_rst_n branch: axi_valid_reset_buffer on [$reset_source getName]"

# Gates
# Each goes in front of the port's buffer, so the buffer keeps driving the pin.
foreach port $ports {
  set port_net [[$block findBTerm $port] getNet]
  set buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq {} || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "$port is not driven by a buffer"
  }
  set buffer_name [$buffer getName]
  set valid_net [[$buffer findITerm A] getNet]
  set gate_name ${port}_reset_gate
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  set gated_net [odb::dbNet_create $block ${port}_gated]
  # The port buffers are marked do-not-touch, which also bars rewiring them
  set buffer_held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated_net
  $buffer setDoNotTouch $buffer_held
  [$gate findITerm Y] connect $gated_net
  [$gate findITerm A] connect $valid_net
  [$gate findITerm B] connect $branch_net
  $gate setLocation [lindex [$buffer getLocation] 0] [lindex [$buffer getLocation] 1]
  $gate setPlacementStatus PLACED
  lappend new_cells $gate
  puts "$port: $gate_name before $buffer_name, valid net [$valid_net getName]"
}

# Repair of the new paths
# Every cell and net that was there is held, so repair can only size the new cells and buffer
# the new nets.
set new_nets [list $branch_net]
foreach port $ports {
  lappend new_nets [$block findNet ${port}_gated]
}
set frozen_objects {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_objects $inst
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $new_nets $net] < 0 && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_objects $net
  }
}
# The new nets have no global route yet, so they are estimated from their placement.
read_merged_parasitics [changed_nets $start_nets {}] -placement
puts "Before repair: [timing_summary]"
repair_design
repair_timing -setup -setup_margin 5 -sequence sizeup,buffer -skip_pin_swap -skip_gate_cloning
foreach object $frozen_objects {
  $object setDoNotTouch 0
}

# Legal places for the new cells
# Every cell of the start is locked for the legalizer, so only new cells move, into the free
# sites that the fill left.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again
set changes [compare_cells $start_cells [cell_snapshot]]
set rerouted [changed_nets $start_nets {}]
foreach net $rerouted {
  destroy_wire $net
}
global_route -end_incremental

set clock_faults [compare_clock $start_clock]
if {[llength $clock_faults] > 0} {
  error "the clock tree changed:\n[join [lrange $clock_faults 0 19] \n]"
}
foreach object $held {
  $object setDoNotTouch 0
}

global_connect
check_placement -verbose
check_macros
check_supplies

# Timing on the new global routes and the start's extraction elsewhere
read_merged_parasitics $rerouted
set summary [timing_summary]
puts "After the gates: $summary"

# Paths through the gates: setup at the slow corner, hold at the fast one
set path_lines {}
foreach port $ports {
  foreach {pin what} {A "valid flop" B "drain_rst_n"} {
    foreach {corner side} {slow max fast min} {
      set paths [find_timing_paths -through [get_pins ${port}_reset_gate/$pin] -to [get_ports $port] \
        -path_delay $side -corner $corner]
      if {[llength $paths] == 0} {
        error "no $side path from the $what through ${port}_reset_gate/$pin at $corner"
      }
      set path [lindex $paths 0]
      lappend path_lines [format "%-12s from %-12s %-5s %s slack %7.1f ps, from %s" $port $what $corner \
        [expr {$side eq "max" ? "setup" : "hold "}] [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}

set channel [open $report w]
puts $channel "Release 1.1 gates on $::env(FLOW_IN), constraints $::env(FLOW_SDC)"
puts $channel ""
puts $channel [format "Start cells without fillers: %d" [dict size $start_cells]]
puts $channel [format "Clock cells: %d on %d nets, unchanged" [llength $clock_cells] [llength $clock_nets]]
puts $channel ""
foreach kind {added removed resized moved} {
  puts $channel [format "cells %-8s %6d" $kind [llength [dict get $changes $kind]]]
}
puts $channel [format "nets rerouted  %6d" [llength $rerouted]]
puts $channel ""
foreach name [lsort [dict get $changes added]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s at (%.3f, %.3f) %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
puts $channel ""
puts $channel "After the gates: $summary"
puts $channel [join $path_lines \n]
puts $channel ""
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $changes $kind]] {
    puts $channel "$kind $name"
  }
}
foreach net [lsort [lmap net $rerouted {$net getName}]] {
  puts $channel "rerouted $net"
}
close $channel

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
