foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The rewired nets, the tied gates and the spare cluster, with wiring on M1 to M4 only
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  set block [ord::get_db_block]
  gui::highlight_net nvme_high_5 0
  foreach net {net8513 _002486_} {
    gui::highlight_net $net 1
  }
  foreach inst [$block getInsts] {
    if {[string match spare_5_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 2
    }
  }
  foreach name {_066508_ _066513_} {
    gui::highlight_inst $name 3
  }

  gui::zoom_to 4 42 28 56
  gui::add_label 22.4 45.9 "spare_5_invx1" center white 14
  gui::add_label 10.5 46.1 "_066508_ A" center white 14
  gui::add_label 12.1 52.3 "_066513_ A" center white 14
  save_image -area {4 42 28 56} -resolution 0.02 $::env(PICTURE_PNG)
}

gui::show draw_picture false
