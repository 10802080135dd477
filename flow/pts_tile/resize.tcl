# scan_en is held by case analysis in func, so repair would leave its 3,000 scan enables and the clock
# gates on one net from the port: free it here so that repair_design builds its buffer tree
unset_case_analysis [get_ports scan_en]
