# ============================================================================
# txs_top.upf
# Supplies, power domains and clamps of the top level
# ============================================================================

upf_version 2.1

# ============================================================================
# Supply ports and nets
# ============================================================================

create_supply_port VDD    -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# VSS is shared, so both sets differ only in their power net
create_supply_set SS_AON -function {power VDD}    -function {ground VSS}
create_supply_set SS_SW  -function {power VDD_SW} -function {ground VSS}

# ============================================================================
# Power domains
# ============================================================================

create_power_domain PD_TOP -include_scope                              -supply {primary SS_AON}
create_power_domain PD_SW  -elements {u_tile4 u_tile5 u_tile6 u_tile7} -supply {primary SS_SW}

# ============================================================================
# Supply states
# ============================================================================

# VDD_SW is switched by the board regulator, so the design has no power switch
add_port_state VDD    -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst    txs_supply_states -supplies {VDD VDD_SW VSS}
add_pst_state mode_200g -pst txs_supply_states -state {ON ON  GND}
add_pst_state mode_100g -pst txs_supply_states -state {ON OFF GND}

# ============================================================================
# Isolation
# ============================================================================

# The clamps already stand in the RTL as AND2 cells in the always-on parent,
# inside the wrappers named below. Each wrapper's pass input is the isolation
# control of its tile and clamps to 0 while low. The sample valid of tiles
# 4 to 7 is left open at the top, so it needs no clamp.
set_isolation iso_tile4 -domain PD_SW \
  -elements           {u_tile4/smp_data u_tile4/scan_out} \
  -applies_to         outputs \
  -location           parent \
  -isolation_supply   SS_AON \
  -clamp_value        0 \
  -isolation_signal   {clamp_pass[0]} \
  -isolation_sense    low \
  -instance           {{u_egress/g_tile[0]/u_clamp u_tile4/smp_data} {g_scan_clamp[0]/u_clamp u_tile4/scan_out}}

set_isolation iso_tile5 -domain PD_SW \
  -elements           {u_tile5/smp_data u_tile5/scan_out} \
  -applies_to         outputs \
  -location           parent \
  -isolation_supply   SS_AON \
  -clamp_value        0 \
  -isolation_signal   {clamp_pass[1]} \
  -isolation_sense    low \
  -instance           {{u_egress/g_tile[1]/u_clamp u_tile5/smp_data} {g_scan_clamp[1]/u_clamp u_tile5/scan_out}}

set_isolation iso_tile6 -domain PD_SW \
  -elements           {u_tile6/smp_data u_tile6/scan_out} \
  -applies_to         outputs \
  -location           parent \
  -isolation_supply   SS_AON \
  -clamp_value        0 \
  -isolation_signal   {clamp_pass[2]} \
  -isolation_sense    low \
  -instance           {{u_egress/g_tile[2]/u_clamp u_tile6/smp_data} {g_scan_clamp[2]/u_clamp u_tile6/scan_out}}

set_isolation iso_tile7 -domain PD_SW \
  -elements           {u_tile7/smp_data u_tile7/scan_out} \
  -applies_to         outputs \
  -location           parent \
  -isolation_supply   SS_AON \
  -clamp_value        0 \
  -isolation_signal   {clamp_pass[3]} \
  -isolation_sense    low \
  -instance           {{u_egress/g_tile[3]/u_clamp u_tile7/smp_data} {g_scan_clamp[3]/u_clamp u_tile7/scan_out}}

# Tiles 4 to 7 restart from reset after power-up, so their inputs need no clamp
set_isolation iso_tile_inputs -domain PD_SW \
  -applies_to         inputs \
  -no_isolation

# ============================================================================
# Level shifters
# ============================================================================

# Both rails run at the same voltage, so no level shifter is needed
set_level_shifter no_shift_sw -domain PD_SW \
  -applies_to         both \
  -no_shift
