`verilator_config

// rounding shifts drop the fraction bits of the sums and products
lint_off -rule UNUSEDSIGNAL -file "*pdcr_butterfly_fir.v" -match "*'total_*"
lint_off -rule UNUSEDSIGNAL -file "*pdcr_test_phase.v" -match "*'product_*"
lint_off -rule UNUSEDSIGNAL -file "*pdcr_derotator.v" -match "*'product_*"

// the table function keeps the low byte of each rounded entry
lint_off -rule UNUSEDSIGNAL -file "*pdcr_slice.v" -match "*'entry'*"

// the scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*pdcr_slice.v" -match "*'scan_in'*"

// below ten test phases the top bits of each history word are unused
lint_off -rule UNUSEDSIGNAL -file "*pdcr_slice.v" -match "*'?_read'*"
