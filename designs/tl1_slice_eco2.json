{
  "generated": "written by scripts/eco_design_json.py from designs/tl1_slice.json, with the sources of build/eco/eco2/tree",
  "top": "tl1_slice",
  "files": [
    "build/eco/eco2/tree/rtl/tl1_pkg.sv",
    "build/eco/eco2/tree/rtl/tl1_ecc_pkg.sv",
    "build/eco/eco2/tree/rtl/tl1_slice_pkg.sv",
    "build/eco/eco2/tree/rtl/tl1_bank.sv",
    "build/eco/eco2/tree/rtl/tl1_ecc_dec.sv",
    "build/eco/eco2/tree/rtl/tl1_icg.sv",
    "build/eco/eco2/tree/rtl/tl1_lane_path.sv",
    "build/eco/eco2/tree/rtl/tl1_slice.sv",
    "build/eco/eco2/tree/rtl/tl1_sram_32x46.sv",
    "build/eco/eco2/tree/rtl/tl1_sram_64x21.sv",
    "build/eco/eco2/tree/rtl/tl1_sram_64x256.sv",
    "build/eco/eco2/tree/rtl/tl1_tag_match.sv",
    "build/eco/eco2/tree/rtl/tl1_tag_replace.sv",
    "build/eco/eco2/tree/rtl/tl1_tag_store.sv",
    "build/eco/eco2/tree/rtl/tl1_tag_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tl1_tb",
    "files": [
      "build/eco/eco2/tree/rtl/tl1_seq_pkg.sv",
      "build/eco/eco2/tree/rtl/tl1_axil_port.sv",
      "build/eco/eco2/tree/rtl/tl1_counter.sv",
      "build/eco/eco2/tree/rtl/tl1_ecc_enc.sv",
      "build/eco/eco2/tree/rtl/tl1_fill.sv",
      "build/eco/eco2/tree/rtl/tl1_fill_bus.sv",
      "build/eco/eco2/tree/rtl/tl1_oneshot.sv",
      "build/eco/eco2/tree/rtl/tl1_pass_last.sv",
      "build/eco/eco2/tree/rtl/tl1_pass_split.sv",
      "build/eco/eco2/tree/rtl/tl1_regfile.sv",
      "build/eco/eco2/tree/rtl/tl1_req_reg.sv",
      "build/eco/eco2/tree/rtl/tl1_reset.sv",
      "build/eco/eco2/tree/rtl/tl1_rsp_reg.sv",
      "build/eco/eco2/tree/rtl/tl1_rst_sync.sv",
      "build/eco/eco2/tree/rtl/tl1_seq.sv",
      "build/eco/eco2/tree/rtl/tl1_seq_control.sv",
      "build/eco/eco2/tree/rtl/tl1_seq_issue.sv",
      "build/eco/eco2/tree/rtl/tl1_seq_queue.sv",
      "build/eco/eco2/tree/rtl/tl1_seq_record.sv",
      "build/eco/eco2/tree/rtl/tl1_top.sv",
      "build/eco/eco2/tree/rtl/tl1_xbar.sv",
      "build/eco/eco2/tree/tb/macros/ICGx1_ASAP7_75t_L.sv",
      "build/eco/eco2/tree/tb/macros/fakeram7_64x21.sv",
      "build/eco/eco2/tree/tb/macros/fakeram7_64x256.sv",
      "build/eco/eco2/tree/tb/macros/fakeregfile_32x46.sv",
      "build/eco/eco2/tree/model/tl1_ref_pkg.sv",
      "build/eco/eco2/tree/tb/tl1_tb_pkg.sv",
      "build/eco/eco2/tree/tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ecc",
      "+test=recheck",
      "+test=race",
      "+test=livelock",
      "+test=counterexamples",
      "+test=registers",
      "+test=resets",
      "+test=reset_transfer"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "build/eco/eco2/tree/doc/specification.rst",
  "model": "build/eco/eco2/tree/model/tl1_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "build/eco/eco2/tree/constraints/tl1_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
