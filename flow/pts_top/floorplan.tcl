source $::env(PROJECT_FLOW_DIR)/scan_swap.tcl
