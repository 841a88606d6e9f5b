# Picture of the release 2.1 fix's region: the spares it uses and its nets, drawn from the DEF

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc names {path} {
  set found {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend found [lindex $line 0]
    }
  }
  close $channel
  return $found
}
set spares [names $::env(FIX_SPARES)]
set nets [names $::env(FIX_NETS)]

# Region: the used spares and the pins of the fix's nets, less the tie and scan nets' far ends
set xs {}
set ys {}
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
  if {![string match eco21_* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
}
set margin [expr {5 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

# Cells and the fix's wires: used spares in the first highlight colour, the fix's nets in the second
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $spares {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  save_image -area $area -width 1600 $::env(FLOW_IMAGE)
} false
