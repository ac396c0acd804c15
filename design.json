{
  "top": "prach_fe",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/seq_buffer.v",
    "rtl/delay_ram.v",
    "rtl/sample_in.v",
    "rtl/nco_rom.v",
    "rtl/twiddle_rom.v",
    "rtl/nco_mixer.v",
    "rtl/cic_decim.v",
    "rtl/fir_array.v",
    "rtl/seq_capture.v",
    "rtl/xform_engine.v",
    "rtl/bin_out.v",
    "rtl/cfg_ring.v",
    "rtl/cfg_sync.v",
    "rtl/fe_booth_digits.v",
    "rtl/fe_booth_rows.v",
    "rtl/fe_csa_level.v",
    "rtl/fe_csa_tree.v",
    "rtl/fe_fifo.v",
    "rtl/xform_address.v",
    "rtl/xform_butterfly.v",
    "rtl/xform_fifo.v",
    "rtl/xform_job_queue.v",
    "rtl/xform_rotate.v",
    "rtl/xform_scale.v",
    "rtl/prach_fe.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_fe_tb",
    "files": [
      "tb/prach_fe_tb.sv"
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
      "+test=long_repeat",
      "+test=consecutive",
      "+test=format2",
      "+test=format3_short",
      "+test=full_scale",
      "+test=long_then_short",
      "+test=commit_in_readout",
      "+test=stalls +seed=1",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=short_formats"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
