`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/pts_tile.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pts_lane.sv" -match "*'less_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pts_lane.sv" -match "*'step_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pts_lane.sv" -match "*'square_*_next'*"
lint_off -rule UNUSEDPARAM -file "*rtl/pts_pkg.sv"
