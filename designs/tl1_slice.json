{
  "generated": "written by make designs (scripts/design_json.py) from the RTL and tb/bench.f",
  "top": "tl1_slice",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/tl1_ecc_pkg.sv",
    "rtl/tl1_slice_pkg.sv",
    "rtl/tl1_bank.sv",
    "rtl/tl1_ecc_dec.sv",
    "rtl/tl1_icg.sv",
    "rtl/tl1_lane_path.sv",
    "rtl/tl1_slice.sv",
    "rtl/tl1_sram_32x46.sv",
    "rtl/tl1_sram_64x21.sv",
    "rtl/tl1_sram_64x256.sv",
    "rtl/tl1_tag_match.sv",
    "rtl/tl1_tag_replace.sv",
    "rtl/tl1_tag_store.sv",
    "rtl/tl1_tag_write.sv"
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
      "rtl/tl1_seq_pkg.sv",
      "rtl/tl1_axil_port.sv",
      "rtl/tl1_counter.sv",
      "rtl/tl1_ecc_enc.sv",
      "rtl/tl1_fill.sv",
      "rtl/tl1_fill_bus.sv",
      "rtl/tl1_oneshot.sv",
      "rtl/tl1_pass_last.sv",
      "rtl/tl1_pass_split.sv",
      "rtl/tl1_regfile.sv",
      "rtl/tl1_req_reg.sv",
      "rtl/tl1_reset.sv",
      "rtl/tl1_rsp_reg.sv",
      "rtl/tl1_rst_sync.sv",
      "rtl/tl1_seq.sv",
      "rtl/tl1_seq_control.sv",
      "rtl/tl1_seq_issue.sv",
      "rtl/tl1_seq_queue.sv",
      "rtl/tl1_seq_record.sv",
      "rtl/tl1_top.sv",
      "rtl/tl1_xbar.sv",
      "tb/macros/ICGx1_ASAP7_75t_L.sv",
      "tb/macros/fakeram7_64x21.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_32x46.sv",
      "model/tl1_ref_pkg.sv",
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_tb.sv"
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
  "spec": "doc/specification.rst",
  "model": "model/tl1_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tl1_slice.func.sdc"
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
