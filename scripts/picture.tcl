# openroad -exit scripts/picture.tcl, with PICTURE_DEF, PICTURE_PNG and PICTURE_VTS in the environment
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt $::env(PICTURE_VTS) {
  read_lef $platform/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution 0.1 $::env(PICTURE_PNG)
