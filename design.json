{
  "top": "orx_chip",
  "files": [
    "rtl/orx_pkg.sv",
    "rtl/orx_adder.sv",
    "rtl/orx_bank.sv",
    "rtl/orx_chest.sv",
    "rtl/orx_chip.sv",
    "rtl/orx_clock_gate.sv",
    "rtl/orx_clock_mux.sv",
    "rtl/orx_cordic.sv",
    "rtl/orx_core.sv",
    "rtl/orx_derotator.sv",
    "rtl/orx_farrow.sv",
    "rtl/orx_fft.sv",
    "rtl/orx_intake.sv",
    "rtl/orx_lane.sv",
    "rtl/orx_mbist.sv",
    "rtl/orx_mrc.sv",
    "rtl/orx_outport.sv",
    "rtl/orx_pilot_rom.sv",
    "rtl/orx_reciprocal.sv",
    "rtl/orx_reset_sync.sv",
    "rtl/orx_ring.sv",
    "rtl/orx_sample_fifo.sv",
    "rtl/orx_search.sv",
    "rtl/orx_seq.sv",
    "rtl/orx_sincos.sv",
    "rtl/orx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "smp_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orx_tb",
    "files": [
      "tb/orx_tb_pkg.sv",
      "tb/orx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=search",
      "+test=channel",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +smp_ns=40.3 +ring_ns=100.7",
      "+test=offset +seed=3 +from=0 +to=5",
      "+test=offset +seed=4 +from=6 +to=11 +smp_ns=40.1 +ring_ns=99.3",
      "+test=ring +seed=5",
      "+test=update +seed=6 +trials=4",
      "+test=bist +seed=7",
      "+test=abort +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
