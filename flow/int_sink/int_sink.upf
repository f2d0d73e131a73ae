upf_version 2.1

# The top stays on VDD. The four partitions sit on VDD_SW, which the power controller switches at
# its regulator, so the design holds no power switch. VSS is shared and joined in metal.

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_PIPE -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_PIPE0 -elements {u_pipe0} -supply {primary SS_PIPE}
create_power_domain PD_PIPE1 -elements {u_pipe1} -supply {primary SS_PIPE}
create_power_domain PD_PIPE2 -elements {u_pipe2} -supply {primary SS_PIPE}
create_power_domain PD_PIPE3 -elements {u_pipe3} -supply {primary SS_PIPE}

# Isolation. Every output of a pipe passes an AND gate of the parent (cell_clamp in pipe_clamp),
# on the always-on supply, before any top logic or port reads it. A gate passes while its pass
# net is high, which the power sequencer's clamps_open or test_mode drives, and holds 0 while it
# is low. The gates stand in the RTL, so the strategies describe them and ask for no new cells.
# Inputs of the pipes need none: they come from the powered top.
set_isolation ISO_PIPE0 -domain PD_PIPE0 -applies_to outputs -location parent \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {g_clamp[0]/u_pipe_clamp/pass} -isolation_sense low
set_isolation ISO_PIPE1 -domain PD_PIPE1 -applies_to outputs -location parent \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {g_clamp[1]/u_pipe_clamp/pass} -isolation_sense low
set_isolation ISO_PIPE2 -domain PD_PIPE2 -applies_to outputs -location parent \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {g_clamp[2]/u_pipe_clamp/pass} -isolation_sense low
set_isolation ISO_PIPE3 -domain PD_PIPE3 -applies_to outputs -location parent \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {g_clamp[3]/u_pipe_clamp/pass} -isolation_sense low

# power states
add_power_state SS_TOP \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_PIPE \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_TOP \
    -state ALL_ON {-logic_expr {SS_TOP == ON && SS_PIPE == ON}} \
    -state PIPES_OFF {-logic_expr {SS_TOP == ON && SS_PIPE == OFF}}
