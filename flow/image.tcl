# Picture of a placed or routed design, drawn from its DEF

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(FLOW_DEF)

# Cells, macros, pins and regions, without the supply straps, and signal wires where asked
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(FLOW_WIRES)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  # Spare groups in the first highlight colour and decap in the second
  if {[info exists ::env(FLOW_SPARES_IMAGE)]} {
    select -type Inst -name "spare_*" -highlight 0
    select -type Inst -name "decap_*" -highlight 1
  }
  save_image -width 1600 $::env(FLOW_IMAGE)
} false
