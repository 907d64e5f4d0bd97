source flow/sre_top/setup.tcl
read_lef $::platform(tech_lef)
foreach file [cell_lefs $::flow(vts)] { read_lef $file }
foreach file $::flow(macro_lefs) { read_lef $file }
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
