# Routing of the release 2.1 fix's nets on M2 to M4, with every other wire held where it is
#
# The router would otherwise move neighbours and the clock trunks, so this session holds each
# other net as special wiring with exactly its shapes, routes the fix's nets alone, and writes
# them out for eco/err_first/splice.py to put into the fix's DEF.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(FIX_DEF)

set block [ord::get_db_block]
set fix_nets [dict create]
set channel [open $::env(FIX_NETS)]
while {[gets $channel line] >= 0} {
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set fix_nets $line 1
  }
}
close $channel

# Held wiring
# Each shape of a held net becomes a special box of the same net: wires and patches with their
# exact rectangles, vias at their origins.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, $boxes shapes"

# The fix's nets
set missing {}
dict for {name -} $fix_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net getWire] ne "NULL"} {
    error "$name still has wires: the fix stage should have taken them off"
  }
}
if {[llength $missing] > 0} {
  error "nets of the fix not in the DEF: $missing"
}

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(FIX_DRC) -verbose 1

# Any net of the fix left open fails the stage here
set open_nets {}
dict for {name -} $fix_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  error "nets of the fix left unrouted: $open_nets"
}
write_def $::env(FIX_ROUTED_DEF)
