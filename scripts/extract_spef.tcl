set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach file $::env(CHECKS_MACRO_LEFS) { read_lef $file }

# The flow's database is read through its DEF, because its schema is newer than this OpenROAD reads.
read_def $::env(CHECKS_DEF)

# A net that has the name of an instance (the top's clock tree names each buffer after its output net) is renamed,
# because a timer reading the SPEF takes the net's inner nodes for pins of that instance and drops them. The
# names go to a list, by which the netlist copy is renamed alike.
set block [ord::get_db_block]
set renamed [open $::env(CHECKS_RENAMED) w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL"} { error "extract_spef: $new exists already" }
  $net rename $new
  puts $renamed "$name $new"
}
close $renamed

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(CHECKS_SPEF)
