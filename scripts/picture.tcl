# openroad -exit scripts/picture.tcl, with PICTURE_DEF, PICTURE_PNG and PICTURE_VTS in the environment, and
# PICTURE_RESOLUTION (um a pixel, 0.2 if unset)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt $::env(PICTURE_VTS) {
  read_lef $platform/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
