rtl/tl1_pkg.sv
rtl/tl1_ecc_pkg.sv
rtl/tl1_seq_pkg.sv
rtl/tl1_slice_pkg.sv
rtl/tl1_axil_port.sv
rtl/tl1_bank.sv
rtl/tl1_counter.sv
rtl/tl1_ecc_dec.sv
rtl/tl1_ecc_enc.sv
rtl/tl1_fill.sv
rtl/tl1_fill_bus.sv
rtl/tl1_icg.sv
rtl/tl1_lane_path.sv
rtl/tl1_oneshot.sv
rtl/tl1_pass_last.sv
rtl/tl1_pass_split.sv
rtl/tl1_regfile.sv
rtl/tl1_req_reg.sv
rtl/tl1_reset.sv
rtl/tl1_rsp_reg.sv
rtl/tl1_rst_sync.sv
rtl/tl1_seq.sv
rtl/tl1_seq_control.sv
rtl/tl1_seq_issue.sv
rtl/tl1_seq_queue.sv
rtl/tl1_seq_record.sv
rtl/tl1_slice.sv
rtl/tl1_sram_32x46.sv
rtl/tl1_sram_64x21.sv
rtl/tl1_sram_64x256.sv
rtl/tl1_tag_match.sv
rtl/tl1_tag_replace.sv
rtl/tl1_tag_store.sv
rtl/tl1_tag_write.sv
rtl/tl1_top.sv
rtl/tl1_xbar.sv
tb/macros/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeram7_64x21.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeregfile_32x46.sv
model/tl1_ref_pkg.sv
tb/tl1_tb_pkg.sv
tb/tl1_tb.sv
