source $flow_root/flow/pse_top/budgets.tcl
