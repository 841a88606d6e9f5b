# Views of a routed revision for chip integration

# A session writes either the timing views of one corner or the constraints of one mode.
set view $::env(HANDOFF_VIEW)
if {$view ni {timing constraints}} {
  error "HANDOFF_VIEW is $view, not timing or constraints"
}

# The timing views are written without the SDC's driving cell on the inputs, since
# the model would count that cell into every arc and the top adds its own driver.
if {$view eq "timing"} {
  set input_driver ""
}

source [file join [file dirname [info script]] setup.tcl]

set out $::env(HANDOFF_DIR)

# Parasitics
# The kit's extraction rules hold a single model, so one SPEF serves every corner.
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(FLOW_IN)].spef
}

# Port budgets count from the mean clock arrival, so the constraints are read again
# once the parasitics are in. The clocks stay propagated through the second read.
read_constraints $::env(FLOW_SDC)

# Constraints of the mode as the timer holds them
# Both corners are loaded here, as in the flow behind the clock tree, so the port budgets
# count from the register that is nearest the mean clock arrival at both corners together.
if {$view eq "constraints"} {
  write_sdc -no_timestamp $out/${design}_$::env(HANDOFF_MODE).sdc
}

if {$view eq "timing"} {
  # One corner a session, or the fast view would take the slow clock-to-output
  if {[llength $corners] != 1} {
    error "the timing views are written one corner a session, not for $corners"
  }
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
}

if {$view eq "timing" && $corner eq "slow"} {
  # Abstract
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Pin order
  # Pins at the same place along an edge follow their names.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
      error "pin [$bterm getName] has shapes on layers {$layers}, not on one"
    }
    set box [$bterm getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } else {
      error "pin [$bterm getName] does not touch the die edge"
    }
    lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] $layers \
      [expr {0.5 * $x / $dbu}] [expr {0.5 * $y / $dbu}]]
  }

  set rows [lsort -ascii -index 2 $rows]
  set channel [open $out/${design}_pins.txt w]
  puts $channel "# $design pin order, from the final layout"
  puts $channel "# Order counts from the south on the west and east edges, from the west on the north and south edges."
  puts $channel [format "# %-4s %5s  %-28s %-6s %-5s %10s %10s" edge order pin dir layer "x um" "y um"]
  foreach edge {west north east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name direction layer x y
      incr order
      puts $channel [format "%-6s %5d  %-28s %-6s %-5s %10.3f %10.3f" $edge $order $name $direction $layer $x $y]
    }
  }
  close $channel

  # Spare cells
  # From release 2.0 each revision carries spare groups, which a metal-only fix takes from this
  # list: instance, master, group, kind, place of its lower left corner and orientation. With
  # HANDOFF_SPARES at free, as from release 2.1, the list leaves out every spare in use, which is
  # every spare with a data input off its own group's tie. The layout itself decides this, so the
  # list cannot disagree with the database that it comes with.
  set spare_list [expr {[info exists ::env(HANDOFF_SPARES)] ? $::env(HANDOFF_SPARES) : 0}]
  if {$spare_list ni {0 1 free}} {
    error "HANDOFF_SPARES is 0, 1 or free, not $spare_list"
  }
  if {$spare_list ne "0"} {
    set spares {}
    set in_use 0
    foreach inst [$block getInsts] {
      if {![regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> group kind]} {
        continue
      }
      if {$spare_list eq "free" && $kind ne "tie"} {
        set tied 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] in {CLK SE SI})} {
            continue
          }
          set net [$iterm getNet]
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${group}_tie"} {
            set tied 0
          }
        }
        if {!$tied} {
          incr in_use
          continue
        }
      }
      lassign [$inst getLocation] x y
      lappend spares [list $group $kind [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
    if {[llength $spares] == 0} {
      error "no spare cell found"
    }
    set channel [open $out/${design}_spares.txt w]
    if {$spare_list eq "free"} {
      puts $channel "# $design spare cells still free, from the final layout; inputs are tied low by the group's tie cell"
      puts $channel "# $in_use spare cells in use by metal-only fixes are left out"
    } else {
      puts $channel "# $design spare cells, from the final layout; inputs are tied low by the group's tie cell"
    }
    puts $channel [format "# %-22s %-22s %5s %-5s %10s %10s %s" instance master group kind "x um" "y um" orient]
    foreach spare [lsort -integer -index 0 [lsort -index 1 $spares]] {
      lassign $spare group kind name master x y orient
      puts $channel [format "%-24s %-22s %5d %-5s %10.3f %10.3f %s" $name $master $group $kind $x $y $orient]
    }
    close $channel
  }
}
