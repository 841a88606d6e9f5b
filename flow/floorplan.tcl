# Outline, macros, keep-outs and pins of alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9)) * $step}]
}

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt_tag]} {
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt_tag]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# Growth to the routed design
# Scan is counted flop by flop. The tree, repair and hold cells then added 11% in run R5 and 9%
# in run R7, whose hold repair used delay cells, so the core is sized for 9%: a smaller growth
# gives a smaller core and a higher utilization, never a lower one.
set scan_buffer_area [expr {ceil($flop_count / 24.0) * [master_area [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]]}]
set routed_growth 1.09
set final_cell_area [expr {($cell_area + $scan_area + $scan_buffer_area) * $routed_growth}]

# Outline
# The die is 3:2 with the long edges north and south, and the core sits one margin inside it. The
# core height is rounded down to a pair of rows and the die width down to a site, so the routed
# design lands at the target utilization or just above it.
set utilization 0.56
set core_margin 1.08
set tap_distance 25
set tap_area [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]]
set tap_estimate 0.0

# The row of ten ring banks sets the least core width: five pairs around their channels. A
# channel is 18.36 um wide, so that its rows keep 14 um between the halos, with taps at both ends
# and room for the slot registers and the hold buffers of two banks.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set macro_halo 2.16
set channel_width 18.36
set pair_width [expr {2 * $bank_width + $channel_width}]
set least_core_width [expr {5 * $pair_width + 2 * $macro_halo}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_needed [expr {($final_cell_area + $tap_estimate + $macro_area) / $utilization}]
  set core_height [expr {(-$core_margin + sqrt($core_margin * $core_margin + 6.0 * $core_needed)) / 3.0}]
  set core_height [snap_down $core_height [expr {2 * $row_height}]]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [snap_down [expr {1.5 * $die_height}] $site_width]
  set core_width [expr {$die_width - 2 * $core_margin}]
  if {$core_width < $least_core_width} {
    set die_height [snap [expr {($least_core_width + 2 * $core_margin) / 1.5}] [expr {2 * $row_height}]]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set die_width [snap [expr {1.5 * $die_height}] $site_width]
    set core_width [expr {$die_width - 2 * $core_margin}]
  }
  # Rows under the macros are cut away, so taps stand only on the free part of each row
  set rows [expr {round($core_height / $row_height)}]
  set free_share [expr {1.0 - $macro_area / ($core_width * $core_height)}]
  set tap_estimate [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area * $free_share}]
}
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2 now, %.0f um2 with scan, tree and repair, macros %.0f um2, utilization target %.0f%%" \
  $die_width $die_height $core_width $core_height $cell_area $final_cell_area $macro_area [expr {100 * $utilization}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set ring_banks [macros_of fakeram_256x128]
set burst_rams [macros_of fakeram7_64x256]
if {[llength $ring_banks] != 10 || [llength $burst_rams] != 2} {
  error "expected 10 ring banks and 2 burst RAMs, found [llength $ring_banks] and [llength $burst_rams]"
}
set param_banks [lsearch -all -inline -regexp $ring_banks {param_bank[0-7]([./]|$)}]
set pos_banks [lsearch -all -inline -regexp $ring_banks {pos_bank[01]([./]|$)}]
if {[llength $param_banks] != 8 || [llength $pos_banks] != 2} {
  error "ring banks not named param_bank0..7 and pos_bank0..1: $ring_banks"
}

# Ring banks
# Banks j and j+4 share a slot bus, so they stand as a mirrored pair around one pin channel.
# Pairs from west to east: P0|P4, P1|P5, Q0|Q1, P2|P6, P3|P7, under the read-port strip. The
# banks stand upside down (R180 and MX), so that their read data pins, at the foot of the pin
# edge, face the read-port strip and the write data pins come near the channel's mouth. Upright,
# both buses crossed in the lower channel and the band under the row overflowed at global route.
set read_strip_height 10.8
set pairs [list \
  [list [lindex $param_banks 0] [lindex $param_banks 4]] \
  [list [lindex $param_banks 1] [lindex $param_banks 5]] \
  [list [lindex $pos_banks 0] [lindex $pos_banks 1]] \
  [list [lindex $param_banks 2] [lindex $param_banks 6]] \
  [list [lindex $param_banks 3] [lindex $param_banks 7]]]
set spare_width [expr {$core_width - 5 * $pair_width}]
if {$spare_width < 0} {
  error "core too narrow for the ring banks: $core_width um"
}

# Spare width goes between the pairs only where it makes rows of some use, else to both ends.
# Pairs without rows between them still stand 0.54 um apart, because the M4 obstructions of
# abutting banks come closer than the spacing rule allows.
set least_gap [expr {14.0 + 2 * $macro_halo}]
if {$spare_width / 6.0 >= $least_gap} {
  set pair_gap [expr {$spare_width / 6.0}]
  set end_gap $pair_gap
} else {
  set pair_gap 0.54
  set end_gap [expr {($spare_width - 4 * $pair_gap) / 2.0}]
}
set bank_y [expr {$core_top - $read_strip_height - $bank_height}]
set x [expr {$core_left + $end_gap}]
set channels {}
foreach pair $pairs {
  lassign $pair west_bank east_bank
  set x [snap $x $site_width]
  place_macro -macro_name $west_bank -location [list $x $bank_y] -orientation R180
  set east_x [expr {$x + $bank_width + $channel_width}]
  place_macro -macro_name $east_bank -location [list $east_x $bank_y] -orientation MX
  lappend channels [list [expr {$x + $bank_width}] $east_x]
  set x [expr {$x + $pair_width + $pair_gap}]
}

# Burst RAMs
# South-east corner, pins facing a shared channel, with a band below them and a margin to the east
# so that the AXI port registers reach both the south edge and the east edge.
set burst_master [[ord::get_db] findMaster fakeram7_64x256]
set burst_width [expr {double([$burst_master getWidth]) / $dbu}]
set burst_south_band 10.8
set burst_east_margin 19.44
set burst_y [expr {$core_bottom + $burst_south_band}]
set east_burst_x [expr {floor(($core_right - $burst_east_margin - $burst_width) / $site_width) * $site_width}]
set west_burst_x [expr {$east_burst_x - $channel_width - $burst_width}]
place_macro -macro_name [lindex $burst_rams 0] -location [list $west_burst_x $burst_y] -orientation MY
place_macro -macro_name [lindex $burst_rams 1] -location [list $east_burst_x $burst_y] -orientation R0

# Keep-outs
# Rows stop one halo short of every macro. Pieces too short to hold two taps and a cell are dropped.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach name [concat $ring_banks $burst_rams] {
  [$block findInst $name] setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Channel registers
# The slot registers (E6) of each bank pair stand in the pair's channel, so that the wires into
# the banks are short and alike. The slot buses from the compaction stage have a cycle to get
# there. Parameter slot j feeds pair j, or j+1 east of the position pair. Names of flattened
# levels keep their brackets escaped, so the backslashes are dropped before matching.
set channel_registers [list \
  {^u_ring[./]g_chan\[0\][./]} \
  {^u_ring[./]g_chan\[1\][./]} \
  {^u_ring[./]g_pos\[[01]\][./]} \
  {^u_ring[./]g_chan\[2\][./]} \
  {^u_ring[./]g_chan\[3\][./]}]
foreach channel $channels pattern $channel_registers {
  set index [llength [$block getRegions]]
  set region [odb::dbRegion_create $block "channel$index"]
  lassign $channel west east
  odb::dbBox_create $region \
    [expr {round(($west + $macro_halo) * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round(($east - $macro_halo) * $dbu)}] [expr {round(($bank_y + $bank_height) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "channel${index}_group"]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no channel register matches $pattern"
  }
  puts "Channel $index: $count registers and gates"
}

# Compaction region
# The crossbar of the compaction stage is where congestion gathers, so its cells are held in a
# box under the banks and west of the burst RAMs, sized for them at 35% density once scan, tree
# and repair have grown them. Placement pads them to keep that density.
set compact_density 0.35
set compact_area 0.0
set compact_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_compact[./]} [$inst getName]]} {
    lappend compact_insts $inst
    set master [$inst getMaster]
    set compact_area [expr {$compact_area + [master_area $master]}]
    if {[regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt_tag]} {
      set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt_tag]
      set compact_area [expr {$compact_area + [master_area $scan_master] - [master_area $master]}]
    }
  }
}
if {[llength $compact_insts] == 0} {
  error "no instance of u_compact found"
}
set compact_area [expr {$compact_area * 1.15}]
set compact_top [expr {$bank_y - 2 * $macro_halo}]
set compact_height 40.0
set compact_width [expr {$compact_area / $compact_density / $compact_height}]
set compact_right [expr {$west_burst_x - 2 * $macro_halo}]
set compact_region [odb::dbRegion_create $block compact_region]
odb::dbBox_create $compact_region \
  [expr {round(($compact_right - $compact_width) * $dbu)}] \
  [expr {round(($compact_top - $compact_height) * $dbu)}] \
  [expr {round($compact_right * $dbu)}] \
  [expr {round($compact_top * $dbu)}]
$compact_region setRegionType INCLUSIVE
set compact_group [odb::dbGroup_create $compact_region compact_group]
foreach inst $compact_insts {
  $compact_group addInst $inst
}
puts [format "Compaction region: %d cells, %.0f um2 when grown, in %.1f x %.1f um" \
  [llength $compact_insts] $compact_area $compact_width $compact_height]

# Pins
# Each interface is spread evenly over its stretch of edge, buses in bit order. A port outside
# every interface stops the run.
set placed_ports {}

proc spread_pins {pattern edge from to} {
  global die_width die_height placed_ports
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  set names [lsort -dictionary $names]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      left   { set layer M4; set location [list 0 $position] }
      right  { set layer M4; set location [list $die_width $position] }
      bottom { set layer M5; set location [list $position 0] }
      top    { set layer M5; set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $name
    set position [expr {$position + $step}]
  }
}

# Clock and resets of the core at the west centre
set west_center [expr {$die_height / 2}]
spread_pins {^(clk|rst_n|por_n)$} left [expr {$west_center - 1.0}] [expr {$west_center + 1.0}]

# Register-file input on the west edge, beside the input stage in the south half
spread_pins {^rf_} left 2.0 [expr {$west_center - 2.0}]

# North edge: AHB-Lite with the fabric clock and its scan chain, done, credits, then the ring
# read port over the banks
spread_pins {^(ahb_|hclk$|hresetn$|scan_(in|out)\[15\]$)} top 2.0 [expr {0.22 * $die_width}]
spread_pins {^done_} top [expr {0.22 * $die_width}] [expr {0.30 * $die_width}]
spread_pins {^cred_} top [expr {0.30 * $die_width}] [expr {0.35 * $die_width}]
spread_pins {^ring_} top [expr {0.35 * $die_width}] [expr {$die_width - 2.0}]

# Color link on the east edge beside the bank row. The 342 AXI pins of the ECO revision take the
# edge below it at the same pitch, so the color link starts no lower than 0.48 of the height.
spread_pins {^col_} right [expr {0.48 * $die_height}] [expr {0.83 * $die_height}]

# AXI4 on the south edge, east half
spread_pins {^axi_} bottom [expr {0.5 * $die_width}] [expr {$die_width - 2.0}]

# Scan chains 0 to 14 run in strips from west to east, and their ports sit in the west half of
# the south edge, in chain order. The enable stands next to the middle of the edge, as near
# to every flop as the south edge allows.
spread_pins {^scan_(in|out)\[([0-9]|1[0-4])\]$} bottom 2.0 [expr {0.47 * $die_width}]
spread_pins {^scan_en$} bottom [expr {0.48 * $die_width}] [expr {0.49 * $die_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports of no interface: $unplaced"
}
write_pin_placement [file join [file dirname $::env(FLOW_OUT)] pin_placement.tcl]

check_macros

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
