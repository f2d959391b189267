{
  "top": "pdcr_top",
  "files": [
    "rtl/pdcr_sync.v",
    "rtl/pdcr_reset_sync.v",
    "rtl/pdcr_clock_gate.v",
    "rtl/pdcr_hist_ram.v",
    "rtl/pdcr_butterfly_fir.v",
    "rtl/pdcr_test_phase.v",
    "rtl/pdcr_window_sum.v",
    "rtl/pdcr_phase_fifo.v",
    "rtl/pdcr_derotator.v",
    "rtl/pdcr_slice_control.v",
    "rtl/pdcr_slice.v",
    "rtl/pdcr_dpc_angle.v",
    "rtl/pdcr_tap_error.v",
    "rtl/pdcr_tap_gradient.v",
    "rtl/pdcr_tap_accumulate.v",
    "rtl/pdcr_tap_engine.v",
    "rtl/pdcr_phase_unwrap.v",
    "rtl/pdcr_phase_combiner.v",
    "rtl/pdcr_cap_ram.v",
    "rtl/pdcr_stokes_vector.v",
    "rtl/pdcr_seed_multiply.v",
    "rtl/pdcr_power_iteration.v",
    "rtl/pdcr_cordic.v",
    "rtl/pdcr_stokes_seed.v",
    "rtl/pdcr_reset_handshake.v",
    "rtl/pdcr_regs_port.v",
    "rtl/pdcr_regs_link.v",
    "rtl/pdcr_control.v",
    "rtl/pdcr_regs.v",
    "rtl/pdcr_io.v",
    "rtl/pdcr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcr_tb",
    "files": [
      "tb/pdcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=valid_gaps",
      "+test=seed_jones_30",
      "+test=seed_zero_capture",
      "+test=quadrant_wraps",
      "+test=restart_window_change",
      "+test=window60_high_noise",
      "+test=minimum_every_quadrant",
      "+test=largest_step_code",
      "+test=registers",
      "+test=core_reset",
      "+test=port_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdcr_model.py",
  "macros": [
    "pdcr_slice",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_pdcr_top.tcl",
    "sdc": [
      "flow/constraints/pdcr_top.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Equalização Dinâmica via CMA e DPC-CMA com Adaptação de Ganho",
      "Técnicas para Redução de Singularidades em Receptores Ópticos DP-QPSK"
    ]
  }
}
