{
  "top": "l1i_top",
  "files": [
    "build/eco/rtl/l1i_pkg.sv",
    "build/eco/rtl/l1i_clock_gate.sv",
    "build/eco/rtl/l1i_sync.sv",
    "build/eco/rtl/l1i_reset_sync.sv",
    "build/eco/rtl/l1i_sram_data.sv",
    "build/eco/rtl/l1i_sram_mark.sv",
    "build/eco/rtl/l1i_decode_byte.sv",
    "build/eco/rtl/l1i_decode_window.sv",
    "build/eco/rtl/l1i_length_decoder.sv",
    "build/eco/rtl/l1i_slice_decode.sv",
    "build/eco/rtl/l1i_slice.sv",
    "build/eco/rtl/l1i_fill_stage.sv",
    "build/eco/rtl/l1i_pass_ctrl.sv",
    "build/eco/rtl/l1i_resolver.sv",
    "build/eco/rtl/l1i_carry_table.sv",
    "build/eco/rtl/l1i_repredecode_queue.sv",
    "build/eco/rtl/l1i_untracked.sv",
    "build/eco/rtl/l1i_store_inv.sv",
    "build/eco/rtl/l1i_predecode.sv",
    "build/eco/rtl/l1i_fetch.sv",
    "build/eco/rtl/l1i_regs.sv",
    "build/eco/rtl/l1i_core_ctrl.sv",
    "build/eco/rtl/l1i_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1i_tb",
    "files": [
      "build/eco/tb/models/fakeram_256x64.sv",
      "build/eco/tb/models/fakeram7_256x34.sv",
      "build/eco/tb/models/ICGx2_ASAP7_75t_R.sv",
      "build/eco/model/l1i_ref_pkg.sv",
      "build/eco/tb/l1i_gen_pkg.sv",
      "build/eco/tb/l1i_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fetch",
      "+test=decode",
      "+test=carry",
      "+test=regs",
      "+test=resets",
      "+test=crossing",
      "+test=queued_fetch",
      "+test=admission"
    ],
    "seconds": 30
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/l1i_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "l1i_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/l1i_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
