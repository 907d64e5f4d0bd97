upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_SNAP -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SNAP
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SNAP -ports VDD_SNAP
connect_supply_net VSS -ports VSS
create_supply_set ss_top -function {power VDD} -function {ground VSS}
create_supply_set ss_snap -function {power VDD_SNAP} -function {ground VSS}

# domains
create_power_domain TOP -include_scope -supply {primary ss_top}
create_power_domain SNAP -elements {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} \
  -supply {primary ss_snap}

# partitions
load_upf upf/sre_part.upf -scope u_part0
load_upf upf/sre_part.upf -scope u_part1
load_upf upf/sre_part.upf -scope u_part2
load_upf upf/sre_part.upf -scope u_part3
load_upf upf/sre_part.upf -scope u_part4
load_upf upf/sre_part.upf -scope u_part5
load_upf upf/sre_part.upf -scope u_part6
load_upf upf/sre_part.upf -scope u_part7
foreach partition {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
  connect_supply_net VDD_SNAP -ports $partition/VDD_SNAP
  connect_supply_net VSS -ports $partition/VSS
}

# power states
# VDD_SNAP is switched by the board regulator on pwr_snap_en, so no switch is inside the die. Both rails run
# at the same voltage and no level shifters are needed.
add_power_state ss_top \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state ss_snap \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}
add_power_state TOP -state ON {-logic_expr {ss_top == ON}}
add_power_state SNAP \
  -state ON {-logic_expr {ss_snap == ON}} \
  -state OFF {-logic_expr {ss_snap == OFF}}

# clamps
# Every SNAP output is clamped to 0 in the top by the AND2 cells gen_clamp[i].u_and of u_iso0 to u_iso7, which
# the RTL instantiates, so implementation adds no isolation cells. Each u_iso holds five copies of the clamp
# enable, loaded from the sequencer's next clamp_open bit and low in every state but ON: open_q[g] for the lane
# outputs of lanes 4g to 4g+3 (with the scan outputs in group 0) and open_spine_q for the outputs toward the
# spine. The strategies below name those copies as the isolation signals.
set spine_outputs {sp_out_valid sp_out_data sp_out_word sp_out_last sp_in_credit sp_busy sp_done sp_ckpt_valid
  sp_err_crc sp_err_fmt sp_err_refused}
for {set partition 0} {$partition < 8} {incr partition} {
  for {set group 0} {$group < 4} {incr group} {
    set elements {}
    if {$group == 0} {
      lappend elements u_part$partition/scan_out
    }
    for {set lane [expr {4 * $group}]} {$lane < 4 * $group + 4} {incr lane} {
      for {set chain 0} {$chain < 8} {incr chain} {
        lappend elements u_part$partition/rb_wdata\[[expr {8 * $lane + $chain}]\]
      }
      lappend elements u_part$partition/rb_shift\[$lane\] u_part$partition/rb_load\[$lane\]
    }
    set_isolation snap_clamps_${partition}_lanes_$group -domain SNAP -elements $elements -applies_to outputs \
      -clamp_value 0 -isolation_supply ss_top -isolation_signal u_iso$partition/open_q\[$group\] \
      -isolation_sense low -location parent
  }
  set elements {}
  foreach port $spine_outputs {
    lappend elements u_part$partition/$port
  }
  set_isolation snap_clamps_${partition}_spine -domain SNAP -elements $elements -applies_to outputs \
    -clamp_value 0 -isolation_supply ss_top -isolation_signal u_iso$partition/open_spine_q \
    -isolation_sense low -location parent
}
