// Glasgow-TL1 self-checking top-level testbench
module tl1_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tl1_pkg::*;
  import tl1_ref_pkg::*;
  import tl1_tb_pkg::*;

  // clocks, resets and scan
  logic clk = 1'b0;
  logic reg_clk_en = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // quad request and response
  logic req_valid = 1'b0;
  logic req_ready;
  logic [3:0] req_lane_valid = 4'b0;
  logic [159:0] req_addr = '0;
  logic rsp_valid;
  logic [3:0] rsp_lane_valid;
  logic [1023:0] rsp_data;
  logic [3:0] rsp_err;

  // fill port
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [44:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = 2'b0;
  logic m_axi_rlast = 1'b0;

  // register port
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'b0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  tl1_top dut (.*);

  tl1_bench bench;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.709;
  real high_ns = 0.354;
  real low_ns = 0.355;
  longint cycle_limit = 400000;
  bit checking = 1'b0;
  bit bench_ready = 1'b0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Reset pins. A pin's outputs fall at once on the ports whose neighbour
  // shares that reset (settled, from 1 ps after the fall). The other ports
  // close on the second reg_clk edge after the fall (closed, from 1 ps after
  // that edge). Both hold until the pin rises.
  bit clk_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit clk_reset_settled = 1'b0;
  bit reg_reset_settled = 1'b0;
  bit clk_reset_closed = 1'b0;
  bit reg_reset_closed = 1'b0;
  bit clk_reset_irq_low = 1'b0;
  bit reg_reset_irq_low = 1'b0;
  int clk_reset_reg_edges = 0;
  int reg_reset_reg_edges = 0;
  bit clk_reset_window = 1'b0;
  bit reg_reset_window = 1'b0;

  // The neighbours see a ready through their share of the port budget, so
  // one that changes less than that before an edge is seen only after it.
  // The readys are kept as they were when each pin fell.
  localparam real REQUEST_OUTSIDE_NS = 0.285;
  localparam real REGISTER_OUTSIDE_NS = 0.709;
  real clk_fall_ns = 0.0;
  real reg_fall_ns = 0.0;
  logic req_ready_at_fall = 1'b0;
  logic [2:0] axil_ready_at_fall = 3'b0;
  bit clk_fall_in_reg_cycle = 1'b0;

  function automatic void check_outputs_in_reset(string when);
    if (clk_reset_settled) begin
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0) begin
        bench.fail($sformatf("%s: rst_n low but req_ready %b rsp_valid %b arvalid %b rready %b", when, req_ready,
                             rsp_valid, m_axi_arvalid, m_axi_rready));
      end
    end
    if (reg_reset_settled) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_rvalid !== 1'b0) begin
        bench.fail($sformatf("%s: reg_rst_n low but awready %b wready %b arready %b bvalid %b rvalid %b", when,
                             s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end

    // Under rst_n the register port only closes. A response committed before
    // rst_n fell stays valid until it is taken, because the AXI4-Lite master
    // is not reset by rst_n.
    if (clk_reset_closed && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
      bench.fail($sformatf("%s: rst_n low and the register port closed, but awready %b wready %b arready %b", when,
                           s_axil_awready, s_axil_wready, s_axil_arready));
    end
    if (reg_reset_closed && req_ready !== 1'b0) begin
      bench.fail($sformatf("%s: reg_rst_n low and the request port closed, but req_ready %b", when, req_ready));
    end
    if ((clk_reset_irq_low || reg_reset_irq_low) && irq !== 1'b0) begin
      bench.fail($sformatf("%s: irq %b after the reset cleared IRQ_STATUS or IRQ_MASK", when, irq));
    end
  endfunction

  // any valid or ready that rises while a reset pin is held low
  always @(posedge req_ready or posedge rsp_valid or posedge m_axi_arvalid or posedge m_axi_rready or
           posedge s_axil_awready or posedge s_axil_wready or posedge s_axil_arready or posedge s_axil_bvalid or
           posedge s_axil_rvalid or posedge irq) begin
    if (clk_reset_settled || reg_reset_settled) begin
      check_outputs_in_reset("output rose");
    end
  end

  // Edges after a pin falls, counted in reg_clk edges. Each pin closes the
  // ports of the neighbours that run on at the second. irq is low from the
  // fourth after rst_n (IRQ_STATUS cleared) and from the third after
  // reg_rst_n (IRQ_MASK cleared).
  localparam int CLOSING_EDGE = 2;
  localparam int CLK_RESET_IRQ_EDGE = 4;
  localparam int REG_RESET_IRQ_EDGE = 3;

  always @(posedge clk) begin : closing_edges
    bit clk_count;
    bit reg_count;
    string when;
    clk_count = reg_clk_en && !rst_n && bench_ready;
    reg_count = reg_clk_en && !reg_rst_n && bench_ready;
    if (clk_count) begin
      clk_reset_reg_edges++;
    end
    if (reg_count) begin
      reg_reset_reg_edges++;
    end
    if ((clk_count && (clk_reset_reg_edges == CLOSING_EDGE || clk_reset_reg_edges == CLK_RESET_IRQ_EDGE)) ||
        (reg_count && (reg_reset_reg_edges == CLOSING_EDGE || reg_reset_reg_edges == REG_RESET_IRQ_EDGE))) begin
      #0.001;
      clk_reset_closed = clk_reset_closed || (clk_count && clk_reset_reg_edges == CLOSING_EDGE);
      clk_reset_irq_low = clk_reset_irq_low || (clk_count && clk_reset_reg_edges == CLK_RESET_IRQ_EDGE);
      reg_reset_closed = reg_reset_closed || (reg_count && reg_reset_reg_edges == CLOSING_EDGE);
      reg_reset_irq_low = reg_reset_irq_low || (reg_count && reg_reset_reg_edges == REG_RESET_IRQ_EDGE);
      if (clk_count && reg_count) begin
        when = $sformatf("1 ps after reg_clk edge %0d after rst_n and %0d after reg_rst_n fell", clk_reset_reg_edges,
                         reg_reset_reg_edges);
      end else if (clk_count) begin
        when = $sformatf("1 ps after reg_clk edge %0d after rst_n fell", clk_reset_reg_edges);
      end else begin
        when = $sformatf("1 ps after reg_clk edge %0d after reg_rst_n fell", reg_reset_reg_edges);
      end
      check_outputs_in_reset(when);
    end
  end

  // Under the reset that its neighbour does not share, a port closes on an
  // edge, so its ready must not change as the pin falls.
  task automatic assert_clk_reset();
    clk_fall_ns = $realtime;
    axil_ready_at_fall = {s_axil_awready, s_axil_wready, s_axil_arready};
    clk_fall_in_reg_cycle = 1'b1;
    clk_reset_reg_edges = 0;
    rst_n = 1'b0;
    clk_reset_seen = 1'b1;
    clk_reset_window = 1'b1;
    bench.on_clk_reset();
    #0.001;
    clk_reset_settled = 1'b1;
    check_outputs_in_reset("1 ps after rst_n fell");
    if (reg_rst_n && {s_axil_awready, s_axil_wready, s_axil_arready} !== axil_ready_at_fall) begin
      bench.fail($sformatf("1 ps after rst_n fell: awready wready arready %b, %b before, with no reg_clk edge",
                           {s_axil_awready, s_axil_wready, s_axil_arready}, axil_ready_at_fall));
    end
  endtask

  // At the end of its minimum length a reset has cleared IRQ_STATUS or
  // IRQ_MASK, so irq is low.
  task automatic release_clk_reset();
    if (irq !== 1'b0) begin
      bench.fail("irq high at the end of rst_n");
    end
    clk_reset_settled = 1'b0;
    clk_reset_closed = 1'b0;
    clk_reset_irq_low = 1'b0;
    rst_n = 1'b1;
    bench.clk_release_cycle = bench.cycle;
    bench.release_captures = bench.captures;
  endtask

  task automatic assert_reg_reset();
    reg_fall_ns = $realtime;
    req_ready_at_fall = req_ready;
    reg_reset_reg_edges = 0;
    reg_rst_n = 1'b0;
    reg_reset_seen = 1'b1;
    reg_reset_window = 1'b1;
    bench.on_reg_reset();
    #0.001;
    reg_reset_settled = 1'b1;
    check_outputs_in_reset("1 ps after reg_rst_n fell");
    if (rst_n && req_ready !== req_ready_at_fall) begin
      bench.fail($sformatf("1 ps after reg_rst_n fell: req_ready %b, %b before, with no clk edge", req_ready,
                           req_ready_at_fall));
    end
  endtask

  task automatic release_reg_reset();
    if (irq !== 1'b0) begin
      bench.fail("irq high at the end of reg_rst_n");
    end
    reg_reset_settled = 1'b0;
    reg_reset_closed = 1'b0;
    reg_reset_irq_low = 1'b0;
    reg_rst_n = 1'b1;
    bench.reg_release_cycle = bench.cycle;
    bench.release_captures = bench.captures;
  endtask

  // A test may ask for the pin to fall just before a reg_clk edge (1) or
  // just before a clk edge without one (0), so the start waits a cycle more
  // when the next edge is of the other kind.
  task automatic align_to_edge_kind();
    if (bench.reset_edge_kind >= 0 && bench.next_edge_is_reg() != bench.reset_edge_kind[0]) begin
      @(bench.tick_event);
    end
  endtask

  // A test may ask for its next quad to be offered in the cycle in which a
  // pin falls. The pin then falls a cycle later, once the request step of
  // that edge has offered the quad, so that no other process drives it.
  task automatic offer_before_fall();
    bench.offer_now = bench.offer_at_fall;
    @(bench.tick_event);
  endtask

  // Each pin falls at the offset after a clk edge and rises at the same
  // offset after its low time in clk cycles. A test may name the edge
  // before which the pin falls instead of a start.
  task automatic wait_for_fall(int start, bit offer);
    if (bench.reset_fall_edge >= 0) begin
      while (bench.cycle < bench.reset_fall_edge - 1) begin
        @(bench.tick_event);
      end
      return;
    end
    repeat (start + 1) @(bench.tick_event);
    align_to_edge_kind();
    if (offer) begin
      offer_before_fall();
    end
  endtask

  task automatic pulse_clk_reset(int start, int cycles, real offset_ns, bit offer);
    wait_for_fall(start, offer);
    #(offset_ns);
    assert_clk_reset();
    repeat (cycles) @(bench.tick_event);
    #(offset_ns);
    release_clk_reset();
  endtask

  task automatic pulse_reg_reset(int start, int cycles, real offset_ns, bit offer);
    wait_for_fall(start, offer);
    #(offset_ns);
    assert_reg_reset();
    repeat (cycles) @(bench.tick_event);
    #(offset_ns);
    release_reg_reset();
  endtask

  // reset requests of the tests
  initial begin : reset_service
    bit offer;
    wait (bench_ready);
    forever begin
      @(bench.tick_event);
      if (bench.reset_request) begin
        offer = bench.offer_at_fall;
        fork
          begin
            if (bench.reset_clk_domain) begin
              pulse_clk_reset(bench.reset_clk_start, bench.reset_clk_cycles, bench.reset_offset_ns, offer);
            end
          end
          begin
            if (bench.reset_reg_domain) begin
              pulse_reg_reset(bench.reset_reg_start, bench.reset_reg_cycles, bench.reset_offset_ns, offer);
            end
          end
        join
        bench.offer_now = 1'b0;
        bench.reset_request = 1'b0;
      end
    end
  end

  // register master state
  longint reg_edges = 0;
  bit reg_reset_in_reg_cycle = 1'b0;
  bit write_busy = 1'b0;
  reg_op_t write_op;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int write_age = 0;
  int b_wait = 0;
  bit read_busy = 1'b0;
  reg_op_t read_op;
  bit ar_done = 1'b0;
  longint ar_edge = 0;
  int r_wait = 0;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [38:0] last_reg_outputs = '0;

  // checks of one clk edge, on the values of the cycle that it ends
  // irq comes from a register that the reset clears on reg_clk edges, so it
  // is judged once both resets have been released.
  function automatic void check_unknowns();
    if ($isunknown({req_ready, rsp_valid, m_axi_arvalid, m_axi_rready, s_axil_awready, s_axil_wready,
                    s_axil_bvalid, s_axil_arready, s_axil_rvalid}) ||
        (!clk_reset_window && !reg_reset_window && $isunknown(irq))) begin
      bench.fail($sformatf("unknown control output: req_ready %b rsp_valid %b arvalid %b rready %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                           req_ready, rsp_valid, m_axi_arvalid, m_axi_rready, s_axil_awready, s_axil_wready,
                           s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq));
    end
  endfunction

  function automatic void check_constants();
    if (m_axi_arlen !== 8'd3 || m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'd1 || m_axi_arcache !== 4'b0011 ||
        m_axi_arprot !== 3'b000) begin
      bench.fail($sformatf("fill port constants arlen %0d arsize %0d arburst %0d arcache %b arprot %b", m_axi_arlen,
                           m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
    end
    if (m_axi_araddr[6:0] !== 7'b0) begin
      bench.fail($sformatf("m_axi_araddr %h is not line aligned", m_axi_araddr));
    end
    if (s_axil_bresp !== 2'b0 || s_axil_rresp !== 2'b0) begin
      bench.fail($sformatf("bresp %b rresp %b, always OKAY", s_axil_bresp, s_axil_rresp));
    end
  endfunction

  // A quad is taken on the ready that the address unit saw. rst_n resets
  // that unit too, so nothing is taken under it.
  function automatic void request_edge(bit clk_in_reset, bit reg_in_reset, logic ready_seen);
    longint sampled;
    bit expected_ready;
    tl1_quad quad;
    sampled = bench.cycle - 1;
    if (!clk_in_reset && !reg_in_reset && !reg_reset_window && !clk_reset_window) begin
      if (sampled <= bench.ready_low_until && req_ready === 1'b1) begin
        bench.fail($sformatf("req_ready high while the held quad still needs a pass (low until cycle %0d)",
                             bench.ready_low_until));
      end
      expected_ready = sampled > bench.ready_low_until;
      if (bench.exact_ready && req_ready !== expected_ready) begin
        bench.fail($sformatf("req_ready %b in a hit stream, expected %b", req_ready, expected_ready));
      end
    end
    if (req_valid && ready_seen === 1'b1 && !clk_in_reset) begin
      quad = bench.offered;
      if (!bench.offering) begin
        bench.fail("bench offered no quad but one was taken");
      end else begin
        bench.model.accept_quad(quad, bench.cycle);
        bench.last_taken = quad;
        if (reg_in_reset) begin
          bench.hit_cover("quad_taken_in_reg_rst_n");
        end
        if (bench.trace) begin
          $display("TRACE %0d capture %s", bench.cycle, quad.describe());
        end
        bench.captures++;
        bench.last_progress = bench.cycle;
        quad.timed = bench.exact_ready && quad.lane_valid != 4'b0;
        if (quad.passes > 1) begin
          bench.ready_low_until = bench.cycle + quad.passes - 2;
        end
        bench.hit_cover({"quad_", quad.kind()});
        if (quad.ambiguous) begin
          bench.hit_cover("quad_second_line_chosen_by_all_its_lanes");
        end
        bench.offering = 1'b0;
      end
    end
    if (!bench.offering && bench.stimulus.size() > 0 &&
        (bench.stimulus[0].not_before <= bench.cycle || bench.offer_now)) begin
      quad = bench.stimulus.pop_front();
      bench.offer_now = 1'b0;
      bench.offer_at_fall = 1'b0;
      bench.offered = quad;
      bench.offering = 1'b1;
      req_valid <= 1'b1;
      req_lane_valid <= quad.lane_valid;
      req_addr <= quad.addr;
    end else if (!bench.offering) begin
      req_valid <= 1'b0;
      req_lane_valid <= 4'(bench.noise.next64());
      req_addr <= {bench.noise.next64(), bench.noise.next64(), bench.noise.next64()};
    end
  endfunction

  function automatic void response_edge(bit in_reset);
    string problem;
    tl1_quad quad;
    int latency;
    if (in_reset || rsp_valid !== 1'b1) begin
      return;
    end
    problem = bench.model.respond(rsp_lane_valid, rsp_data, rsp_err, quad);
    if (bench.trace) begin
      $display("TRACE %0d response valid %b err %b", bench.cycle, rsp_lane_valid, rsp_err);
    end
    bench.responses++;
    bench.last_response_cycle = bench.cycle;
    if (quad != null) begin
      quad.answered = bench.cycle;
    end
    bench.last_progress = bench.cycle;
    if (problem != "") begin
      bench.fail(problem);
      return;
    end
    latency = int'(bench.cycle - 1 - quad.capture);
    bench.record_latency(quad, latency);
    if (quad.timed) begin
      if (latency != 8 + quad.passes) begin
        bench.fail($sformatf("hit latency %0d, expected %0d for %s", latency, 8 + quad.passes, quad.describe()));
      end
      if (quad.passes <= 2 && latency > bench.timed_latency_max) begin
        bench.timed_latency_max = latency;
      end
    end
  endfunction

  function automatic void fill_edge(bit in_reset);
    line_t line;
    string problem;
    if (in_reset) begin
      bench.fill_active = 1'b0;
      bench.beat_offered = 1'b0;
      bench.ar_pending = 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_arready <= 1'b0;
      return;
    end

    // address channel rules
    if (bench.ar_pending && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== bench.ar_pending_addr)) begin
      bench.fail($sformatf("m_axi_arvalid %b araddr %h changed before arready (was %h)", m_axi_arvalid,
                           m_axi_araddr, bench.ar_pending_addr));
    end
    if (bench.fill_active && m_axi_arvalid === 1'b1) begin
      bench.fail("m_axi_arvalid high while a fill is outstanding");
    end
    if (bench.fill_active && m_axi_rready !== 1'b1) begin
      bench.fail("m_axi_rready low while a fill is outstanding");
    end

    // data beat taken
    if (bench.beat_offered && m_axi_rready === 1'b1) begin
      bench.model.fill_beat(m_axi_rresp);
      if (m_axi_rresp >= RESP_SLVERR) begin
        bench.hit_cover("fill_beat_error");
      end
      if (m_axi_rresp == RESP_EXOKAY) begin
        bench.hit_cover("fill_beat_exokay");
      end
      bench.beat_offered = 1'b0;
      bench.fill_beat++;
      bench.fill_wait = bench.l2_rng.below(bench.l2_gap_max + 1);
      if (bench.fill_wait > 0) begin
        bench.hit_cover("fill_beat_gap");
      end
      if (bench.fill_beat == 4) begin
        bench.fill_active = 1'b0;
        bench.last_progress = bench.cycle;
      end
    end

    // address taken
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      line = m_axi_araddr[44:7];
      if (bench.fills_forbidden) begin
        bench.fail($sformatf("fill of line %010h during a stream of hits", line));
      end
      problem = bench.model.fill_started(line);
      if (problem != "") begin
        bench.fail(problem);
      end
      bench.fill_log.push_back(line);
      if (bench.trace) begin
        $display("TRACE %0d fill %010h", bench.cycle, line);
      end
      bench.fills_taken++;
      bench.fill_active = 1'b1;
      bench.fill_line = line;
      bench.fill_beat = 0;
      bench.fill_wait = bench.l2_rng.range(bench.l2_latency_min, bench.l2_latency_max) - 1;
      bench.hit_cover("fill");
    end
    bench.ar_pending = m_axi_arvalid === 1'b1 && !m_axi_arready;
    bench.ar_pending_addr = m_axi_araddr;
    if (bench.ar_pending) begin
      bench.hit_cover("fill_address_stalled");
    end

    // arready, with windows held low
    if (bench.l2_hold_left > 0) begin
      bench.l2_hold_left--;
      m_axi_arready <= 1'b0;
    end else if (bench.l2_hold_percent > 0 && bench.l2_rng.chance(bench.l2_hold_percent)) begin
      bench.l2_hold_left = bench.l2_rng.range(1, bench.l2_hold_max);
      m_axi_arready <= 1'b0;
      bench.hit_cover("fill_arready_held_low");
    end else begin
      m_axi_arready <= bench.l2_rng.chance(bench.l2_ar_percent);
    end

    // next beat
    if (bench.fill_active && !bench.beat_offered && !bench.l2_pause) begin
      if (bench.fill_wait <= 0) begin
        bench.beat_offered = 1'b1;
      end else begin
        bench.fill_wait--;
      end
    end
    if (bench.beat_offered) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= bench.memory.data({bench.fill_line, 2'(bench.fill_beat)});
      m_axi_rresp <= bench.memory.resp({bench.fill_line, 2'(bench.fill_beat)});
      m_axi_rlast <= bench.l2_rlast_noise ? bench.noise.next64() [0] : bench.fill_beat == 3;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= {bench.noise.next64(), bench.noise.next64(), bench.noise.next64(), bench.noise.next64()};
      m_axi_rresp <= 2'(bench.noise.next64());
      m_axi_rlast <= bench.noise.next64() [0];
    end
  endfunction

  // register port outputs may change only on reg_clk edges
  function automatic void register_outputs_edge(bit reg_edge);
    logic [38:0] outputs;
    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_rdata, irq,
               s_axil_bresp[0]};
    if (reg_edge && !clk_reset_window && !reg_reset_window && outputs !== last_reg_outputs) begin
      bench.fail($sformatf("register port output changed on a clk edge without reg_clk: %h to %h",
                           last_reg_outputs, outputs));
    end
    last_reg_outputs = outputs;
  endfunction

  function automatic void master_reset();
    if (write_busy) begin
      bench.finish_op(write_op.id, 2, '0);
    end
    if (read_busy) begin
      bench.finish_op(read_op.id, 2, '0);
    end
    write_busy = 1'b0;
    read_busy = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
  endfunction

  // AXI4-Lite master, run on reg_clk edges, taking each handshake on the
  // ready that it saw
  function automatic void register_master();
    bit write_taken;
    bit read_taken;
    logic aw_ready_seen;
    logic w_ready_seen;
    logic ar_ready_seen;
    reg_edges++;
    {aw_ready_seen, w_ready_seen, ar_ready_seen} = {s_axil_awready, s_axil_wready, s_axil_arready};
    if (clk_fall_in_reg_cycle && $realtime - clk_fall_ns < REGISTER_OUTSIDE_NS) begin
      {aw_ready_seen, w_ready_seen, ar_ready_seen} = axil_ready_at_fall;
    end
    clk_fall_in_reg_cycle = 1'b0;
    if (reg_reset_in_reg_cycle) begin
      master_reset();
      return;
    end
    // handshake rules of the slave, kept through rst_n
    if (!reg_reset_window) begin
      if (last_bvalid && !last_bready && s_axil_bvalid !== 1'b1) begin
        bench.fail("s_axil_bvalid fell before bready");
      end
      if (last_rvalid && !last_rready && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== last_rdata)) begin
        bench.fail($sformatf("s_axil_rvalid %b rdata %h changed before rready (was %h)", s_axil_rvalid,
                             s_axil_rdata, last_rdata));
      end
    end
    if (s_axil_bvalid === 1'b1 && !(write_busy && aw_done && w_done)) begin
      bench.fail("s_axil_bvalid with no write taken");
    end
    if (s_axil_rvalid === 1'b1 && !(read_busy && ar_done)) begin
      bench.fail("s_axil_rvalid with no read taken");
    end
    if (s_axil_rvalid === 1'b1 && read_busy && ar_done && reg_edges == ar_edge + 1) begin
      bench.fail("read answered in the first reg_clk cycle after its address was taken");
    end
    last_bvalid = s_axil_bvalid === 1'b1;
    last_bready = s_axil_bready;
    last_rvalid = s_axil_rvalid === 1'b1;
    last_rready = s_axil_rready;
    last_rdata = s_axil_rdata;

    // write channel
    write_taken = 1'b0;
    if (write_busy) begin
      if (aw_done && w_done && s_axil_bvalid === 1'b1) begin
        b_wait++;
        if (s_axil_bready) begin
          bench.finish_op(write_op.id, 1, '0);
          write_busy = 1'b0;
          write_taken = 1'b1;
        end
      end
      if (s_axil_awvalid && aw_ready_seen === 1'b1) begin
        aw_done = 1'b1;
        bench.aw_taken_cycle = bench.cycle;
      end
      if (s_axil_wvalid && w_ready_seen === 1'b1) begin
        w_done = 1'b1;
        bench.w_taken_cycle = bench.cycle;
      end
      if (!rst_n && ((s_axil_awvalid && aw_ready_seen === 1'b1) || (s_axil_wvalid && w_ready_seen === 1'b1))) begin
        bench.hit_cover("register_write_taken_in_rst_n");
      end
    end
    if (!write_busy && !write_taken && bench.write_ops.size() > 0) begin
      write_op = bench.write_ops.pop_front();
      write_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_age = 0;
      b_wait = 0;
    end
    if (write_busy) begin
      s_axil_awvalid <= !aw_done && write_age >= write_op.aw_delay;
      s_axil_wvalid <= !w_done && write_age >= write_op.w_delay;
      s_axil_awaddr <= (!aw_done && write_age >= write_op.aw_delay) ? write_op.addr : 12'(bench.noise.next64());
      s_axil_wdata <= (!w_done && write_age >= write_op.w_delay) ? write_op.data : 32'(bench.noise.next64());
      s_axil_wstrb <= (!w_done && write_age >= write_op.w_delay) ? write_op.strb : 4'(bench.noise.next64());
      s_axil_bready <= aw_done && w_done && b_wait >= write_op.resp_delay;
      write_age++;
    end else begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_awaddr <= 12'(bench.noise.next64());
      s_axil_wdata <= 32'(bench.noise.next64());
      s_axil_wstrb <= 4'(bench.noise.next64());
      s_axil_bready <= bench.noise.next64() [0];
    end

    // read channel
    read_taken = 1'b0;
    if (read_busy) begin
      if (ar_done && s_axil_rvalid === 1'b1) begin
        r_wait++;
        if (s_axil_rready) begin
          bench.finish_op(read_op.id, 1, s_axil_rdata);
          read_busy = 1'b0;
          read_taken = 1'b1;
        end
      end
      if (!ar_done && s_axil_arvalid && ar_ready_seen === 1'b1) begin
        ar_done = 1'b1;
        ar_edge = reg_edges;
        bench.ar_taken_cycle = bench.cycle;
        if (!rst_n) begin
          bench.hit_cover("register_read_taken_in_rst_n");
        end
      end
    end
    if (!read_busy && !read_taken && bench.read_ops.size() > 0) begin
      read_op = bench.read_ops.pop_front();
      read_busy = 1'b1;
      ar_done = 1'b0;
      r_wait = 0;
    end
    if (read_busy) begin
      s_axil_arvalid <= !ar_done;
      s_axil_araddr <= !ar_done ? read_op.addr : 12'(bench.noise.next64());
      s_axil_rready <= ar_done && r_wait >= read_op.resp_delay;
    end else begin
      s_axil_arvalid <= 1'b0;
      s_axil_araddr <= 12'(bench.noise.next64());
      s_axil_rready <= bench.noise.next64() [0];
    end
  endfunction

  // every clk edge
  always @(posedge clk) begin : monitor
    bit reg_edge;
    bit clk_in_reset;
    bit reg_in_reset;
    logic ready_seen;
    if (bench_ready) begin
      bench.cycle = bench.cycle + 1;
      bench.now_ns = $realtime;
      reg_edge = reg_clk_en;
      if (reg_edge) begin
        bench.reg_edge_parity = int'(bench.cycle % 2);
      end
      clk_in_reset = clk_reset_seen || !rst_n;
      reg_in_reset = reg_reset_seen || !reg_rst_n;
      ready_seen = req_ready;
      if (reg_reset_seen && $realtime - reg_fall_ns < REQUEST_OUTSIDE_NS) begin
        ready_seen = req_ready_at_fall;
      end
      clk_reset_seen = 1'b0;
      reg_reset_seen = 1'b0;
      reg_reset_in_reg_cycle = reg_reset_in_reg_cycle || reg_in_reset;
      if (clk_reset_window && rst_n && bench.cycle > bench.clk_release_cycle + 24) begin
        clk_reset_window = 1'b0;
      end
      if (reg_reset_window && reg_rst_n && bench.cycle > bench.reg_release_cycle + 24) begin
        reg_reset_window = 1'b0;
      end
      bench.req_ready_pin = req_ready;
      bench.irq_pin = irq;
      bench.bvalid_pin = s_axil_bvalid;
      bench.rvalid_pin = s_axil_rvalid;
      bench.arready_pin = s_axil_arready;
      bench.reg_edge_now = reg_edge;

      if (checking) begin
        check_unknowns();
        check_constants();
        request_edge(clk_in_reset, reg_in_reset, ready_seen);
        response_edge(clk_in_reset);
        fill_edge(clk_in_reset);
        register_outputs_edge(reg_edge);
        if (reg_edge) begin
          register_master();
        end
        if (clk_reset_settled || reg_reset_settled) begin
          check_outputs_in_reset("clk edge");
        end
        if (bench.model.outstanding.size() > 0 && bench.cycle > bench.last_progress + 4000) begin
          bench.stop("no response and no fill for 4000 cycles");
        end
      end
      if (reg_edge) begin
        reg_reset_in_reg_cycle = 1'b0;
      end
      if (bench.cycle > cycle_limit) begin
        bench.stop($sformatf("run longer than %0d cycles", cycle_limit));
      end
      scan_in <= SCAN_CHAINS'({bench.noise.next64()});
      -> bench.tick_event;
    end
    reg_clk_en <= !reg_clk_en;
  end

  // Both resets fall together before the first clk edge, from whatever
  // state the design starts in, and each is held for its minimum length.
  // With only one pin low the other domain's readys are unknown until its
  // closing edge, so power-up needs both.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench = new(test_name, seed);
    bench_ready = 1'b1;
    $display("tl1_tb: test %s seed %0d period %0.3f ns ways %0d", test_name, seed, period_ns, WAYS);
    #0.1;
    checking = 1'b1;
    fork
      assert_clk_reset();
      assert_reg_reset();
    join
    fork
      begin
        repeat (8) @(bench.tick_event);
        #0.1;
        release_clk_reset();
      end
      begin
        repeat (16) @(bench.tick_event);
        #0.1;
        release_reg_reset();
      end
    join
    bench.wait_ready(40, "after the first reset");
    bench.run_test();
    bench.drain();
    bench.print_summary();
    if (bench.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      bench.stop($sformatf("%0d failures", bench.failures));
    end
    $finish;
  end

endmodule
