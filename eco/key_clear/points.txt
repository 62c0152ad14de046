# Inputs whose function the revision changes, as NAME/PIN of the netlist
u_cfg_regs.cfg_key[*]$_DFFE_PP0P_/D
u_cfg_regs.u_cg_config.u_cell/GATE
