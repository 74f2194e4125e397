// Four-state check of the control outputs after reset, on RTL or netlists
module tl1_xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import tl1_pkg::*;

  // Registers and memories start unknown, and every input but the clocks,
  // resets and scan_en stays unknown until the reset pins rise. From then on
  // the bench drives known values only, and every control output, of the top
  // and at each partition's ports, must be known at every clk edge.

  int cycles = 4000;
  int seed = 1;

  // clocks, resets and scan
  logic clk = 1'b0;
  logic reg_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  // quad request and response
  logic req_valid = 1'bx;
  logic req_ready;
  logic [3:0] req_lane_valid = 'x;
  logic [159:0] req_addr = 'x;
  logic rsp_valid;
  logic [3:0] rsp_lane_valid;
  logic [1023:0] rsp_data;
  logic [3:0] rsp_err;

  // fill port
  logic m_axi_arvalid;
  logic m_axi_arready = 1'bx;
  logic [44:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid = 1'bx;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata = 'x;
  logic [1:0] m_axi_rresp = 'x;
  logic m_axi_rlast = 1'bx;

  // register port
  logic s_axil_awvalid = 1'bx;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = 'x;
  logic s_axil_wvalid = 1'bx;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'bx;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'bx;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = 'x;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'bx;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  tl1_top dut (.*);

  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  // watched outputs
  localparam int TOP_BITS = 18;
  localparam int SLICE_BITS = 16;
  localparam int SEQ_BITS = 23;

  logic [TOP_BITS-1:0] top_control;
  logic [SLICES-1:0][SLICE_BITS-1:0] slice_control;
  logic [SEQ_BITS-1:0] seq_control;

  `define TOP_CONTROL {req_ready, rsp_valid, rsp_lane_valid, rsp_err, m_axi_arvalid, m_axi_rready, \
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}
  `define SLICE_CONTROL(slice) {dut.slice.lk_hit, dut.slice.lk_miss, dut.slice.rc_fault, dut.slice.rc_race, \
                                dut.slice.lane_valid, dut.slice.lane_err}
  `define SEQ_CONTROL {dut.u_seq.issue_stop, dut.u_seq.issue_flush, dut.u_seq.lk_valid, dut.u_seq.inv_valid, \
                       dut.u_seq.fill_req_valid, dut.u_seq.commit_valid, dut.u_seq.commit_lane_en, \
                       dut.u_seq.event_fault, dut.u_seq.event_race, dut.u_seq.event_replay}

  assign top_control = `TOP_CONTROL;
  assign slice_control[0] = `SLICE_CONTROL(u_slice0);
  assign slice_control[1] = `SLICE_CONTROL(u_slice1);
  assign slice_control[2] = `SLICE_CONTROL(u_slice2);
  assign slice_control[3] = `SLICE_CONTROL(u_slice3);
  assign seq_control = `SEQ_CONTROL;

  // name of one bit of a watched vector, whose fields run from the most significant
  function automatic string field_of(string fields [], int widths [], int bit_index);
    int low = 0;
    for (int field = fields.size() - 1; field >= 0; field--) begin
      if (bit_index < low + widths[field]) begin
        return $sformatf("%s[%0d]", fields[field], bit_index - low);
      end
      low += widths[field];
    end
    return "?";
  endfunction

  string top_fields [] = '{"req_ready", "rsp_valid", "rsp_lane_valid", "rsp_err", "m_axi_arvalid",
                           "m_axi_rready", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                           "s_axil_arready", "s_axil_rvalid", "irq"};
  int top_widths [] = '{1, 1, 4, 4, 1, 1, 1, 1, 1, 1, 1, 1};
  string slice_fields [] = '{"lk_hit", "lk_miss", "rc_fault", "rc_race", "lane_valid", "lane_err"};
  int slice_widths [] = '{2, 2, 2, 2, 4, 4};
  string seq_fields [] = '{"issue_stop", "issue_flush", "lk_valid", "inv_valid", "fill_req_valid",
                           "commit_valid", "commit_lane_en", "event_fault", "event_race", "event_replay"};
  int seq_widths [] = '{1, 1, 8, 4, 1, 1, 4, 1, 1, 1};

  int unknown_samples = 0;
  int first_unknown_cycle = -1;
  int unknown_count [string];
  int unknown_first [string];
  int cycle = 0;
  bit checking = 1'b0;

  task automatic report_unknown(string where, string fields [], int widths [], logic [63:0] value, int width);
    string name;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        name = {where, field_of(fields, widths, index)};
        if (!unknown_count.exists(name)) begin
          unknown_count[name] = 0;
          unknown_first[name] = cycle;
        end
        unknown_count[name]++;
        if (first_unknown_cycle < 0) begin
          first_unknown_cycle = cycle;
        end
        unknown_samples++;
      end
    end
  endtask

  task automatic check_known();
    report_unknown("", top_fields, top_widths, 64'(top_control), TOP_BITS);
    for (int slice = 0; slice < SLICES; slice++) begin
      report_unknown($sformatf("u_slice%0d.", slice), slice_fields, slice_widths, 64'(slice_control[slice]),
                     SLICE_BITS);
    end
    report_unknown("u_seq.", seq_fields, seq_widths, 64'(seq_control), SEQ_BITS);
  endtask

  // traffic: lines from a small pool, so that sets fill, evict and hit
  function automatic logic [39:0] pick_word(int line_pool);
    logic [39:0] word;
    int line = $urandom_range(line_pool - 1);
    word[1:0] = 2'($urandom);
    word[7:2] = 6'(line % 12);
    word[39:8] = 32'(line / 12) * 32'h0001_0003;
    return word;
  endfunction

  task automatic new_quad();
    int line_pool = ($urandom_range(7) == 0) ? 144 : 24;
    req_valid = ($urandom_range(3) != 0);
    req_lane_valid = 4'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      req_addr[40*lane +: 40] = pick_word(line_pool);
    end
  endtask

  // register port master, one access at a time on reg_clk edges
  localparam int REGISTER_COUNT = 13;
  logic [11:0] register_offsets [REGISTER_COUNT] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h020,
                                                     12'h024, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h040,
                                                     12'h044};

  function automatic logic [31:0] register_data(logic [11:0] offset);
    case (offset)
      12'h004: return 32'($urandom_range(7) == 0);
      12'h010: return 32'hFFFF_FFFF;
      12'h014: return 32'($urandom);
      12'h040: return {1'b1, 10'b0, 2'($urandom), 1'($urandom), 9'($urandom_range(276)), 9'($urandom_range(276))};
      12'h044: return {1'b1, 22'b0, 1'($urandom), 2'b0, 6'($urandom_range(32))};
      default: return $urandom;
    endcase
  endfunction

  bit write_address_open = 1'b0;
  bit write_data_open = 1'b0;
  bit write_response_open = 1'b0;
  bit read_address_open = 1'b0;
  bit read_data_open = 1'b0;
  int register_writes = 0;
  int register_reads = 0;

  task automatic register_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    write_address_open = 1'b0;
    write_data_open = 1'b0;
    write_response_open = 1'b0;
    read_address_open = 1'b0;
    read_data_open = 1'b0;
  endtask

  // Handshakes at the reg_clk edge that ends this cycle, then the next inputs
  task automatic register_step();
    if (write_address_open && s_axil_awready === 1'b1) begin
      write_address_open = 1'b0;
    end
    if (write_data_open && s_axil_wready === 1'b1) begin
      write_data_open = 1'b0;
    end
    if (write_response_open && s_axil_bready && s_axil_bvalid === 1'b1) begin
      write_response_open = 1'b0;
    end
    if (read_address_open && s_axil_arready === 1'b1) begin
      read_address_open = 1'b0;
    end
    if (read_data_open && s_axil_rready && s_axil_rvalid === 1'b1) begin
      read_data_open = 1'b0;
    end
  endtask

  task automatic register_drive();
    if (!write_address_open && !write_data_open && !write_response_open && $urandom_range(3) == 0) begin
      s_axil_awaddr = register_offsets[$urandom_range(REGISTER_COUNT - 1)];
      s_axil_wdata = register_data(s_axil_awaddr);
      s_axil_wstrb = ($urandom_range(3) == 0) ? 4'($urandom) : 4'hF;
      write_address_open = 1'b1;
      write_data_open = 1'b1;
      write_response_open = 1'b1;
      register_writes++;
    end
    if (!read_address_open && !read_data_open && $urandom_range(1) == 0) begin
      s_axil_araddr = register_offsets[$urandom_range(REGISTER_COUNT - 1)];
      read_address_open = 1'b1;
      read_data_open = 1'b1;
      register_reads++;
    end
    s_axil_awvalid = write_address_open;
    s_axil_wvalid = write_data_open;
    s_axil_bready = write_response_open && $urandom_range(3) != 0;
    s_axil_arvalid = read_address_open;
    s_axil_rready = read_data_open && $urandom_range(3) != 0;
  endtask

  // fill port slave, one burst of four beats a request
  bit fill_open = 1'b0;
  int beats_left = 0;
  int fills = 0;

  task automatic fill_idle();
    fill_open = 1'b0;
    beats_left = 0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
  endtask

  task automatic fill_step();
    if (m_axi_arready === 1'b1 && m_axi_arvalid === 1'b1) begin
      fill_open = 1'b1;
      beats_left = 4;
      fills++;
    end
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
      beats_left--;
      if (beats_left == 0) begin
        fill_open = 1'b0;
      end
    end
  endtask

  task automatic fill_drive();
    m_axi_arready = !fill_open && $urandom_range(1) == 0;
    m_axi_rvalid = (beats_left > 0) && $urandom_range(3) != 0;
    for (int word = 0; word < 8; word++) begin
      m_axi_rdata[32*word +: 32] = $urandom;
    end
    m_axi_rresp = ($urandom_range(15) == 0) ? 2'd2 : 2'd0;
    m_axi_rlast = (beats_left == 1);
  endtask

  // counts of what the traffic reached
  int answered = 0;
  int faults = 0;
  int races = 0;
  int replays = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (checking) begin
      answered += (rsp_valid === 1'b1);
      errors += (rsp_valid === 1'b1 && rsp_err !== 4'b0);
      faults += (dut.u_seq.event_fault === 1'b1);
      races += (dut.u_seq.event_race === 1'b1);
      replays += (dut.u_seq.event_replay === 1'b1);
    end
  end

  // Pin resets: (cycle, clk-domain pin, register-domain pin) from the first release
  int reset_cycles = 24;
  int clk_reset_at = 1500;
  int clk_reset_length = 10;
  int reg_reset_at = 2500;
  int reg_reset_length = 20;

  bit reg_edge_next;

  initial begin
    if (top_widths.sum() != TOP_BITS || slice_widths.sum() != SLICE_BITS || seq_widths.sum() != SEQ_BITS
        || $bits(`TOP_CONTROL) != TOP_BITS || $bits(`SLICE_CONTROL(u_slice0)) != SLICE_BITS
        || $bits(`SEQ_CONTROL) != SEQ_BITS) begin
      $fatal(1, "XCHECK FAIL: the field tables do not match the watched widths");
    end
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("XCHECK start: seed %0d, %0d cycles after reset", seed, cycles);

    // Inputs stay unknown through the first reset.
    repeat (reset_cycles) begin
      @(negedge clk);
      reg_clk_en = !reg_clk_en;
    end

    scan_in = '0;
    new_quad();
    fill_idle();
    register_idle();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      // Settled values of this cycle are what the next edge takes.
      #200;
      check_known();
      reg_edge_next = reg_clk_en;
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        new_quad();
      end
      fill_step();
      if (reg_edge_next) begin
        register_step();
      end

      @(negedge clk);
      reg_clk_en = !reg_clk_en;

      // a reset of each domain alone, in mid-traffic
      if (cycle == clk_reset_at) begin
        rst_n = 1'b0;
      end
      if (cycle == clk_reset_at + clk_reset_length) begin
        rst_n = 1'b1;
      end
      if (cycle == reg_reset_at) begin
        reg_rst_n = 1'b0;
      end
      if (cycle == reg_reset_at + reg_reset_length) begin
        reg_rst_n = 1'b1;
      end

      // The L2 fabric shares rst_n and the register master reg_rst_n.
      if (!rst_n) begin
        fill_idle();
      end else begin
        fill_drive();
      end
      if (!reg_rst_n) begin
        register_idle();
      end else if (reg_edge_next) begin
        register_drive();
      end
      if (req_valid !== 1'b1 && $urandom_range(1) == 0) begin
        new_quad();
      end
    end

    $display("XCHECK traffic: %0d responses (%0d with error lanes), %0d fills, %0d faults, %0d races, %0d replays",
             answered, errors, fills, faults, races, replays);
    $display("XCHECK traffic: %0d register writes, %0d register reads", register_writes, register_reads);
    if (unknown_samples == 0) begin
      $display("XCHECK PASS: %0d cycles, %0d control bits known at every clk edge",
               cycles, TOP_BITS + SLICES * SLICE_BITS + SEQ_BITS);
    end else begin
      foreach (unknown_count[name]) begin
        $display("XCHECK unknown: %s in %0d cycles from cycle %0d", name, unknown_count[name], unknown_first[name]);
      end
      $display("XCHECK FAIL: %0d unknown control bit samples, the first at cycle %0d", unknown_samples,
               first_unknown_cycle);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd709 * 64'd2000000);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
