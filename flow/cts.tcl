# Clock trees and timing repair of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would balance the macros on a tree of their own, late against their channel
# registers. Their clock pins come off the clock before the tree is built and are hung on the
# register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    lappend sram_clocks [list $inst [$net getName]]
    $pin disconnect
  }
}

# Trees
# Clock wires are estimated on M5, as set up for every stage.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L {*}$::env(FLOW_CTS_OPTIONS)
set_propagated_clock [all_clocks]

# Nets from a clock net up to its port, each with the kind of cell that drives it
proc clock_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      lappend chain [list $net port]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^(BUF|HB)} { set kind buffer; set input A }
      {^INV} { set kind inverter; set input A }
      {^ICG} { set kind gate; set input CLK }
      default { error "clock net [$net getName] is driven by $master" }
    }
    lappend chain [list $net $kind]
    set net [[$inst findITerm $input] getNet]
  }
  return $chain
}

# Registers that reach a pin through at most a few gates
proc source_registers {iterm {depth 4}} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[source_registers $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Hang each SRAM on the register tree
# The registers that drive an SRAM's inputs (its channel registers) mostly share one leaf net. The
# SRAM clock pin goes to the lowest net at least sram_levels cells above that leaf that is neither
# gated nor inverted, so the SRAM is clocked a little before the registers that write it, and the
# write hold of its typical-only view needs fewer buffers. An SRAM that is still less than 20 ps
# early goes one such net higher once the wires are estimated. Each SRAM gets a buffer of its own
# beside its clock pin, because the pin and the long wire to it slowed the tree's upper nets by
# 150 ps.
set sram_levels 1
set sram_buffer BUFx8_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set macro_halo [expr {double([[[lindex $sram_clocks 0 0] getHalo] xMax]) / $dbu}]
set sram_hangs {}
foreach entry $sram_clocks {
  lassign $entry sram root_name
  set leaves [dict create]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    foreach register [source_registers $iterm] {
      dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
  }
  if {[dict size $leaves] == 0} {
    error "no register drives [$sram getName]"
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set chain [clock_chain [$block findNet $leaf_name]]
  if {[[lindex $chain end 0] getName] ne $root_name} {
    error "the channel registers of [$sram getName] are not on its clock $root_name"
  }
  set candidates {}
  set inverted 0
  for {set level [expr {[llength $chain] - 1}]} {$level >= $sram_levels} {incr level -1} {
    lassign [lindex $chain $level] net kind
    if {$kind eq "gate"} {
      break
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set candidates [linsert $candidates 0 $net]
    }
  }
  if {[llength $candidates] == 0} {
    error "no ungated net above the channel registers of [$sram getName]"
  }
  set pin [$sram findITerm clk]
  $pin connect [lindex $candidates 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set macro_box [$sram getBBox]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {$x - 2 * $macro_halo}]
  } else {
    set x [expr {$x + 2 * $macro_halo}]
  }
  set name [string map {/ _ . _} [$sram getName]]
  insert_buffer -buffer_cell $sram_buffer -load_pins [list "[$sram getName]/clk"] -location [list $x $y] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  lappend sram_hangs [list $sram $root_name $buffer $candidates]
}

# Scan chains by clock leaf
# Placement stitched each chain by location, before there was a tree, and two thirds of the hold
# buffers then went into links between registers on different leaves. Each chain keeps its
# registers but now takes them leaf by leaf, the leaves in the order of their registers' mean
# place along the old chain and the registers of a leaf in their old order.
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [chain_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

# Input pin of the buffer that drives a scan output port, found through the buffers on
# the way. Only that last buffer is moved to a new chain end: a buffer before it can also
# drive functional loads (slew repair splits such nets), and moving it would move them too.
proc port_load {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {[lsearch -exact [lmap bterm [$output getBTerms] {$bterm getName}] $port] >= 0} {
        return $iterm
      }
      set deeper [port_load $output $port]
      if {$deeper ne ""} {
        return $deeper
      }
    }
  }
  return {}
}

proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set relinked 0
for {set chain 0} {$chain < 16} {incr chain} {
  set first_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set old_sources {}
  set net $first_net
  while {[set load [chain_load $net]] ne ""} {
    set inst [$load getInst]
    lappend order $inst
    lappend old_sources [$load getNet]
    set net [[$inst findITerm QN] getNet]
  }
  set out_pin [port_load $net "scan_out\[$chain\]"]
  if {[llength $order] == 0 || $out_pin eq ""} {
    error "scan chain $chain not found from its ports"
  }

  set positions [dict create]
  set index 0
  foreach inst $order {
    dict lappend positions [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {leaf members} $positions {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set new_order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lindex $entry 1] {
      lappend new_order [lindex $member 1]
    }
  }

  set source [lindex $old_sources 0]
  foreach inst $new_order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$inst findITerm QN] getNet]
  }
  set old_end [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $source
  remove_dead_buffers $old_end
  foreach net [lrange $old_sources 1 end] {
    remove_dead_buffers $net
  }
  for {set i 1} {$i < [llength $new_order]} {incr i} {
    if {[[[lindex $new_order $i] findITerm CLK] getNet] ne [[[lindex $new_order [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr relinked
    }
  }
  puts "Scan chain $chain: [llength $new_order] flops on [dict size $positions] leaves"
}
puts "Scan links between leaves: $relinked"

# Mean of the early and late clock arrival at a pin, at one corner
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers that an SRAM's inputs come from
proc sram_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend registers {*}[source_registers $iterm]
    }
  }
  return [lsort -unique $registers]
}

# Clock arrival at an SRAM and the mean at its registers, at one corner
proc sram_arrivals {sram clock corner} {
  set registers [sram_registers $sram]
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival "[$register getName]/CLK" $corner $clock]}]
  }
  return [list [clock_arrival "[$sram getName]/clk" $corner $clock] [expr {$total / [llength $registers]}]]
}

# Wires, then the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAMs that are clocked too little ahead
# Each such SRAM goes up its chain a net at a time until it is early enough at every corner. The
# burst RAMs' registers sit behind clock gates, so their first candidate is the gate's input net,
# and in run R5 one step up left them still 21 to 37 ps late.
set least_early 20.0
proc least_lead {sram root_name} {
  global corners
  set lead {}
  foreach corner $corners {
    lassign [sram_arrivals $sram $root_name $corner] sram_arrival register_arrival
    lappend lead [expr {$register_arrival - $sram_arrival}]
  }
  return [tcl::mathfunc::min {*}$lead]
}
foreach hang $sram_hangs {
  lassign $hang sram root_name buffer candidates
  set level 0
  while {[least_lead $sram $root_name] < $least_early && $level + 1 < [llength $candidates]} {
    incr level
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $candidates $level]
    estimate_parasitics -placement
  }
  puts [format "%s hangs %d nets above its first candidate, %.1f ps ahead at the worst corner" \
    [$sram getName] $level [least_lead $sram $root_name]]
}

set channel [open $::env(FLOW_REPORT) w]
puts $channel [format "%-36s %-28s %-6s %9s %9s %8s" sram "clock net" corner "sram ps" "regs ps" "early ps"]
foreach hang $sram_hangs {
  lassign $hang sram root_name buffer
  foreach corner $corners {
    lassign [sram_arrivals $sram $root_name $corner] sram_arrival register_arrival
    puts $channel [format "%-36s %-28s %-6s %9.1f %9.1f %8.1f" [$sram getName] \
      [[[$buffer findITerm A] getNet] getName] $corner $sram_arrival $register_arrival \
      [expr {$register_arrival - $sram_arrival}]]
  }
}
puts $channel ""
close $channel

# Timing repair at both corners
# Setup first, then hold with a margin for the difference between the estimates here and the
# extracted wires of sign-off, then setup again where hold repair took slack.
set setup_margin 10
set hold_margin 4
repair_design
repair_timing -setup -setup_margin $setup_margin
set buffers_before 0
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} {
    incr buffers_before
  }
}
# Hold repair may use the kit's delay cells, which the platform's bar on *xp* sizes leaves out.
# Most hold ends are the register-file inputs, short by 30 to 40 ps at FF against a zero minimum
# input delay, and one delay cell does there what took three or four buffers.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set buffers_after 0
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} {
    incr buffers_after
  }
}
set hold_buffers [expr {$buffers_after - $buffers_before}]
puts "Hold buffers: $hold_buffers"
repair_timing -setup -setup_margin $setup_margin

# Legal places for the new cells
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies

# Tree figures at each corner
set channel [open $::env(FLOW_REPORT) a]
puts $channel "Hold buffers added behind the tree: $hold_buffers"
puts $channel ""
close $channel
report_cts -out_file [file rootname $::env(FLOW_OUT)].cts.rpt
foreach corner $corners {
  report_clock_latency -corner $corner >> $::env(FLOW_REPORT)
  report_clock_skew -setup -corner $corner >> $::env(FLOW_REPORT)
  report_clock_skew -hold -corner $corner >> $::env(FLOW_REPORT)
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
