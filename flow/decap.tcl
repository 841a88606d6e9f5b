# Decap of alvine_exp, between global and detailed routing

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FLOW_REPORT)

# Cells and amount
# Capacitance of each cell between the rails at TT, from flow/decap_capacitance.py; the target
# and the shares are derived in the specification, section Spare cells and decoupling.
set decap_cells {
  DECAPx10_ASAP7_75t_L 5.42
  DECAPx6_ASAP7_75t_L 3.28
  DECAPx4_ASAP7_75t_L 2.22
  DECAPx2_ASAP7_75t_L 1.15
  DECAPx1_ASAP7_75t_L 0.57
}
set target_pf 186.0
if {[info exists ::env(FLOW_DECAP_PF)] && $::env(FLOW_DECAP_PF) ne ""} {
  set target_pf $::env(FLOW_DECAP_PF)
}
set near_distance 5.4
set near_share 0.75
set spread_share_limit 0.75
set smallest_gap 4

# Rows by height, each with its stretches and the cells on it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set cells_at [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free stretches as {x0 x1 y orient}, site-aligned
set gaps {}
dict for {y stretches} $rows_at {
  set taken [lsort -integer -index 0 [expr {[dict exists $cells_at $y] ? [dict get $cells_at $y] : {}}]]
  foreach stretch $stretches {
    lassign $stretch row_x0 row_x1 orient
    set x $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span x0 x1
      if {$x1 <= $row_x0 || $x0 > $row_x1} {
        continue
      }
      set x0 [expr {min($x0, $row_x1)}]
      if {$x0 - $x >= $smallest_gap * $site_width} {
        lappend gaps [list $x $x0 $y $orient]
      }
      set x [expr {max($x, $x1)}]
    }
  }
}

# Places that come first
# Drivers of the clock trees of BUFx12f and up, the port registers, and the burst RAMs. A bin of
# the die is near when one of them lies within the near distance of it.
set bin [expr {round(2.7 * $dbu)}]
set reach [expr {round($near_distance * $dbu)}]
set near_bins [dict create]
proc mark_near {box} {
  global bin reach near_bins
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      dict set near_bins "$x $y" 1
    }
  }
}

set first_objects [dict create tree 0 port 0 ram 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    mark_near [$inst getBBox]
    dict incr first_objects ram
    continue
  }
  if {[regexp {^BUFx(12f|16f|24)_} [$master getName]]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      mark_near [$inst getBBox]
      dict incr first_objects tree
    }
  }
}

# Port registers: flops that a port reaches through at most one buffer
proc port_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend found {*}[port_flops [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  lappend port_registers {*}[port_flops $net 1]
}
set port_registers [lsort -unique $port_registers]
foreach inst $port_registers {
  mark_near [$inst getBBox]
}
dict set first_objects port [llength $port_registers]

proc is_near {gap} {
  global bin near_bins
  lassign $gap x0 x1 y
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    if {[dict exists $near_bins "$x [expr {$y / $bin}]"]} {
      return 1
    }
  }
  return 0
}

# Filling
# A stretch takes decap in its middle, largest cells first, up to its share of the sites. The
# sites left free are split between its two ends, so that the cells on either side can be sized
# up or get a buffer beside them without taking decap out.
set cell_sites {}
foreach {name capacitance_ff} $decap_cells {
  lappend cell_sites [expr {[[[ord::get_db] findMaster $name] getWidth] / $site_width}]
}

# Cells for a stretch at a share, as a list of {master_name capacitance_ff}
proc gap_cells {gap share} {
  global decap_cells cell_sites site_width
  lassign $gap x0 x1
  set budget [expr {int(floor(($x1 - $x0) / $site_width * $share + 1e-9))}]
  set cells {}
  foreach {name capacitance_ff} $decap_cells sites $cell_sites {
    while {$budget >= $sites} {
      lappend cells [list $name $capacitance_ff]
      incr budget -$sites
    }
  }
  return $cells
}

proc gaps_pf {gaps share} {
  set total 0.0
  foreach gap $gaps {
    foreach cell [gap_cells $gap $share] {
      set total [expr {$total + [lindex $cell 1] / 1000.0}]
    }
  }
  return $total
}

set added 0
set added_pf 0.0
set added_area 0.0
proc fill_gap {gap share} {
  global block added added_pf added_area dbu site_width
  lassign $gap x0 x1 y orient
  set cells [gap_cells $gap $share]
  set used 0
  foreach cell $cells {
    incr used [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
  }
  set x [expr {$x0 + (($x1 - $x0 - $used) / $site_width / 2) * $site_width}]
  foreach cell $cells {
    lassign $cell name capacitance_ff
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master "decap_$added"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    incr added
    set added_pf [expr {$added_pf + $capacitance_ff / 1000.0}]
    set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set near_gaps {}
set other_gaps {}
foreach gap $gaps {
  if {[is_near $gap]} {
    lappend near_gaps $gap
  } else {
    lappend other_gaps $gap
  }
}
foreach gap $near_gaps {
  fill_gap $gap $near_share
}
set near_pf $added_pf
set near_area $added_area

# The rest is spread: every other stretch takes the same share, the least that reaches the
# target, found by bisection, and at most the limit
set still_pf [expr {max(0.0, $target_pf - $added_pf)}]
set spread_share $spread_share_limit
if {[gaps_pf $other_gaps $spread_share_limit] > $still_pf} {
  set low 0.0
  set high $spread_share_limit
  for {set step 0} {$step < 16} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[gaps_pf $other_gaps $middle] >= $still_pf} {
      set high $middle
    } else {
      set low $middle
    }
  }
  set spread_share $high
}
foreach gap $other_gaps {
  fill_gap $gap $spread_share
}
global_connect

set channel [open $report w]
puts $channel [format "Decap: %d cells, %.1f pF of %.1f pF wanted, %.0f um2" $added $added_pf $target_pf $added_area]
puts $channel [format "Near the first places: %.1f pF in %.0f um2 (%d tree drivers, %d port registers, %d burst RAMs), share %.2f of each stretch" \
  $near_pf $near_area [dict get $first_objects tree] [dict get $first_objects port] [dict get $first_objects ram] $near_share]
puts $channel [format "Spread: %.1f pF, share %.3f of each other stretch" [expr {$added_pf - $near_pf}] $spread_share]
close $channel

check_placement -verbose
check_supplies

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
