{
  "top": "mug",
  "files": [
    "rtl/mug_sine_table.sv",
    "rtl/mug_seed_table.sv",
    "rtl/mug_sync.sv",
    "rtl/mug_rst_sync.sv",
    "rtl/mug_clkgate.sv",
    "rtl/mug_sram_256x64.sv",
    "rtl/mug_sram_256x128.sv",
    "rtl/mug_multiplier.sv",
    "rtl/mug_ingest.sv",
    "rtl/mug_recon_rotator.sv",
    "rtl/mug_recon.sv",
    "rtl/mug_vec_port.sv",
    "rtl/mug_gram_scale.sv",
    "rtl/mug_gram_lane.sv",
    "rtl/mug_gram.sv",
    "rtl/mug_inv_booth_digits.sv",
    "rtl/mug_inv_multiply.sv",
    "rtl/mug_inv_recip.sv",
    "rtl/mug_inv_factor.sv",
    "rtl/mug_inv_dot.sv",
    "rtl/mug_inv_term.sv",
    "rtl/mug_inv_operand.sv",
    "rtl/mug_inv_select.sv",
    "rtl/mug_inv_ring.sv",
    "rtl/mug_inv_hold.sv",
    "rtl/mug_inv.sv",
    "rtl/mug_reduce.sv",
    "rtl/mug_ctrl.sv",
    "rtl/mug_regs.sv",
    "rtl/mug.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mug_tb",
    "files": [
      "tb/mug_tb_stream_check.sv",
      "tb/mug_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reports_a.hex",
      "tests/cases/vectors_a.hex",
      "tests/cases/groups_a.hex",
      "tests/cases/reports_b.hex",
      "tests/cases/vectors_b.hex",
      "tests/cases/groups_b.hex",
      "tests/cases/reports_x.hex",
      "tests/cases/vectors_x.hex",
      "tests/cases/groups_x.hex",
      "tests/cases/reports_ab.hex",
      "tests/cases/vectors_ab.hex",
      "tests/cases/groups_ab.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reports +seed=2",
      "+test=readout +seed=3",
      "+test=results +seed=4",
      "+test=reject +seed=5",
      "+test=extreme +seed=6",
      "+test=regs +seed=7",
      "+test=core_reset +seed=8",
      "+test=fab_reset +seed=9",
      "+test=update +seed=10",
      "+test=gates +seed=11",
      "+test=crossings +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mug_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
