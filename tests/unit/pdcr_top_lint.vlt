`verilator_config

// register fields end at bit 17, so the upper write data bits are not stored
lint_off -rule UNUSEDSIGNAL -file "*pdcr_top.v" -match "*'reg_wdata'*"

// the top's own scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*pdcr_top.v" -match "*'scan_in'*"

// only slice 1 feeds the tap engine, and the capture level has no reader
lint_off -rule UNUSEDSIGNAL -file "*pdcr_top.v" -match "*'slice_eq_*"
lint_off -rule UNUSEDSIGNAL -file "*pdcr_top.v" -match "*'stokes_capturing'*"
