# Spare cell groups of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group
# One group holds what a metal-only fix in this block is likely to need: gates for a valid or a
# ready, two inverters, a select, a counter bit and a register, and a buffer for a long wire. All
# are LVT. One tie cell holds every input low. The flop is a scan flop, so it joins a chain at the
# stitch and is balanced by the tree builder as one more leaf of clk.
set group_cells {
  inv0 INVx2_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set group_width [$tie_master getWidth]
foreach {kind master_name} $group_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  incr group_width [$master getWidth]
}

# Grid
# Groups stand on a square grid over the core, 72 rows apart (the specification derives the
# pitch). A grid point takes the nearest free stretch of row within half a pitch. Rows stop at the
# macros' halos already, and the ring channels' regions are kept clear because the channel
# registers and their hold buffers fill them.
set pitch [expr {72 * 0.27}]
set pitch_dbu [expr {round($pitch * $dbu)}]
set core [$block getCoreArea]

set keepouts {}
foreach region [$block getRegions] {
  if {[string match channel* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $keepouts] != 5} {
  error "expected the regions of 5 ring channels, found [llength $keepouts]"
}

# Placed objects by row: taps and macros at this stage
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend blocked [list $x0 $x1]
    }
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set index 0
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 blocked
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend blocked [list [$box xMin] [$box xMax]]
      lset rows $index 5 $blocked
    }
    incr index
  }
}

proc stretch_is_free {blocked left right} {
  foreach span $blocked {
    lassign $span x0 x1
    if {$left < $x1 && $right > $x0} {
      return 0
    }
  }
  return 1
}

# Free stretch for a group nearest a grid point, as {row x distance}, or empty
proc find_place {point_x point_y} {
  global rows group_width pitch_dbu
  set site_width [[[lindex [lindex $::rows 0] 0] getSite] getWidth]
  set best {}
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 blocked
    set dy [expr {abs(($y0 + $y1) / 2 - $point_y)}]
    if {$dy > $pitch_dbu / 2} {
      continue
    }
    set start [expr {$x0 + (($point_x - $group_width / 2 - $x0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $pitch_dbu / 2} {incr step} {
      foreach left [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$left < $x0 || $left + $group_width > $x1} {
          continue
        }
        if {[stretch_is_free $blocked $left [expr {$left + $group_width}]]} {
          set distance [expr {$dy + abs($left + $group_width / 2 - $point_x)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $entry $left $distance]
          }
          break
        }
      }
      if {$best ne "" && [lindex $best 2] <= $dy + $step * $site_width} {
        break
      }
    }
  }
  return $best
}

# Leaves of the scan enable tree, which the stitch regroups by place. The tree is held by
# dont-touch until then, so each leaf is freed for the moment of the connection.
set scan_en_leaves {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_0_[0-9]+$} [$net getName]]} {
    lappend scan_en_leaves $net
  }
}
if {[llength $scan_en_leaves] == 0} {
  error "no leaf of the scan enable tree found"
}
set clock_net [[$block findBTerm clk] getNet]

# Groups
set groups 0
set dropped 0
set spare_insts {}
for {set y [expr {[$core yMin] + $pitch_dbu / 2}]} {$y < [$core yMax]} {incr y $pitch_dbu} {
  for {set x [expr {[$core xMin] + $pitch_dbu / 2}]} {$x < [$core xMax]} {incr x $pitch_dbu} {
    set place [find_place $x $y]
    if {$place eq ""} {
      incr dropped
      continue
    }
    lassign $place entry left
    lassign $entry row x0 y0 x1 y1 blocked
    set name spare_$groups
    set low [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind master_name} $group_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE {
            set leaf [lindex $scan_en_leaves [expr {$groups % [llength $scan_en_leaves]}]]
            $leaf setDoNotTouch 0
            $iterm connect $leaf
            $leaf setDoNotTouch 1
          }
          SI { }
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
    set x_at $left
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x_at $y0
      $inst setPlacementStatus FIRM
      incr x_at [[$inst getMaster] getWidth]
      lappend spare_insts $inst
    }
    lappend blocked [list $left $x_at]
    set index [lsearch -exact -index 0 $rows $row]
    lset rows $index 5 $blocked
    incr groups
  }
}
global_connect
puts [format "Spare groups: %d on a %.2f um grid, %d grid points without room, %d cells" \
  $groups $pitch $dropped [llength $spare_insts]]

# Repair and the tree builder leave them as they are: the gates and ties by dont-touch, the flops
# by their fixed place, since a dont-touch flop stops the tree builder.
foreach inst $spare_insts {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_supplies

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
