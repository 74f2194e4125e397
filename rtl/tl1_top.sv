// Glasgow-TL1 top level, with four slices, the sequencer and the logic between them.
// The top holds the request register, the fill unit at the east end, the
// return crossbar and response register in the south band, and the register
// file on reg_clk, which a clock gate makes from clk.
module tl1_top
  import tl1_pkg::*;
(
  input  logic                   clk,
  input  logic                   reg_clk_en,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // quad request
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [3:0]             req_lane_valid,
  input  logic [159:0]           req_addr,

  // quad response
  output logic                   rsp_valid,
  output logic [3:0]             rsp_lane_valid,
  output logic [1023:0]          rsp_data,
  output logic [3:0]             rsp_err,

  // fill port, AXI4 read master
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [44:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  // register port, AXI4-Lite slave on reg_clk
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq
);

  // clocks and resets
  logic                                   reg_clk;
  logic                                   clk_sync_n;
  logic                                   clk_run;
  logic                                   reg_run;
  logic                                   reg_run_clk;
  logic                                   regfile_run;
  logic                                   fill_port_en;
  logic                                   rsp_port_en;
  logic                                   req_port_en;
  logic                                   reg_port_en;
  logic                                   reg_response_en;
  logic                                   fill_take_en;
  logic                                   req_take_en;
  logic                                   reg_take_en;
  logic                                   reg_response_take_en;

  // request register and issue control
  logic                                   rq_valid;
  logic [159:0]                           rq_addr;
  logic [3:0]                             rq_lane_valid;
  logic [3:0]                             rq_pending;
  logic                                   issue_stop;
  logic                                   issue_flush;

  // lookup and invalidation buses
  logic [7:0]                             lk_valid;
  logic [7:0]                             lk_set;
  logic [63:0]                            lk_tag;
  logic [3:0]                             lk_lane_valid;
  logic [3:0]                             lk_lane_port;
  logic [7:0]                             lk_lane_bank;
  logic [SLICES-1:0]                      inv_valid;
  logic [SET_BITS-1:0]                    inv_set;

  // slice results
  logic [SLICES-1:0][1:0]                 slice_hit;
  logic [SLICES-1:0][1:0]                 slice_miss;
  logic [SLICES-1:0][5:0]                 slice_victim;
  logic [SLICES-1:0][1:0]                 slice_rc_fault;
  logic [SLICES-1:0][1:0]                 slice_rc_race;
  logic [SLICES-1:0][LANES*WORD_BITS-1:0] slice_lane_data;
  logic [SLICES-1:0][LANES-1:0]           slice_lane_err;
  logic [SLICES-1:0][LANES-1:0]           slice_lane_dbl;
  logic [SLICES-1:0][2*LANES-1:0]         slice_lane_corr;

  // fill request and write buses
  logic                                   fill_req_valid;
  logic [LINE_BITS-1:0]                   fill_req_line;
  logic [WAY_BITS-1:0]                    fill_req_way;
  logic                                   fill_done;
  logic                                   unit_fill_done;
  logic [SLICES-1:0]                      unit_dw_valid;
  logic [1:0]                             unit_dw_bank;
  logic [SET_BITS-1:0]                    unit_dw_set;
  logic [WAY_BITS-1:0]                    unit_dw_way;
  logic [WORD_BITS-1:0]                   unit_dw_data;
  logic [CHECK_BITS-1:0]                  unit_dw_check;
  logic [SLICES-1:0]                      unit_tw_valid;
  logic [SET_BITS-1:0]                    unit_tw_set;
  logic [WAY_BITS-1:0]                    unit_tw_way;
  logic [TAG_BITS-1:0]                    unit_tw_tag;
  logic                                   unit_tw_flip;
  logic                                   unit_tw_flip_copy;
  logic [5:0]                             unit_tw_flip_bit;
  logic [SLICES-1:0]                      dw_valid;
  logic [1:0]                             dw_bank;
  logic [SET_BITS-1:0]                    dw_set;
  logic [WAY_BITS-1:0]                    dw_way;
  logic [WORD_BITS-1:0]                   dw_data;
  logic [CHECK_BITS-1:0]                  dw_check;
  logic [SLICES-1:0]                      tw_valid;
  logic [SET_BITS-1:0]                    tw_set;
  logic [WAY_BITS-1:0]                    tw_way;
  logic [TAG_BITS-1:0]                    tw_tag;
  logic                                   tw_flip;
  logic                                   tw_flip_copy;
  logic [5:0]                             tw_flip_bit;

  // commit, crossbar and response
  logic [LANES-1:0]                       commit_lane_en;
  logic                                   commit_valid;
  logic [LANES-1:0]                       commit_lane_valid;
  logic [LANES*WORD_BITS-1:0]             xbar_data;
  logic [LANES-1:0]                       xbar_err;
  logic [LANES-1:0]                       xbar_dbl;
  logic [2*LANES-1:0]                     xbar_corr;
  logic [2*LANES-1:0]                     written_corr;
  logic [LANES-1:0]                       written_dbl;
  logic [LANES-1:0]                       written_poison;

  // events, status and injections
  logic                                   event_fault;
  logic                                   event_race;
  logic                                   event_replay;
  logic                                   stopped;
  logic                                   fill_busy;
  logic                                   event_fill;
  logic                                   event_fill_error;
  logic                                   data_armed;
  logic [20:0]                            data_fields;
  logic                                   tag_armed;
  logic [6:0]                             tag_fields;
  logic                                   inject_take;

  // The register clock gate passes the clk pulses that reg_clk_en selects,
  // and every pulse in scan shift.
  tl1_icg u_reg_clk_gate (
    .clk     (clk),
    .en      (reg_clk_en),
    .test_en (scan_en),
    .gclk    (reg_clk)
  );

  tl1_reset u_reset (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .clk_sync_n  (clk_sync_n),
    .clk_run     (clk_run),
    .reg_run     (reg_run),
    .reg_run_clk (reg_run_clk),
    .regfile_run (regfile_run),
    .fill_port_en (fill_port_en),
    .rsp_port_en (rsp_port_en),
    .req_port_en (req_port_en),
    .reg_port_en (reg_port_en),
    .reg_response_en (reg_response_en),
    .fill_take_en (fill_take_en),
    .req_take_en (req_take_en),
    .reg_take_en (reg_take_en),
    .reg_response_take_en (reg_response_take_en)
  );

  // north band
  tl1_req_reg u_req_reg (
    .clk            (clk),
    .run            (clk_run),
    .port_en        (req_port_en),
    .take_en        (req_take_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_lane_valid (req_lane_valid),
    .req_addr       (req_addr),
    .rq_valid       (rq_valid),
    .rq_addr        (rq_addr),
    .rq_lane_valid  (rq_lane_valid),
    .rq_pending     (rq_pending),
    .issue_stop     (issue_stop),
    .issue_flush    (issue_flush)
  );

  // partitions
  tl1_seq u_seq (
    .clk               (clk),
    .rst_n             (clk_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[25:24]),
    .scan_out          (scan_out[25:24]),
    .rq_valid          (rq_valid),
    .rq_addr           (rq_addr),
    .rq_lane_valid     (rq_lane_valid),
    .rq_pending        (rq_pending),
    .issue_stop        (issue_stop),
    .issue_flush       (issue_flush),
    .lk_valid          (lk_valid),
    .lk_set            (lk_set),
    .lk_tag            (lk_tag),
    .lk_lane_valid     (lk_lane_valid),
    .lk_lane_port      (lk_lane_port),
    .lk_lane_bank      (lk_lane_bank),
    .inv_valid         (inv_valid),
    .inv_set           (inv_set),
    .sl_hit            (slice_hit),
    .sl_miss           (slice_miss),
    .sl_victim         (slice_victim),
    .sl_rc_fault       (slice_rc_fault),
    .sl_rc_race        (slice_rc_race),
    .fill_req_valid    (fill_req_valid),
    .fill_req_line     (fill_req_line),
    .fill_req_way      (fill_req_way),
    .fill_done         (fill_done),
    .commit_lane_en    (commit_lane_en),
    .commit_valid      (commit_valid),
    .commit_lane_valid (commit_lane_valid),
    .event_fault       (event_fault),
    .event_race        (event_race),
    .event_replay      (event_replay),
    .stopped           (stopped)
  );

  tl1_slice u_slice0 (
    .clk           (clk),
    .rst_n         (clk_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0]),
    .lk_valid      (lk_valid[1:0]),
    .lk_set        (lk_set),
    .lk_tag        (lk_tag),
    .lk_lane_valid (lk_lane_valid),
    .lk_lane_port  (lk_lane_port),
    .lk_lane_bank  (lk_lane_bank),
    .inv_valid     (inv_valid[0]),
    .inv_set       (inv_set),
    .dw_valid      (dw_valid[0]),
    .dw_bank       (dw_bank),
    .dw_set        (dw_set),
    .dw_way        (dw_way),
    .dw_data       (dw_data),
    .dw_check      (dw_check),
    .tw_valid      (tw_valid[0]),
    .tw_set        (tw_set),
    .tw_way        (tw_way),
    .tw_tag        (tw_tag),
    .tw_flip       (tw_flip),
    .tw_flip_copy  (tw_flip_copy),
    .tw_flip_bit   (tw_flip_bit),
    .lk_hit        (slice_hit[0]),
    .lk_miss       (slice_miss[0]),
    .lk_victim     (slice_victim[0]),
    .rc_fault      (slice_rc_fault[0]),
    .rc_race       (slice_rc_race[0]),
    .lane_valid    (),
    .lane_data     (slice_lane_data[0]),
    .lane_err      (slice_lane_err[0]),
    .lane_dbl      (slice_lane_dbl[0]),
    .lane_corr     (slice_lane_corr[0])
  );

  tl1_slice u_slice1 (
    .clk           (clk),
    .rst_n         (clk_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6]),
    .lk_valid      (lk_valid[3:2]),
    .lk_set        (lk_set),
    .lk_tag        (lk_tag),
    .lk_lane_valid (lk_lane_valid),
    .lk_lane_port  (lk_lane_port),
    .lk_lane_bank  (lk_lane_bank),
    .inv_valid     (inv_valid[1]),
    .inv_set       (inv_set),
    .dw_valid      (dw_valid[1]),
    .dw_bank       (dw_bank),
    .dw_set        (dw_set),
    .dw_way        (dw_way),
    .dw_data       (dw_data),
    .dw_check      (dw_check),
    .tw_valid      (tw_valid[1]),
    .tw_set        (tw_set),
    .tw_way        (tw_way),
    .tw_tag        (tw_tag),
    .tw_flip       (tw_flip),
    .tw_flip_copy  (tw_flip_copy),
    .tw_flip_bit   (tw_flip_bit),
    .lk_hit        (slice_hit[1]),
    .lk_miss       (slice_miss[1]),
    .lk_victim     (slice_victim[1]),
    .rc_fault      (slice_rc_fault[1]),
    .rc_race       (slice_rc_race[1]),
    .lane_valid    (),
    .lane_data     (slice_lane_data[1]),
    .lane_err      (slice_lane_err[1]),
    .lane_dbl      (slice_lane_dbl[1]),
    .lane_corr     (slice_lane_corr[1])
  );

  tl1_slice u_slice2 (
    .clk           (clk),
    .rst_n         (clk_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12]),
    .lk_valid      (lk_valid[5:4]),
    .lk_set        (lk_set),
    .lk_tag        (lk_tag),
    .lk_lane_valid (lk_lane_valid),
    .lk_lane_port  (lk_lane_port),
    .lk_lane_bank  (lk_lane_bank),
    .inv_valid     (inv_valid[2]),
    .inv_set       (inv_set),
    .dw_valid      (dw_valid[2]),
    .dw_bank       (dw_bank),
    .dw_set        (dw_set),
    .dw_way        (dw_way),
    .dw_data       (dw_data),
    .dw_check      (dw_check),
    .tw_valid      (tw_valid[2]),
    .tw_set        (tw_set),
    .tw_way        (tw_way),
    .tw_tag        (tw_tag),
    .tw_flip       (tw_flip),
    .tw_flip_copy  (tw_flip_copy),
    .tw_flip_bit   (tw_flip_bit),
    .lk_hit        (slice_hit[2]),
    .lk_miss       (slice_miss[2]),
    .lk_victim     (slice_victim[2]),
    .rc_fault      (slice_rc_fault[2]),
    .rc_race       (slice_rc_race[2]),
    .lane_valid    (),
    .lane_data     (slice_lane_data[2]),
    .lane_err      (slice_lane_err[2]),
    .lane_dbl      (slice_lane_dbl[2]),
    .lane_corr     (slice_lane_corr[2])
  );

  tl1_slice u_slice3 (
    .clk           (clk),
    .rst_n         (clk_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18]),
    .lk_valid      (lk_valid[7:6]),
    .lk_set        (lk_set),
    .lk_tag        (lk_tag),
    .lk_lane_valid (lk_lane_valid),
    .lk_lane_port  (lk_lane_port),
    .lk_lane_bank  (lk_lane_bank),
    .inv_valid     (inv_valid[3]),
    .inv_set       (inv_set),
    .dw_valid      (dw_valid[3]),
    .dw_bank       (dw_bank),
    .dw_set        (dw_set),
    .dw_way        (dw_way),
    .dw_data       (dw_data),
    .dw_check      (dw_check),
    .tw_valid      (tw_valid[3]),
    .tw_set        (tw_set),
    .tw_way        (tw_way),
    .tw_tag        (tw_tag),
    .tw_flip       (tw_flip),
    .tw_flip_copy  (tw_flip_copy),
    .tw_flip_bit   (tw_flip_bit),
    .lk_hit        (slice_hit[3]),
    .lk_miss       (slice_miss[3]),
    .lk_victim     (slice_victim[3]),
    .rc_fault      (slice_rc_fault[3]),
    .rc_race       (slice_rc_race[3]),
    .lane_valid    (),
    .lane_data     (slice_lane_data[3]),
    .lane_err      (slice_lane_err[3]),
    .lane_dbl      (slice_lane_dbl[3]),
    .lane_corr     (slice_lane_corr[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[27:26] = 2'b00;

  // east end
  tl1_fill u_fill (
    .clk              (clk),
    .run              (clk_run),
    .port_en          (fill_port_en),
    .take_en          (fill_take_en),
    .fill_req_valid   (fill_req_valid),
    .fill_req_line    (fill_req_line),
    .fill_req_way     (fill_req_way),
    .fill_done        (unit_fill_done),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .data_armed       (data_armed),
    .data_fields      (data_fields),
    .tag_armed        (tag_armed),
    .tag_fields       (tag_fields),
    .inject_take      (inject_take),
    .dw_valid         (unit_dw_valid),
    .dw_bank          (unit_dw_bank),
    .dw_set           (unit_dw_set),
    .dw_way           (unit_dw_way),
    .dw_data          (unit_dw_data),
    .dw_check         (unit_dw_check),
    .tw_valid         (unit_tw_valid),
    .tw_set           (unit_tw_set),
    .tw_way           (unit_tw_way),
    .tw_tag           (unit_tw_tag),
    .tw_flip          (unit_tw_flip),
    .tw_flip_copy     (unit_tw_flip_copy),
    .tw_flip_bit      (unit_tw_flip_bit),
    .busy             (fill_busy),
    .event_fill       (event_fill),
    .event_fill_error (event_fill_error)
  );

  // The fill buses cross the die from the east end to slice 0, so they are
  // retimed once on the way. fill_done is retimed with them.
  tl1_fill_bus u_fill_bus (
    .clk             (clk),
    .run             (clk_run),
    .fill_done_in    (unit_fill_done),
    .dw_valid_in     (unit_dw_valid),
    .dw_bank_in      (unit_dw_bank),
    .dw_set_in       (unit_dw_set),
    .dw_way_in       (unit_dw_way),
    .dw_data_in      (unit_dw_data),
    .dw_check_in     (unit_dw_check),
    .tw_valid_in     (unit_tw_valid),
    .tw_set_in       (unit_tw_set),
    .tw_way_in       (unit_tw_way),
    .tw_tag_in       (unit_tw_tag),
    .tw_flip_in      (unit_tw_flip),
    .tw_flip_copy_in (unit_tw_flip_copy),
    .tw_flip_bit_in  (unit_tw_flip_bit),
    .fill_done       (fill_done),
    .dw_valid        (dw_valid),
    .dw_bank         (dw_bank),
    .dw_set          (dw_set),
    .dw_way          (dw_way),
    .dw_data         (dw_data),
    .dw_check        (dw_check),
    .tw_valid        (tw_valid),
    .tw_set          (tw_set),
    .tw_way          (tw_way),
    .tw_tag          (tw_tag),
    .tw_flip         (tw_flip),
    .tw_flip_copy    (tw_flip_copy),
    .tw_flip_bit     (tw_flip_bit)
  );

  // One INCR burst of four 32-byte beats. m_axi_rlast is not read, because
  // the unit counts its beats.
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  tl1_regfile u_regfile (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .clk_run          (regfile_run),
    .reg_run          (reg_run),
    .reg_run_clk      (reg_run_clk),
    .port_en          (reg_port_en),
    .response_en      (reg_response_en),
    .take_en          (reg_take_en),
    .response_take_en (reg_response_take_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .irq              (irq),
    .written_corr     (written_corr),
    .written_dbl      (written_dbl),
    .written_poison   (written_poison),
    .event_fault      (event_fault),
    .event_race       (event_race),
    .event_replay     (event_replay),
    .event_fill       (event_fill),
    .event_fill_error (event_fill_error),
    .fill_busy        (fill_busy),
    .stopped          (stopped),
    .inject_take      (inject_take),
    .data_armed       (data_armed),
    .data_fields      (data_fields),
    .tag_armed        (tag_armed),
    .tag_fields       (tag_fields)
  );

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // south band
  tl1_xbar u_xbar (
    .clk        (clk),
    .slice_data (slice_lane_data),
    .slice_err  (slice_lane_err),
    .slice_dbl  (slice_lane_dbl),
    .slice_corr (slice_lane_corr),
    .lane_data  (xbar_data),
    .lane_err   (xbar_err),
    .lane_dbl   (xbar_dbl),
    .lane_corr  (xbar_corr)
  );

  tl1_rsp_reg u_rsp_reg (
    .clk               (clk),
    .run               (clk_run),
    .port_en           (rsp_port_en),
    .lane_data         (xbar_data),
    .lane_err          (xbar_err),
    .lane_dbl          (xbar_dbl),
    .lane_corr         (xbar_corr),
    .commit_lane_en    (commit_lane_en),
    .commit_valid      (commit_valid),
    .commit_lane_valid (commit_lane_valid),
    .rsp_valid         (rsp_valid),
    .rsp_lane_valid    (rsp_lane_valid),
    .rsp_data          (rsp_data),
    .rsp_err           (rsp_err),
    .written_corr      (written_corr),
    .written_dbl       (written_dbl),
    .written_poison    (written_poison)
  );

endmodule
