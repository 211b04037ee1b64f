{
  "top": "gse",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_bank_sram.sv",
    "rtl/gse_table_sram.sv",
    "rtl/gse_bank_port.sv",
    "rtl/gse_spread.sv",
    "rtl/gse_gather_product.sv",
    "rtl/gse_gather.sv",
    "rtl/gse_conv_walk.sv",
    "rtl/gse_conv_product.sv",
    "rtl/gse_conv.sv",
    "rtl/gse_halo_region.sv",
    "rtl/gse_halo_tx.sv",
    "rtl/gse_halo_rx.sv",
    "rtl/gse_halo.sv",
    "rtl/gse_ctrl.sv",
    "rtl/gse_ahb.sv",
    "rtl/gse_bcast_pipe.sv",
    "rtl/gse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gse_tb",
    "files": [
      "tb/gse_tb_ahb_master.sv",
      "tb/gse_tb_particle_source.sv",
      "tb/gse_tb_force_checker.sv",
      "tb/gse_tb_halo_network.sv",
      "tb/gse_tb_broadcast.sv",
      "tb/gse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=holdready",
      "+test=empty",
      "+test=saturation",
      "+test=halo_errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=edges",
      "+test=registers",
      "+test=boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/gse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
