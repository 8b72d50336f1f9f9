{
  "top": "zircon_dpd",
  "files": [
    "rtl/zircon_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/obs_capture.sv",
    "rtl/compressor_brent_kung_adder.sv",
    "rtl/capture_accumulate.sv",
    "rtl/record_store.sv",
    "rtl/compressor_kogge_stone_adder.sv",
    "rtl/booth_compressor_mac.sv",
    "rtl/correlator_lane.sv",
    "rtl/jacobian_unit.sv",
    "rtl/update_unit.sv",
    "rtl/coef_port.sv",
    "rtl/axi_regs.sv",
    "rtl/sequencer.sv",
    "rtl/zircon_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "obs_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zircon_dpd_tb",
    "files": [
      "tb/zircon_dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_length +seed=4 +verilator+rand+reset+2",
      "+test=capture_errors +seed=5",
      "+test=windows +seed=3",
      "+test=error_stop",
      "+test=obs_reset_hold",
      "+test=obs_reset_settle_start",
      "+test=repeat_timing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zircon_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zircon_dpd/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_measure_cycles",
    "claimed": 8224
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compression-tree multiply-accumulate (reference document)"
    ]
  }
}
