{
  "top": "pnm_echo",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/booth_mul.sv",
    "rtl/recip.sv",
    "rtl/snap_wbuf.sv",
    "rtl/capture.sv",
    "rtl/bank_xbar.sv",
    "rtl/bfly_lane.sv",
    "rtl/peak_search.sv",
    "rtl/fft_ctrl.sv",
    "rtl/cordic.sv",
    "rtl/nr_divider.sv",
    "rtl/extract.sv",
    "rtl/cdc_fifo.sv",
    "rtl/host_if.sv",
    "rtl/pkt_port_in.sv",
    "rtl/pkt_port_out.sv",
    "rtl/pnm_echo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnm_echo_tb",
    "files": [
      "tb/port_checks.sv",
      "tb/pnm_echo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=case +case=phases",
      "+test=case +case=threshold +then=leak",
      "+test=case +case=backtoback",
      "+test=reload +case=reload",
      "+test=case +case=errors",
      "+test=case +case=shortfirst +then=reciprocal",
      "+test=core_reset +case=phases",
      "+test=host_reset +case=phases",
      "+test=both_reset +case=phases",
      "+test=packets +case=lostreply",
      "+test=case +case=workload +stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pnm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "echo_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
