# Scan flops and the scan enable tree of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer wrappers
# Flattening drops module names, so the wrappers' instance names are read from the RTL and matched
# as one level of the cells' hierarchical names.
proc wrapper_instances {files modules} {
  set names {}
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach module $modules {
      set pattern "\\m${module}\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)\\s*\[(\\\[\]"
      foreach {match name} [regexp -all -inline $pattern $text] {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

proc wrapper_of {inst_name wrappers} {
  set prefix {}
  foreach level [split $inst_name "./"] {
    lappend prefix $level
    if {[lsearch -exact $wrappers $level] >= 0} {
      return [join $prefix .]
    }
  }
  return {}
}

set rtl_files $::env(FLOW_RTL)
set sync_wrappers [wrapper_instances $rtl_files exp_sync]
set reset_wrappers [wrapper_instances $rtl_files exp_reset_sync]
if {[llength $sync_wrappers] == 0 || [llength $reset_wrappers] == 0} {
  error "no exp_sync or exp_reset_sync instance found in the RTL"
}
puts "Synchronizers in the RTL: [llength $sync_wrappers] exp_sync, [llength $reset_wrappers] exp_reset_sync"

# Flops by kind
set flops {}
set sync_flops [dict create]
set reset_sync_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFHQ|DFFASRHQN)x[0-9]_} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[wrapper_of $name $reset_wrappers] ne ""} {
    lappend reset_sync_flops $inst
    continue
  }
  set wrapper [wrapper_of $name $sync_wrappers]
  if {$wrapper ne ""} {
    dict lappend sync_flops $wrapper $inst
  }
  if {[regexp {^DFFASR} $master_name]} {
    puts "Note: asynchronous flop $name stays off the chains"
    continue
  }
  lappend flops $inst
}

# First stages
# A synchronizer flop is a first stage unless its D comes, through buffers and inverters at most,
# from another flop of the same wrapper.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set first_stages {}
dict for {wrapper members} $sync_flops {
  foreach inst $members {
    set source [data_source [$inst findITerm D]]
    if {$source eq "" || [lsearch -exact $members $source] < 0} {
      lappend first_stages $inst
    }
  }
}
puts "Off the chains: [llength $first_stages] first synchronizer stages, [llength $reset_sync_flops] reset synchronizer flops"

# Swap
# Each flop is rebuilt as the scan flop of the same drive and flavour, with its name, nets and
# group. SDFH has QN only, so a flop with Q gets an inverter behind it.
proc rebuild_as {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverted [odb::dbNet_create $block "${name}_qn"]
      [$scan_inst findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "${name}_q"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  return $scan_inst
}

set scan_flops {}
foreach inst $flops {
  if {[lsearch -exact $first_stages $inst] >= 0} {
    continue
  }
  regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt_tag
  lappend scan_flops [rebuild_as $inst [$db findMaster SDFH${drive}_ASAP7_75t_$vt_tag]]
}
global_connect
puts "Scan flops: [llength $scan_flops]"

# Scan enable tree
# Loads are taken in name order, so that each leaf serves one part of the design. The stitch
# regroups every level by place once the cells are placed. Leaves drive 16 loads, the levels
# above 12 buffers each, up to one root buffer behind the port.
set scan_en_net [$block findNet scan_en]
set named_loads {}
foreach iterm [$scan_en_net getITerms] {
  lappend named_loads [list [[$iterm getInst] getName] $iterm]
}
foreach inst $scan_flops {
  lappend named_loads [list [$inst getName] [$inst findITerm SE]]
}
set loads {}
foreach pair [lsort -dictionary -index 0 $named_loads] {
  lappend loads [lindex $pair 1]
}

set fanout 16
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set level 0
while {[llength $loads] > 1} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set index [llength $drivers]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
      $load disconnect
      $load connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
  set fanout 12
  set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
}
foreach load $loads {
  $load disconnect
  $load connect $scan_en_net
}
global_connect
puts "Scan enable tree: $level levels"

# Timing-driven placement takes out buffers that it did not make, so the tree is held until the
# stitch has regrouped it.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en*]

check_supplies

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
