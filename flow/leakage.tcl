# Leakage of a final layout by Vt flavour, at the one corner that FLOW_CORNERS names

set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNERS)
array set corner_tag {typical TT slow SS}
if {![info exists corner_tag($corner)]} {
  error "leakage is reported at one corner a session, typical or slow, not $corner"
}
set tag $corner_tag($corner)

# Libraries
# The same files as setup.tcl reads for SS and FF, at the corner's own tag. The macros have
# typical views only, so their leakage is the same at both corners.
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
set macro_libraries [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]
set missing {}
foreach path [concat $cell_libraries $macro_libraries] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  error "libraries of the $corner corner are missing:\n[join $missing \n]"
}

define_corners $corner
foreach path [concat $cell_libraries $macro_libraries] {
  read_liberty -corner $corner $path
}
read_db $::env(FLOW_IN)

# Liberty leakage of each cell
# A kit cell gives one leakage_power group without a when condition, which is the mean over its
# input states, and a macro gives cell_leakage_power. Both are taken as the cell's figure.
# report_power is listed beside it but reads low: it weights each state by the product of its
# pins' probabilities as if the output were independent of the inputs, so an inverter's two
# states get a quarter each and the cell half its leakage. Flops come out right.
proc liberty_leakage {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set scale ""
  set cell ""
  set in_group 0
  set figures [dict create]
  set conditions [dict create]
  while {[gets $channel line] >= 0} {
    if {!$in_group && [string first leakage $line] < 0 && [string first cell $line] < 0 &&
        [string first nom_ $line] < 0} {
      continue
    }
    if {[regexp {^\s*leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?\s*;} $line -> unit]} {
      set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]
    } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> name value]} {
      dict set conditions $name $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      continue
    } elseif {[regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
      set in_group 1
      set value ""
      set conditional 0
      set supply ""
    } elseif {$in_group} {
      regexp {^\s*value\s*:\s*([-0-9.eE+]+)\s*;} $line -> value
      regexp {^\s*related_pg_pin\s*:\s*"?(\w+)} $line -> supply
      if {[regexp {^\s*when\s*:} $line]} {
        set conditional 1
      }
      if {[string first "\}" $line] >= 0} {
        set in_group 0
        if {!$conditional && $supply eq "VDD"} {
          if {$scale eq "" || ![string is double -strict $value]} {
            error "$path: the leakage of $cell can't be read"
          }
          dict set figures $cell [expr {$value * $scale}]
        }
      }
    } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
      if {$scale eq "" || $cell eq ""} {
        error "$path: cell_leakage_power outside a cell or before the unit"
      }
      if {![dict exists $figures $cell]} {
        dict set figures $cell [expr {$value * $scale}]
      }
    }
  }
  close $channel
  if {[dict size $figures] == 0} {
    error "$path: no leakage figure read"
  }
  return [list $figures $conditions]
}

set leakage [dict create]
foreach path [concat $cell_libraries $macro_libraries] {
  lassign [liberty_leakage $path] figures conditions
  set leakage [dict merge $leakage $figures]
  if {$path eq [lindex $cell_libraries 0]} {
    set voltage [dict get $conditions voltage]
    set temperature [dict get $conditions temperature]
  }
}

# Cell classes
# Fill and decap are both spacers to the database, so decap is told apart by name. Flavour is the
# suffix of the kit's cell names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      set class macro
    } elseif {$type eq "CORE_WELLTAP"} {
      set class tap
    } elseif {$type eq "CORE_SPACER"} {
      set class [expr {[string match DECAP* $name] ? "decap" : "fill"}]
    } elseif {[string match CORE* $type]} {
      set class standard
    } else {
      set class [string tolower $type]
    }
    set master_class($name) $class
    set master_area($name) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Instances
set groups {LVT RVT SLVT other macro tap fill decap}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
  set liberty($group) 0.0
  set instances($group) {}
  set masters($group) {}
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set group $master_class($master)
  if {$group eq "standard"} {
    set group other
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
      set group [dict get {L LVT R RVT SL SLVT} $suffix]
    }
  }
  if {$group ni $groups} {
    error "[get_full_name $cell] is a $master of class $group"
  }
  incr count($group)
  set area($group) [expr {$area($group) + $master_area($master)}]
  dict set masters($group) $master 1
  if {[dict exists $leakage $master]} {
    set liberty($group) [expr {$liberty($group) + [dict get $leakage $master]}]
    lappend instances($group) $cell
  } elseif {$group ni {tap fill decap}} {
    error "$master has no leakage figure in the $corner libraries"
  }
}

# Leakage column of report_power
# Every line of its output is either a heading, a rule or a row that is read, so that a change of
# format stops the report.
proc report_power_rows {args} {
  utl::redirectStringBegin
  report_power {*}$args -digits 6
  set rows {}
  foreach line [split [utl::redirectStringEnd] \n] {
    if {![regexp {^\s*$|^-+$|^Group\s|^\s+(Internal|Power)\s|^(\s+[0-9.]+%)+$} $line]} {
      lappend rows $line
    }
  }
  return $rows
}

set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set power_groups {Sequential Combinational Clock Macro Pad Total}
foreach line [report_power_rows -corner $corner] {
  if {![regexp "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+($number)%\$" $line \
         -> name internal switching leakage_power total share] || $name ni $power_groups} {
    error "report_power line can't be read: $line"
  }
  set group_leakage($name) $leakage_power
}
foreach name $power_groups {
  if {![info exists group_leakage($name)]} {
    error "report_power has no $name row"
  }
}

# The same column, instance by instance, for the split by flavour
foreach group $groups {
  set tool($group) 0.0
  if {[llength $instances($group)] == 0} {
    continue
  }
  set rows 0
  foreach line [report_power_rows -instances $instances($group) -corner $corner] {
    if {![regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+\\S+\$" $line \
           -> internal switching leakage_power total]} {
      error "report_power line can't be read: $line"
    }
    set tool($group) [expr {$tool($group) + $leakage_power}]
    incr rows
  }
  if {$rows != [llength $instances($group)]} {
    error "report_power gave $rows instance rows for the [llength $instances($group)] $group instances"
  }
}

# The instances must add up to the groups' rows, or some lines went unread.
set standard_groups {LVT RVT SLVT other}
set tool_standard 0.0
foreach group $standard_groups {
  set tool_standard [expr {$tool_standard + $tool($group)}]
}
set table_standard [expr {$group_leakage(Sequential) + $group_leakage(Combinational) + $group_leakage(Clock)}]
foreach {label by_instance by_table} [list "standard cells" $tool_standard $table_standard \
                                          macros $tool(macro) $group_leakage(Macro)] {
  if {abs($by_instance - $by_table) > 1e-3 * $by_table + 1e-12} {
    error "report_power's $label add up to $by_instance W instance by instance, $by_table W in its table"
  }
}

# Report
set standard_count 0
set standard_area 0.0
set standard_liberty 0.0
foreach group $standard_groups {
  incr standard_count $count($group)
  set standard_area [expr {$standard_area + $area($group)}]
  set standard_liberty [expr {$standard_liberty + $liberty($group)}]
}
if {$standard_count == 0} {
  error "no standard cell in $::env(FLOW_IN)"
}
proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set report [open $::env(FLOW_REPORT) w]
puts $report "Leakage at $tag ($voltage V, $temperature C) of [file normalize $::env(FLOW_IN)]"
puts $report ""
puts $report [format "%-14s %7s %7s %11s %7s %12s %7s %15s %10s" \
  flavour cells share "area um2" share "Liberty uW" share "report_power uW" "of Liberty"]
foreach group [concat $standard_groups total] {
  if {$group eq "total"} {
    lassign [list $standard_count $standard_area $standard_liberty $tool_standard] cells cell_area figure tool_figure
  } else {
    lassign [list $count($group) $area($group) $liberty($group) $tool($group)] cells cell_area figure tool_figure
  }
  puts $report [format "%-14s %7d %6.2f%% %11.1f %6.2f%% %12.3f %6.2f%% %15.3f %9.1f%%" $group \
    $cells [share $cells $standard_count] $cell_area [share $cell_area $standard_area] \
    [expr {$figure * 1e6}] [share $figure $standard_liberty] [expr {$tool_figure * 1e6}] [share $tool_figure $figure]]
}
puts $report [format "%-14s %7d %7s %11.1f %7s %12.3f %7s %15.3f %9.1f%%" macros $count(macro) "" \
  $area(macro) "" [expr {$liberty(macro) * 1e6}] "" [expr {$tool(macro) * 1e6}] [share $tool(macro) $liberty(macro)]]
set all_liberty [expr {$standard_liberty + $liberty(macro)}]
set all_tool [expr {$tool_standard + $tool(macro)}]
puts $report [format "%-14s %7d %7s %11.1f %7s %12.3f %7s %15.3f %9.1f%%" "cells + macros" \
  [expr {$standard_count + $count(macro)}] "" [expr {$standard_area + $area(macro)}] "" \
  [expr {$all_liberty * 1e6}] "" [expr {$all_tool * 1e6}] [share $all_tool $all_liberty]]
puts $report ""
puts $report [format "SLVT share of standard cells: %.2f%% of cells, %.2f%% of area, %.2f%% of Liberty leakage" \
  [share $count(SLVT) $standard_count] [share $area(SLVT) $standard_area] [share $liberty(SLVT) $standard_liberty]]
puts $report ""

puts $report "Left out of the counts above"
foreach group {tap fill decap} {
  set with_figure [llength $instances($group)]
  set note [expr {$with_figure == 0 ? "no Liberty cell, no leakage counted" : "$with_figure with a Liberty cell"}]
  puts $report [format "%-14s %7d %19.1f  %s (%s)" $group $count($group) $area($group) $note \
    [join [lsort [dict keys $masters($group)]] " "]]
}
puts $report ""

puts $report "report_power's own table, read without constraints, so the clock tree counts as combinational"
puts $report [format "leakage column (uW): sequential %.3f, combinational %.3f, clock %.3f, macro %.3f, pad %.3f, total %.3f" \
  {*}[lmap name $power_groups {expr {$group_leakage($name) * 1e6}}]]
puts $report ""

# Reference cells
puts $report "Liberty leakage of single cells at $tag (nW)"
puts $report [format "%-10s %9s %9s %9s %9s %9s" cell LVT RVT SLVT RVT/LVT SLVT/LVT]
foreach cell {INVx2 NAND2x1 DFFHQNx1 SDFHx1} {
  set values {}
  foreach suffix {L R SL} {
    set name ${cell}_ASAP7_75t_$suffix
    if {![dict exists $leakage $name]} {
      error "$name has no leakage figure in the $corner libraries"
    }
    lappend values [expr {[dict get $leakage $name] * 1e9}]
  }
  lassign $values lvt rvt slvt
  puts $report [format "%-10s %9.3f %9.3f %9.3f %9.3f %9.2f" $cell $lvt $rvt $slvt \
    [expr {$rvt / $lvt}] [expr {$slvt / $lvt}]]
}
close $report
