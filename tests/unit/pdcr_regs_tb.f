rtl/pdcr_sync.v
rtl/pdcr_reset_sync.v
rtl/pdcr_clock_gate.v
rtl/pdcr_reset_handshake.v
rtl/pdcr_regs_port.v
rtl/pdcr_regs_link.v
rtl/pdcr_control.v
rtl/pdcr_regs.v
rtl/pdcr_io.v
tests/models/ICGx1_ASAP7_75t_L.v
tests/unit/pdcr_regs_tb.v
