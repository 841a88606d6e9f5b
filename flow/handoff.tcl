# Views of the final layout for chip integration, one corner a session

# The timing views are written without the SDC's driving cell on the inputs, since
# the model would count that cell into every arc and the top adds its own driver.
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] setup.tcl]

set out $::env(HANDOFF_DIR)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "the views are written one corner a session, not for $corners"
}

# Port budgets count from the mean clock arrival, so the constraints are read again
# once the parasitics are in. The clocks stay propagated through the second read.
read_spef -corner $corner [file rootname $::env(FLOW_IN)].spef
read_constraints $::env(FLOW_SDC)

# Timing view
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "slow"} {
  # Abstract and constraints
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc -no_timestamp $out/$design.sdc

  # Pin order: edge, then position along it, west and east from south to north,
  # north and south from west to east
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + $dbu} {
      set edge west
      set along $y
    } elseif {$x >= [$die xMax] - $dbu} {
      set edge east
      set along $y
    } elseif {$y >= [$die yMax] - $dbu} {
      set edge north
      set along $x
    } elseif {$y <= [$die yMin] + $dbu} {
      set edge south
      set along $x
    } else {
      error "pin [$bterm getName] is not on the die edge"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set channel [open $out/${design}_pins.txt w]
  puts $channel [format "%-6s %-28s %-6s %-5s %10s %10s" edge pin dir layer "x um" "y um"]
  foreach edge {west north east south} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name direction layer x y
      puts $channel [format "%-6s %-28s %-6s %-5s %10.3f %10.3f" $edge $name $direction $layer $x $y]
    }
  }
  close $channel
}
