upf_version 2.1

# supplies
create_supply_port VDD_SNAP -direction in
create_supply_port VSS -direction in
create_supply_net VDD_SNAP
create_supply_net VSS
connect_supply_net VDD_SNAP -ports VDD_SNAP
connect_supply_net VSS -ports VSS
create_supply_set ss_part -function {power VDD_SNAP} -function {ground VSS}

# domain
create_power_domain PART -include_scope -supply {primary ss_part}

add_power_state ss_part \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}
