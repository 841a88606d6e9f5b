# Placement and scan stitching of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Compaction density
# Cells of the compaction region are padded so that, at the placement density of 65%, they fill
# their region at about 35%. At 60% the wires were 2% longer and global route overflowed more.
set place_density 0.65
set compact_density 0.35
set compact_names {}
set compact_sites 0
foreach group [$block getGroups] {
  if {[$group getName] eq "compact_group"} {
    foreach inst [$group getInsts] {
      lappend compact_names [$inst getName]
      incr compact_sites [expr {[[$inst getMaster] getWidth] / [[[$inst getMaster] getSite] getWidth]}]
    }
  }
}
if {[llength $compact_names] == 0} {
  error "the compaction region has no cells"
}
set average_sites [expr {double($compact_sites) / [llength $compact_names]}]
set padding [expr {round($average_sites * ($place_density / $compact_density - 1) / 2)}]
set_placement_padding -instances [get_cells $compact_names] -left $padding -right $padding
puts [format "Compaction cells: %d, %.1f sites on average, padded by %d on each side" \
  [llength $compact_names] $average_sites $padding]

# Port buffers
# Every port that switches meets a buffer, an inverter or a register, never logic directly, so that
# its pin sees one known cell. Ports that synthesis left on logic get a buffer here, held through
# placement and repair, which would otherwise take out buffers that they did not make.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
      -buffer_name ${name}_port -net_name ${name}_port]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name ${name}_port -net_name ${name}_port]
  }
  lappend port_buffers $buffer
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "Port buffers: [llength $port_buffers]"

# Global placement
# The scan enable tree is held through it, and freed for the stitch and for repair.
global_placement -timing_driven -density $place_density
unset_dont_touch [get_cells scan_en_buffer_*]
unset_dont_touch [get_nets scan_en*]

# Scan flops by clock
proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain through a set of flops, up and down columns from west to east, so that it starts and
# ends on the south side, or the north side when its ports are there. The number of columns is
# even and balances the runs along the columns against the steps across them.
proc serpentine {flops start_north} {
  set placed {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set width [expr {max(1, [lindex $placed end 0] - [lindex $placed 0 0])}]
  set heights [lsort -integer [lmap entry $placed {lindex $entry 1}]]
  set height [expr {max(1, [lindex $heights end] - [lindex $heights 0])}]
  set columns [expr {2 * max(1, round(sqrt([llength $placed] * $width / (2.0 * $height)) / 2))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $placed] / $columns}]
    set last [expr {($column + 1) * [llength $placed] / $columns - 1}]
    set upward [expr {($column % 2 == 0) != $start_north}]
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [lrange $placed $first $last]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Scan chains
# Chains 0 to 14 share the clk flops in strips of equal count from west to east, chain 15 takes
# the hclk flops.
set clk_flops {}
foreach inst [scan_flops_of clk] {
  lappend clk_flops [list [lindex [center_of $inst] 0] $inst]
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / 15}]
  set last [expr {($chain + 1) * [llength $clk_flops] / 15 - 1}]
  set strip {}
  foreach entry [lrange $clk_flops $first $last] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [serpentine $strip 0]
}
lappend chains [serpentine [scan_flops_of hclk] 1]

set chained 0
foreach chain $chains {
  incr chained [llength $chain]
}
set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr all_scan_flops
  }
}
if {$chained != $all_scan_flops} {
  error "chains hold $chained of $all_scan_flops scan flops"
}

# Stitch
# SDFH has QN only, so each flop shifts the inverse of the one before it. The chain output takes
# over the buffer that held the port low, or gets one in place of a bare tie cell.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc drop_if_unused {tie} {
  set net [[$tie getFirstOutput] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc drive_port {port_name net chain} {
  set block [ord::get_db_block]
  set out_net [port_net $port_name]
  if {[llength [$out_net getBTerms]] > 1} {
    set bterm [$block findBTerm $port_name]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $out_net
  }
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF} $master_name]} {
      set input [$inst findITerm A]
      set tie [[[$input getNet] getFirstOutput] getInst]
      if {![regexp {^TIE} [[$tie getMaster] getName]]} {
        error "$port_name is driven by [$inst getName], which holds no constant"
      }
      $input disconnect
      drop_if_unused $tie
      set buffer $inst
    } elseif {[regexp {^TIE} $master_name]} {
      $driver disconnect
      drop_if_unused $inst
    } else {
      error "$port_name is driven by [$inst getName], not by a constant"
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $net
  return $buffer
}

set chain 0
foreach order $chains {
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set buffer [drive_port "scan_out\[$chain\]" $net $chain]
  if {![$buffer isPlaced]} {
    lassign [center_of [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "Scan chain $chain: [llength $order] flops"
  incr chain
}

# Scan enable tree by place
# Each level gets its loads anew in the order of a serpentine over the die, so that every buffer
# serves neighbours, and moves to the middle of its loads.
proc buffer_nets {level} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^scan_en_${level}_(\[0-9\]+)\$" [$net getName] -> index]} {
      lappend found [list $index $net]
    }
  }
  set nets {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend nets [lindex $entry 1]
  }
  return $nets
}

proc regroup {nets loads} {
  set pins_of [dict create]
  foreach load $loads {
    dict lappend pins_of [$load getInst] $load
    $load disconnect
  }
  set ordered {}
  foreach inst [serpentine [dict keys $pins_of] 0] {
    lappend ordered {*}[dict get $pins_of $inst]
  }
  set index 0
  foreach net $nets {
    set x 0
    set y 0
    set count 0
    set first [expr {$index * [llength $ordered] / [llength $nets]}]
    set last [expr {($index + 1) * [llength $ordered] / [llength $nets] - 1}]
    foreach load [lrange $ordered $first $last] {
      $load connect $net
      lassign [center_of [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
    set buffer [[$net getFirstOutput] getInst]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}

set level 0
set nets [buffer_nets $level]
if {[llength $nets] == 0} {
  error "the scan enable tree was not found"
}
while {[llength $nets] > 0} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  regroup $nets $loads
  incr level
  set nets [buffer_nets $level]
}
global_connect

# Repair and legalize
# Buffers that repair puts into the compaction stage join its region.
estimate_parasitics -placement
repair_design
foreach group [$block getGroups] {
  if {[$group getName] eq "compact_group"} {
    foreach inst [$block getInsts] {
      if {[regexp {^u_compact[./]} [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
}
detailed_placement
check_placement -verbose
check_macros
check_supplies

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
# Netlist of the placed design, with scan, for the equivalence proof
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(FLOW_OUT)].v
