# I/O ECO of alvine_exp: AXI4 pins to the east edge, new port budgets, repair by sizing and buffering

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FLOW_REPORT)

# Base state
remove_filler_cells
set base_cells [cell_snapshot]
set base_nets [net_snapshot]
lassign [clock_network] clock_cells clock_nets clock_sinks
set base_clock [clock_snapshot $clock_cells $clock_nets]
puts "Base: [dict size $base_cells] cells, [llength $clock_cells] clock cells on [llength $clock_nets] clock nets"

# Clock tree
# Clock nets, the cells that drive them and the registers and macros on them stay as they are, so
# that every register keeps its leaf and no clock wire needs routing again.
set held {}
foreach object [concat $clock_cells $clock_sinks $clock_nets] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

# AXI4 pins
# They go to the east edge below the color link, in bit order from the south, on the layer of the
# color pins and at the color link's pitch rounded down to whole tracks. The stretch starts at the
# floorplan's 2 um corner margin and must end a pitch below the color link.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set color_rows {}
set color_layers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^col_} [$bterm getName]]} {
    set box [$bterm getBBox]
    if {[$box xMax] != [$die xMax]} {
      error "color pin [$bterm getName] is not on the east edge"
    }
    lappend color_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend color_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set color_layers [lsort -unique $color_layers]
if {[llength $color_rows] < 2 || [llength $color_layers] != 1} {
  error "no color link on one layer of the east edge"
}
set pin_layer [lindex $color_layers 0]
set track [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getPitch]) / $dbu}]
set color_rows [lsort -real $color_rows]
set color_step [expr {([lindex $color_rows end] - [lindex $color_rows 0]) / ([llength $color_rows] - 1)}]
set step [expr {floor($color_step / $track + 1e-6) * $track}]

set axi_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^axi_} [$bterm getName]]} {
    lappend axi_names [$bterm getName]
  }
}
set axi_names [lsort -dictionary $axi_names]
if {[llength $axi_names] == 0} {
  error "no AXI4 port"
}
set axi_from 2.0
set axi_to [expr {$axi_from + [llength $axi_names] * $step}]
set color_foot [expr {[lindex $color_rows 0] - $color_step / 2}]
if {$step < $track || $axi_to > $color_foot - $color_step} {
  error [format "%d AXI4 pins at %.3f um do not fit between %.2f um and the color link at %.2f um" \
    [llength $axi_names] $step $axi_from $color_foot]
}
set position [expr {$axi_from + $step / 2}]
foreach name $axi_names {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_width $position] -force_to_die_boundary
  set position [expr {$position + $step}]
}
puts [format "AXI4 pins: %d on %s at the east edge from %.2f to %.2f um, %.3f um apart; color link from %.2f um" \
  [llength $axi_names] $pin_layer $axi_from $axi_to $step $color_foot]

# Routes of the moved pins
# Their nets lose their wires, and the incremental global route gives them new guides.
set moved_nets {}
foreach name $axi_names {
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    lappend moved_nets $net
  }
}
global_route -start_incremental
foreach net $moved_nets {
  destroy_wire $net
}
global_route -end_incremental

# Parasitics
# The moved nets keep their estimates, and the other nets take the base's extraction.
read_merged_parasitics $moved_nets

# Timing with the ECO constraints
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set before [timing_summary]
puts "Before repair: $before"

# Repair by sizing and buffering
# Logic keeps its form, so that the netlist stays equivalent to the frozen RTL, and base cells are
# only resized, never moved to make room.
global_route -start_incremental
repair_design
set setup_margin 5
set hold_margin 4
set repair_moves {sizeup,buffer}
repair_timing -setup -setup_margin $setup_margin -sequence $repair_moves -skip_pin_swap \
  -skip_gate_cloning -skip_last_gasp

# Hold is repaired only where it misses the margin. The repair would also pad base paths that meet
# hold narrowly (77 buffers on R5), and these are left as the base has them.
# As in the flow, hold repair may use the kit's delay cells.
if {[worst_slack min] < $hold_margin} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}
repair_timing -setup -setup_margin $setup_margin -sequence $repair_moves -skip_pin_swap \
  -skip_gate_cloning -skip_last_gasp

# Legal places for new and resized cells
# Every other cell is locked for the legalizer, so only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells $name] &&
      [dict get $base_cells $name master] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: new ones, and those whose pins changed, moved or were resized
set changes [compare_cells $base_cells [cell_snapshot]]
set touched_cells [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
set rerouted [changed_nets $base_nets $touched_cells]
foreach net $moved_nets {
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  destroy_wire $net
}
global_route -end_incremental

# Clock tree unchanged
set clock_faults [compare_clock $base_clock]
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

# Timing after repair, on the new global routes
read_merged_parasitics $rerouted
set after [timing_summary]
puts "After repair: $after"

set counts [list \
  "cells added" [llength [dict get $changes added]] \
  "cells removed" [llength [dict get $changes removed]] \
  "cells resized" [llength [dict get $changes resized]] \
  "cells moved" [llength [dict get $changes moved]] \
  "nets rerouted" [llength $rerouted]]
set channel [open $report w]
puts $channel "ECO from $::env(FLOW_IN), constraints $::env(FLOW_SDC)"
puts $channel ""
puts $channel [format "Base cells without fillers: %d" [dict size $base_cells]]
puts $channel [format "Clock cells: %d on %d nets, unchanged" [llength $clock_cells] [llength $clock_nets]]
puts $channel [format "AXI4 pins: %d on %s at the east edge from %.2f to %.2f um, %.3f um apart" \
  [llength $axi_names] $pin_layer $axi_from $axi_to $step]
puts $channel ""
foreach {what count} $counts {
  puts $channel [format "%-14s %6d" $what $count]
  puts [format "ECO %s: %d" $what $count]
}
puts $channel ""
puts $channel "Before repair: $before"
puts $channel "After repair:  $after"
puts $channel ""
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $changes $kind]] {
    puts $channel "$kind $name"
  }
}
close $channel

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
