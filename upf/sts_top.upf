# ============================================================================
# sts_top.upf   Power intent of the always-on and switched domains
# ============================================================================

upf_version 2.1

set_design_top sts_top

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# VDD_SW is switched outside the block by the chip's load switch, so the
# block has three supply ports and no power switch of its own.
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW  -direction in
create_supply_port VSS     -direction in

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW  -ports VDD_SW
connect_supply_net VSS     -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_SW  -function {power VDD_SW}  -function {ground VSS}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW  -elements {u_sw} -supply {primary SS_SW}

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

add_power_state SS_AON \
  -state ON  {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}

add_power_state SS_SW \
  -state ON  {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_AON \
  -state RUN {-logic_expr {SS_AON == ON}}

add_power_state PD_SW \
  -state RUN      {-logic_expr {SS_SW == ON && PD_AON == RUN}} \
  -state SHUT_OFF {-logic_expr {SS_SW == OFF && PD_AON == RUN}}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# The clamps already stand in the RTL as the iso_clamp instances of sts_top
# (u_iso_tx, u_iso_rd, u_iso_status, u_iso_scan), one sg13g2_and2_1 per bit
# whose output is 0 while iso_n is low. The strategy describes those cells,
# and no further isolation is inserted.
set_isolation ISO_SW_OUT \
  -domain               PD_SW \
  -applies_to           outputs \
  -isolation_supply     SS_AON \
  -clamp_value          0 \
  -isolation_signal     iso_n \
  -isolation_sense      low \
  -location             parent

use_interface_cell ISO_SW_CLAMP \
  -strategy ISO_SW_OUT \
  -domain   PD_SW \
  -lib_cells {sg13g2_and2_1}
