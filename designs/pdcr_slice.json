{
  "top": "pdcr_slice",
  "files": [
    "rtl/pdcr_clock_gate.v",
    "rtl/pdcr_hist_ram.v",
    "rtl/pdcr_butterfly_fir.v",
    "rtl/pdcr_test_phase.v",
    "rtl/pdcr_window_sum.v",
    "rtl/pdcr_phase_fifo.v",
    "rtl/pdcr_derotator.v",
    "rtl/pdcr_slice_control.v",
    "rtl/pdcr_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/pdcr_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_pdcr_slice.tcl",
    "sdc": [
      "flow/constraints/pdcr_slice.sdc"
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
