// Glasgow-TL1 testbench state, port access and directed tests
package tl1_tb_pkg;

  import tl1_pkg::*;
  import tl1_ref_pkg::*;

  typedef struct {
    int id;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
    int resp_delay;
  } reg_op_t;

  // The tests live in a class so that the simulator builds each of their
  // steps once; the module around the design runs the pins.
  class tl1_bench;

    // run
    string test_name;
    int seed;
    tl1_random rng;
    // The L2 draws from its own generator in every cycle, so that a change of
    // the design's timing does not move the tests' own random choices.
    tl1_random l2_rng;
    tl1_random noise;
    tl1_memory memory;
    tl1_model model;
    longint cycle;
    real now_ns;
    int failures;
    event tick_event;
    int cover_count [string];

    // pins as sampled at the last clk edge
    logic req_ready_pin;
    logic irq_pin;
    logic bvalid_pin;
    logic rvalid_pin;
    logic arready_pin;
    bit reg_edge_now;
    int reg_edge_parity;
    real period_ns;

    // request driver
    tl1_quad stimulus [$];
    tl1_quad offered;
    bit offering;
    longint ready_low_until;
    bit exact_ready;
    bit fills_forbidden;
    longint responses;
    longint last_response_cycle;
    longint captures;
    longint release_captures;
    tl1_quad last_taken;
    longint last_progress;
    int latency_max [string];
    int latency_min [string];
    int latency_quads [string];
    int timed_latency_max;

    // fill port and the L2 behind it
    bit fill_active;
    line_t fill_line;
    int fill_beat;
    int fill_wait;
    bit beat_offered;
    bit ar_pending;
    logic [44:0] ar_pending_addr;
    longint fills_taken;
    line_t fill_log [$];
    int l2_ar_percent;
    int l2_hold_percent;
    int l2_hold_max;
    int l2_hold_left;
    int l2_latency_min;
    int l2_latency_max;
    int l2_gap_max;
    bit l2_rlast_noise;
    bit l2_pause;

    // register accesses for the master on reg_clk
    reg_op_t write_ops [$];
    reg_op_t read_ops [$];
    int next_op_id;
    logic [31:0] op_data [int];
    int op_state [int];
    longint op_cycle [int];
    longint aw_taken_cycle;
    longint w_taken_cycle;
    longint ar_taken_cycle;

    // fields that only reg_rst_n clears
    logic [3:0] irq_mask;
    logic [31:0] inj_data_reg;
    logic [31:0] inj_tag_reg;

    // reset pulses, run by the module
    bit reset_request;
    bit reset_clk_domain;
    bit reset_reg_domain;
    int reset_clk_cycles;
    int reset_reg_cycles;
    int reset_clk_start;
    int reset_reg_start;
    real reset_offset_ns;
    int reset_edge_kind;
    longint reset_fall_edge;
    bit offer_at_fall;
    bit offer_now;
    longint clk_release_cycle;
    longint reg_release_cycle;
    longint reg_reset_cycle;
    longint clk_reset_cycle;

    bit trace;
    int fresh_index;
    line_t hot [$];
    line_t pool [$];
    bit reads_running;
    bit traffic_running;
    bit register_traffic_running;
    bit register_traffic_done;

    function new(string name, int run_seed);
      test_name = name;
      seed = run_seed;
      rng = new(64'(run_seed) ^ 64'h7431_5F74_6573_7400);
      l2_rng = new(64'(run_seed) ^ 64'h4C32_5F66_6162_7269);
      noise = new(64'(run_seed) + 64'h6E6F_6973_65);
      memory = new(64'(run_seed));
      model = new(memory);
      cycle = 0;
      now_ns = 0.0;
      failures = 0;
      req_ready_pin = 1'b0;
      irq_pin = 1'b0;
      bvalid_pin = 1'b0;
      rvalid_pin = 1'b0;
      arready_pin = 1'b0;
      reg_edge_now = 1'b0;
      reg_edge_parity = 0;
      period_ns = 0.709;
      void'($value$plusargs("period_ns=%f", period_ns));
      offered = null;
      offering = 1'b0;
      ready_low_until = -1;
      exact_ready = 1'b0;
      fills_forbidden = 1'b0;
      responses = 0;
      last_response_cycle = 0;
      captures = 0;
      release_captures = 0;
      last_taken = null;
      last_progress = 0;
      timed_latency_max = 0;
      fill_active = 1'b0;
      fill_line = '0;
      fill_beat = 0;
      fill_wait = 0;
      beat_offered = 1'b0;
      ar_pending = 1'b0;
      ar_pending_addr = '0;
      fills_taken = 0;
      l2_ar_percent = 100;
      l2_hold_percent = 0;
      l2_hold_max = 0;
      l2_hold_left = 0;
      l2_latency_min = 1;
      l2_latency_max = 1;
      l2_gap_max = 0;
      l2_rlast_noise = 1'b0;
      l2_pause = 1'b0;
      next_op_id = 0;
      aw_taken_cycle = -1;
      w_taken_cycle = -1;
      ar_taken_cycle = -1;
      irq_mask = 4'b0;
      inj_data_reg = '0;
      inj_tag_reg = '0;
      reset_request = 1'b0;
      reset_clk_domain = 1'b0;
      reset_reg_domain = 1'b0;
      reset_clk_cycles = 0;
      reset_reg_cycles = 0;
      reset_clk_start = 0;
      reset_reg_start = 0;
      reset_offset_ns = 0.1;
      reset_edge_kind = -1;
      reset_fall_edge = -1;
      offer_at_fall = 1'b0;
      offer_now = 1'b0;
      clk_release_cycle = 0;
      reg_release_cycle = 0;
      reg_reset_cycle = -1;
      clk_reset_cycle = -1;
      fresh_index = 0;
      trace = $test$plusargs("trace");
      reads_running = 1'b0;
      traffic_running = 1'b0;
      register_traffic_running = 1'b0;
      register_traffic_done = 1'b1;
    endfunction

    function void fail(string text);
      failures++;
      if (failures > 5) begin
        return;
      end
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
      if (failures == 5) begin
        stop("stopped after 5 failures");
      end
    endfunction

    // end a failed run, so that the simulator's exit status shows it too
    function void stop(string text);
      $display("BENCH FAIL: %s", text);
      $error("bench failed");
      $finish;
    endfunction

    function void hit_cover(string name);
      if (cover_count.exists(name)) begin
        cover_count[name] = cover_count[name] + 1;
      end else begin
        cover_count[name] = 1;
      end
    endfunction

    function int covered(string name);
      if (cover_count.exists(name)) begin
        return cover_count[name];
      end
      return 0;
    endfunction

    function void require_cover(string name);
      if (covered(name) == 0) begin
        fail({"cover point never reached: ", name});
      end
    endfunction

    function void record_latency(tl1_quad quad, int latency);
      string kind;
      kind = quad.timed ? {"hit_", quad.kind()} : {"any_", quad.kind()};
      if (!latency_quads.exists(kind)) begin
        latency_quads[kind] = 0;
        latency_max[kind] = latency;
        latency_min[kind] = latency;
      end
      latency_quads[kind] = latency_quads[kind] + 1;
      if (latency > latency_max[kind]) begin
        latency_max[kind] = latency;
      end
      if (latency < latency_min[kind]) begin
        latency_min[kind] = latency;
      end
    endfunction

    // The bench's view of an rst_n assertion: everything in flight is lost.
    function void on_clk_reset();
      clk_reset_cycle = cycle;
      model.clear_clk_domain();
      fill_active = 1'b0;
      beat_offered = 1'b0;
      ar_pending = 1'b0;
      ready_low_until = -1;
      exact_ready = 1'b0;
      last_progress = cycle;
    endfunction

    function void on_reg_reset();
      reg_reset_cycle = cycle;
      irq_mask = 4'b0;
      inj_data_reg = '0;
      inj_tag_reg = '0;
      model.data_injection_armed = 1'b0;
    endfunction

    function bit next_edge_is_reg();
      return int'((cycle + 1) % 2) == reg_edge_parity;
    endfunction

    function void finish_op(int id, int state, logic [31:0] data);
      op_state[id] = state;
      op_data[id] = data;
      op_cycle[id] = cycle;
    endfunction

    // waiting
    task tick(int count = 1);
      repeat (count) begin
        @(tick_event);
      end
    endtask

    function bit busy();
      return stimulus.size() > 0 || offering || model.outstanding.size() > 0 || fill_active;
    endfunction

    task drain(int settle = 16);
      longint start;
      start = cycle;
      while (busy()) begin
        tick();
        if (cycle > start + 60000) begin
          stop("traffic did not drain in 60000 cycles");
        end
      end
      tick(settle);
    endtask

    task wait_ready(int limit, string where);
      int waited;
      waited = 0;
      while (req_ready_pin !== 1'b1) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("req_ready not high %0d cycles %s", limit, where));
          return;
        end
      end
    endtask

    // resets, pulsed by the module at an offset after a clk edge
    task reset_start(bit clk_domain, bit reg_domain, int clk_cycles, int reg_cycles, real offset_ns,
                     int clk_start = 0, int reg_start = 0);
      while (reset_request) begin
        tick();
      end
      reset_clk_domain = clk_domain;
      reset_reg_domain = reg_domain;
      reset_clk_cycles = clk_cycles;
      reset_reg_cycles = reg_cycles;
      reset_clk_start = clk_start;
      reset_reg_start = reg_start;
      reset_offset_ns = offset_ns;
      reset_request = 1'b1;
    endtask

    task reset_wait();
      while (reset_request) begin
        tick();
      end
    endtask

    task reset(bit clk_domain, bit reg_domain, int clk_cycles, int reg_cycles, real offset_ns);
      reset_start(clk_domain, reg_domain, clk_cycles, reg_cycles, offset_ns);
      reset_wait();
    endtask

    // stimulus
    function tl1_quad quad_of(logic [3:0] valid, word_t lane0, word_t lane1, word_t lane2, word_t lane3);
      tl1_quad quad;
      quad = new(valid, {lane3, lane2, lane1, lane0});
      return quad;
    endfunction

    function void send(tl1_quad quad, longint not_before = 0);
      quad.not_before = not_before;
      stimulus.push_back(quad);
    endfunction

    // Offer a quad alone, so that its capture edge has the given parity.
    task send_at_parity(tl1_quad quad, int parity);
      longint start;
      drain(4);
      start = cycle + 2;
      if (((start + 1) % 2) != parity) begin
        start++;
      end
      send(quad, start);
      drain(4);
    endtask

    // register access
    function int queue_op(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, bit plain = 1'b0,
                          int hold = 0);
      reg_op_t op;
      int order;
      op.id = next_op_id;
      next_op_id++;
      op.write = write;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      order = plain ? 0 : rng.below(4);
      op.aw_delay = order == 1 ? rng.range(1, 3) : 0;
      op.w_delay = order == 2 ? rng.range(1, 3) : 0;
      op.resp_delay = (!plain && rng.chance(30)) ? rng.range(1, 3) : hold;
      if (write && order == 1) begin
        hit_cover("register_write_data_late");
      end
      if (write && order == 2) begin
        hit_cover("register_write_address_late");
      end
      if (op.resp_delay > 0) begin
        hit_cover("register_response_held");
      end
      op_state[op.id] = 0;
      if (write) begin
        write_ops.push_back(op);
      end else begin
        read_ops.push_back(op);
      end
      return op.id;
    endfunction

    task wait_op(int id, output int state, output logic [31:0] data);
      longint start;
      start = cycle;
      while (op_state[id] == 0) begin
        tick();
        if (cycle > start + 2000) begin
          stop($sformatf("register access %0d not answered in 2000 cycles", id));
        end
      end
      state = op_state[id];
      data = op_data[id];
      op_state.delete(id);
      op_data.delete(id);
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      int id;
      int state;
      logic [31:0] unused;
      id = queue_op(1'b1, addr, data, strb);
      wait_op(id, state, unused);
      if (state != 1) begin
        fail($sformatf("write of %03h was not answered", addr));
      end
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      int id;
      int state;
      id = queue_op(1'b0, addr, '0, '0);
      wait_op(id, state, data);
      if (state != 1) begin
        fail($sformatf("read of %03h was not answered", addr));
      end
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, string what = "");
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== expected) begin
        fail($sformatf("register %03h %s reads %h, expected %h", addr, what, value, expected));
      end
    endtask

    // counters and interrupt against the model
    logic [31:0] counter_read [COUNTERS];

    task read_counters();
      int ids [COUNTERS];
      int state;
      for (int i = 0; i < COUNTERS; i++) begin
        ids[i] = queue_op(1'b0, counter_offset(i), '0, '0);
      end
      for (int i = 0; i < COUNTERS; i++) begin
        wait_op(ids[i], state, counter_read[i]);
        if (state != 1) begin
          fail($sformatf("read of %s was not answered", counter_name(i)));
        end
      end
    endtask

    task check_counters(string where);
      string problem;
      read_counters();
      problem = model.check_counters(counter_read);
      if (problem != "") begin
        fail({where, ": ", problem});
      end
    endtask

    task check_interrupt(string where);
      logic [31:0] status;
      logic [31:0] mask;
      reg_read(REG_IRQ_STATUS, status);
      reg_read(REG_IRQ_MASK, mask);
      tick(2);
      if (status !== {28'b0, model.irq_status}) begin
        fail($sformatf("%s: IRQ_STATUS %h, expected %h", where, status, model.irq_status));
      end
      if (mask !== {28'b0, irq_mask}) begin
        fail($sformatf("%s: IRQ_MASK %h, expected %h", where, mask, irq_mask));
      end
      if (irq_pin !== |(model.irq_status & irq_mask)) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_MASK %h", where, irq_pin, status, irq_mask));
      end
    endtask

    // irq follows an event's status bit within four clk cycles and one reg_clk cycle
    task check_irq_soon(string where);
      while (cycle < last_response_cycle + 7) begin
        tick();
      end
      if (irq_pin !== |(model.irq_status & irq_mask)) begin
        fail($sformatf("%s: irq %b seven cycles after the response, expected %b", where, irq_pin,
                       |(model.irq_status & irq_mask)));
      end
    endtask

    // A control acts on the clk side within four clk cycles of its write
    // response, and any read that follows samples later than that, so the
    // tests go on at once.
    task clear_interrupts();
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      model.irq_status = 4'b0;
    endtask

    task set_mask(logic [3:0] mask);
      reg_write(REG_IRQ_MASK, {28'b0, mask});
      irq_mask = mask;
    endtask

    task clear_counters();
      reg_write(REG_CTRL, 32'h1);
      model.clear_counters();
    endtask

    // fresh lines, each in a line not used earlier in the run
    function line_t fresh_line(int slice = -1, int set = -1);
      line_t line;
      fresh_index++;
      line = make_line(32'h0004_0000 + 32'(fresh_index), set < 0 ? (fresh_index / 4) % 16 : set,
                       slice < 0 ? fresh_index % 4 : slice);
      return line;
    endfunction

    // Directed cases each take sets that nothing else in the run has used,
    // so that no earlier line can be evicted into or out of them.
    bit set_used [64];

    function int free_set(int slice, int parity = -1);
      for (int set = 0; set < 16; set++) begin
        if (!set_used[slice * 16 + set] && (parity < 0 || set % 2 == parity)) begin
          set_used[slice * 16 + set] = 1'b1;
          return set;
        end
      end
      fail($sformatf("no unused set left in slice %0d", slice));
      return 0;
    endfunction

    function word_t word_in(line_t line, int bank);
      return {line, 2'(bank)};
    endfunction

    function void clean_line(line_t line);
      memory.set_line_resp(line, 8'h00);
    endfunction

    // one fill of a missing line, alone, so that nothing is raced
    task fill_line_now(line_t line, int bank = 0);
      send(quad_of(4'b0001, word_in(line, bank), '0, '0, '0));
      drain();
      model.expect_events(0, 1, 0);
    endtask

    task expect_fill_order(line_t expected [$], string where);
      if (fill_log.size() != expected.size()) begin
        fail($sformatf("%s: %0d fills, expected %0d", where, fill_log.size(), expected.size()));
        return;
      end
      foreach (expected[i]) begin
        if (fill_log[i] != expected[i]) begin
          fail($sformatf("%s: fill %0d of line %010h, expected %010h", where, i, fill_log[i], expected[i]));
        end
      end
    endtask

    // workload: warm lines and quads of resident lines

    task warm(int per_set);
      line_t lines [4];
      for (int way = 0; way < per_set; way++) begin
        for (int set = 0; set < 16; set++) begin
          for (int slice = 0; slice < 4; slice++) begin
            lines[slice] = make_line(32'h0000_0100 + 32'(way), set, slice);
            hot.push_back(lines[slice]);
          end
          send(quad_of(4'hF, word_in(lines[0], rng.below(4)), word_in(lines[1], rng.below(4)),
                       word_in(lines[2], rng.below(4)), word_in(lines[3], rng.below(4))));
          model.expect_events(0, 4, 0);
        end
      end
      drain();
    endtask

    // a quad over resident lines with the given numbers of lines and passes
    function tl1_quad hit_quad(int lines_wanted, int passes_wanted, int valid_percent);
      line_t chosen [4];
      int order [4];
      int swap_with;
      int temp;
      int pick;
      logic [3:0] valid;
      logic [159:0] addr;
      tl1_quad quad;
      for (int attempt = 0; attempt < 400; attempt++) begin
        for (int i = 0; i < lines_wanted; i++) begin
          chosen[i] = hot[rng.below(hot.size())];
        end
        for (int i = 0; i < 4; i++) begin
          order[i] = i;
        end
        for (int i = 3; i > 0; i--) begin
          swap_with = rng.below(i + 1);
          temp = order[i];
          order[i] = order[swap_with];
          order[swap_with] = temp;
        end
        valid = 4'b0;
        addr = {rng.next64(), rng.next64(), rng.next64()};
        for (int i = 0; i < 4; i++) begin
          if (i < lines_wanted) begin
            pick = i;
          end else if (rng.chance(valid_percent)) begin
            pick = rng.below(lines_wanted);
          end else begin
            continue;
          end
          valid[order[i]] = 1'b1;
          if (i >= lines_wanted && rng.chance(25)) begin
            addr[40 * order[i] +: 40] = addr[40 * order[rng.below(lines_wanted)] +: 40];
          end else begin
            addr[40 * order[i] +: 40] = word_in(chosen[pick], rng.below(4));
          end
        end
        quad = new(valid, addr);
        if (quad.lines == lines_wanted && quad.passes == passes_wanted) begin
          return quad;
        end
      end
      fail($sformatf("no quad of %0d lines in %0d passes found", lines_wanted, passes_wanted));
      return null;
    endfunction

    task test_workload();
      longint start_responses;
      longint start_cycle;
      int window;
      int rate;
      int per_set;
      int kind;
      longint stream_start;
      real stream_start_ns;
      real stream_end_ns;
      per_set = WAYS < 2 ? WAYS : 2;
      warm(per_set);
      check_counters("after warming");
      if (fills_taken != longint'(64 * per_set)) begin
        fail($sformatf("%0d fills to warm %0d lines", fills_taken, 64 * per_set));
      end

      // steady stream of one-pass quads
      stream_start_ns = now_ns;
      exact_ready = 1'b1;
      fills_forbidden = 1'b1;
      window = 2000;
      stream_start = captures;
      for (int i = 0; i < window + 120; i++) begin
        send(hit_quad(rng.chance(40) ? 1 : 2, 1, 90));
      end
      while (captures < stream_start + 40) begin
        tick();
      end
      start_responses = responses;
      start_cycle = cycle;
      tick(window);
      rate = int'((responses - start_responses) * 1000 / (cycle - start_cycle));
      drain();

      // mixed stream with quads of three and four lines inserted
      for (int i = 0; i < 4000; i++) begin
        kind = rng.below(100);
        if (kind < 8) begin
          send(hit_quad(3, 2, 60));
          send(hit_quad(3, 2, 60));
          send(hit_quad(1, 1, 90));
        end else if (kind < 16) begin
          send(hit_quad(3, 2, 60));
        end else if (kind < 22) begin
          send(hit_quad(4, 2, 100));
        end else if (kind < 24) begin
          for (int j = 0; j < 8; j++) begin
            send(hit_quad(3, 2, 70));
          end
        end else begin
          send(hit_quad(rng.chance(40) ? 1 : 2, 1, 90));
        end
      end
      drain(0);
      stream_end_ns = now_ns;
      tick(16);
      exact_ready = 1'b0;
      fills_forbidden = 1'b0;
      check_counters("after the hit streams");
      check_interrupt("after the hit streams");

      $display("FIGURE hit_quads_per_kcycle %0d", rate);
      $display("FIGURE hit_latency_cycles %0d", timed_latency_max);
      $display("FIGURE hit_stream_start_ns %0d", longint'(stream_start_ns));
      $display("FIGURE hit_stream_end_ns %0d", longint'(stream_end_ns));
      if (rate < 1000) begin
        fail($sformatf("hit stream answered %0d quads per 1000 cycles", rate));
      end
      if (timed_latency_max > 10 || timed_latency_max == 0) begin
        fail($sformatf("largest conflict-free hit latency %0d", timed_latency_max));
      end
    endtask

    // random traffic

    function void build_pool(int slices [$], int sets [$], int tags);
      foreach (slices[i]) begin
        foreach (sets[j]) begin
          set_used[slices[i] * 16 + sets[j]] = 1'b1;
          for (int t = 0; t < tags; t++) begin
            pool.push_back(make_line(32'h0000_2000 + 32'(t * 16 + j), sets[j], slices[i]));
          end
        end
      end
    endfunction

    function tl1_quad random_quad(int empty_percent, int same_word_percent, int same_line_percent);
      logic [3:0] valid;
      logic [159:0] addr;
      int lanes;
      int previous [$];
      int other;
      int choice;
      tl1_quad quad;
      addr = {rng.next64(), rng.next64(), rng.next64()};
      valid = 4'b0;
      if (!rng.chance(empty_percent)) begin
        lanes = rng.range(1, 4);
        for (int i = 0; i < 4; i++) begin
          if (rng.below(4 - i) < lanes - previous.size()) begin
            valid[i] = 1'b1;
            choice = rng.below(100);
            if (previous.size() > 0 && choice < same_word_percent) begin
              other = previous[rng.below(previous.size())];
              addr[40 * i +: 40] = addr[40 * other +: 40];
            end else if (previous.size() > 0 && choice < same_word_percent + same_line_percent) begin
              other = previous[rng.below(previous.size())];
              addr[40 * i +: 40] = word_in(line_of(addr[40 * other +: 40]), rng.below(4));
            end else begin
              addr[40 * i +: 40] = word_in(pool[rng.below(pool.size())], rng.below(4));
            end
            previous.push_back(i);
          end
        end
      end
      quad = new(valid, addr);
      return quad;
    endfunction


    // register reads beside the traffic: ID exact, counters and sticky bits only grow
    task background_reads();
      logic [31:0] value;
      logic [31:0] last [COUNTERS];
      logic [31:0] last_status;
      int pick;
      for (int i = 0; i < COUNTERS; i++) begin
        last[i] = '0;
      end
      last_status = '0;
      while (reads_running) begin
        tick(rng.range(10, 120));
        pick = rng.below(COUNTERS + 3);
        if (pick < COUNTERS) begin
          reg_read(counter_offset(pick), value);
          if (value < last[pick]) begin
            fail($sformatf("%s went down from %0d to %0d", counter_name(pick), last[pick], value));
          end
          last[pick] = value;
        end else if (pick == COUNTERS) begin
          reg_expect(REG_ID, ID_VALUE, "during traffic");
        end else if (pick == COUNTERS + 1) begin
          reg_read(REG_STATUS, value);
          // a fill is outstanding only while issue is stopped
          if (value[31:2] != 30'b0 || value[1:0] == 2'b01) begin
            fail($sformatf("STATUS %h: reserved bits, or FILL_BUSY without STOPPED", value));
          end
          hit_cover($sformatf("status_read_%b", value[1:0]));
        end else begin
          reg_read(REG_IRQ_STATUS, value);
          if ((last_status & ~value) != 32'b0 || value[31:4] != 28'b0) begin
            fail($sformatf("IRQ_STATUS %h after %h with no clear", value, last_status));
          end
          last_status = value;
        end
        hit_cover("register_read_during_traffic");
      end
    endtask

    task test_random();
      int profile;
      int quads;
      int slices [$];
      int sets [$];
      profile = (seed - 1) % 3;
      memory.error_percent = 15;
      model.counts_relational = 1'b1;
      set_mask(4'b1011);
      case (profile)
        0: begin
          slices = {0, 1, 2, 3};
          sets = {0, 1, 6, 11};
          build_pool(slices, sets, WAYS + 2);
          l2_ar_percent = 70;
          l2_hold_percent = 2;
          l2_hold_max = 20;
          l2_latency_min = 1;
          l2_latency_max = 12;
          l2_gap_max = 3;
          l2_rlast_noise = 1'b1;
          quads = 2500;
        end
        1: begin
          slices = {1, 2};
          sets = {3, 4};
          build_pool(slices, sets, WAYS + 1);
          l2_ar_percent = 40;
          l2_hold_percent = 10;
          l2_hold_max = 60;
          l2_latency_min = 2;
          l2_latency_max = 30;
          l2_gap_max = 6;
          quads = 1500;
        end
        default: begin
          slices = {0};
          sets = {0, 2, 1};
          build_pool(slices, sets, WAYS + 1);
          l2_ar_percent = 90;
          l2_latency_min = 1;
          l2_latency_max = 4;
          l2_gap_max = 1;
          quads = 2000;
        end
      endcase
      memory.set_line_resp(pool[0], {RESP_DECERR, RESP_OKAY, RESP_SLVERR, RESP_OKAY});
      memory.set_line_resp(pool[pool.size() - 1], {RESP_EXOKAY, RESP_EXOKAY, RESP_EXOKAY, RESP_EXOKAY});
      reads_running = 1'b1;
      fork
        background_reads();
      join_none
      for (int i = 0; i < quads; i++) begin
        while (stimulus.size() > 2) begin
          tick();
        end
        send(random_quad(4, 20, 25), rng.chance(70) ? 0 : cycle + rng.range(1, 6));
      end
      drain();
      reads_running = 1'b0;
      tick(300);
      check_counters("end of random traffic");
      check_interrupt("end of random traffic");
    endtask


    // ECC: one injection per fill of a fresh line
    task ecc_case(int bit_a, int bit_b, bit two_flips, bit poisoned, bit thorough = 1'b1);
      line_t line;
      int bank;
      int other;
      logic [7:0] codes;
      logic [31:0] value;
      tl1_quad quad;
      line = fresh_line();
      bank = rng.below(4);
      other = (bank + 1 + rng.below(3)) % 4;
      codes = 8'b0;
      for (int beat = 0; beat < 4; beat++) begin
        if (poisoned && beat == bank) begin
          codes[2 * beat +: 2] = rng.chance(50) ? RESP_SLVERR : RESP_DECERR;
        end else begin
          codes[2 * beat +: 2] = rng.chance(30) ? RESP_EXOKAY : RESP_OKAY;
        end
      end
      memory.set_line_resp(line, codes);
      value = {1'b1, 10'b0, 2'(bank), two_flips, 9'(bit_b), 9'(bit_a)};
      reg_write(REG_INJ_DATA, value);
      reg_expect(REG_INJ_DATA, value, "armed");
      model.data_injection_armed = 1'b1;
      model.data_injection = value;

      // The miss, then a hit on the other reg_clk phase. Each lane's decoder
      // sees the upset word once.
      quad = quad_of(4'b0111, word_in(line, bank), word_in(line, bank), word_in(line, other), word_t'(rng.next64()));
      send_at_parity(quad, 0);
      model.expect_events(0, 1, 0);
      quad = quad_of(4'b1101, word_in(line, other), word_t'(rng.next64()), word_in(line, bank), word_in(line, bank));
      send_at_parity(quad, 1);
      reg_expect(REG_INJ_DATA, {1'b0, value[30:0]}, "after its fill");
      if (thorough) begin
        check_counters($sformatf("ECC flip %0d/%0d double %0d poison %0d", bit_a, bit_b, two_flips, poisoned));
        check_interrupt($sformatf("ECC flip %0d/%0d double %0d poison %0d", bit_a, bit_b, two_flips, poisoned));
        clear_interrupts();
        tick(7);
        if (irq_pin !== 1'b0) begin
          fail("irq still high seven cycles after IRQ_STATUS was cleared");
        end
      end
      hit_cover(poisoned ? "ecc_poisoned_word" : "ecc_clean_word");
    endtask

    task test_ecc();
      set_mask(4'hF);

      // every stored bit, on clean and on poisoned words; counters and
      // interrupt are read after each check-word bit and every eighth data bit
      for (int poisoned = 0; poisoned < 2; poisoned++) begin
        for (int index = 0; index < STORED_BITS; index++) begin
          ecc_case(index, 0, 1'b0, poisoned[0], index >= CHECK_BASE || index % 8 == 7);
        end
      end

      // two flips inside one code
      ecc_case(3, 100, 1'b1, 1'b0);
      ecc_case(0, 127, 1'b1, 1'b0);
      ecc_case(CHECK_BASE + 0, 5, 1'b1, 1'b0);
      ecc_case(CHECK_BASE + 8, CHECK_BASE + 2, 1'b1, 1'b0);
      ecc_case(130, 250, 1'b1, 1'b0);
      ecc_case(255, POISON_BIT, 1'b1, 1'b0);
      ecc_case(CHECK_BASE + 9, 200, 1'b1, 1'b0);
      ecc_case(CHECK_BASE + 17, CHECK_BASE + 12, 1'b1, 1'b0);

      // one flip in each code, and the unused check bits
      ecc_case(10, 200, 1'b1, 1'b0);
      ecc_case(CHECK_BASE + 3, CHECK_BASE + 15, 1'b1, 1'b0);
      ecc_case(120, POISON_BIT, 1'b1, 1'b0);
      ecc_case(120, POISON_BIT, 1'b1, 1'b1);
      ecc_case(CHECK_BASE + 19, CHECK_BASE + 20, 1'b1, 1'b0);
      ecc_case(CHECK_BASE + 20, 77, 1'b1, 1'b1);

      // a poisoned word with no upset
      for (int i = 0; i < 2; i++) begin
        ecc_case(CHECK_BASE + 19, 0, 1'b0, 1'b1);
      end
    endtask

    int tag_slices [$];

    // The tag cases take their sets from two slices. A random pick could
    // use up one slice's 16 sets, so the one with more unused sets is taken,
    // and a tie is broken at random.
    function int tag_slice();
      int chosen;
      int room;
      chosen = tag_slices[rng.below(tag_slices.size())];
      room = free_sets(chosen, 0) + free_sets(chosen, 1);
      foreach (tag_slices[i]) begin
        if (free_sets(tag_slices[i], 0) + free_sets(tag_slices[i], 1) > room) begin
          chosen = tag_slices[i];
          room = free_sets(chosen, 0) + free_sets(chosen, 1);
        end
      end
      return chosen;
    endfunction

    // tag re-check: an upset written with the next fill. A younger quad
    // either hits a resident line of the same set (mode 1), which the fault's
    // invalidation then removes, or misses a line of another set (mode 2),
    // whose fill must wait until the faulted quad is done. In mode 3 the
    // upset turns the filled tag into that of the resident line, so that one
    // copy holds it twice.
    task tag_case(int bit_index, bit shadow, int mode);
      line_t line;
      line_t other;
      line_t expected [$];
      int first_fill;
      int set;
      int slice;
      logic [31:0] value;
      slice = tag_slice();
      set = free_set(slice);
      line = fresh_line(slice, set);
      other = fresh_line(slice, mode == 2 ? free_set(slice) : set);
      if (mode == 3) begin
        line = {other[37:6] ^ (32'b1 << bit_index), other[5:0]};
      end
      clean_line(line);
      clean_line(other);
      if (mode == 1 || mode == 3) begin
        fill_line_now(other, 2);
      end
      value = {1'b1, 22'b0, shadow, 2'b0, 6'(bit_index)};
      reg_write(REG_INJ_TAG, value);
      reg_expect(REG_INJ_TAG, value, "armed");
      model.set_unknown[set_key(line)] = 1'b1;
      first_fill = fill_log.size();
      send(quad_of(4'b0101, word_in(line, 0), word_t'(rng.next64()), word_in(line, 3), '0));
      if (mode != 0) begin
        send(quad_of(4'b0011, word_in(other, 1), word_in(other, 2), '0, '0));
      end
      drain();
      reg_expect(REG_INJ_TAG, {1'b0, value[30:0]}, "after its fill");

      // The faulted lookup is the first after the fill, at offset 4, so it is
      // not raced. In modes 1 and 3 the younger hit lands at offset 3 and would
      // be raced, but the older fault squashes it first, so no race counts.
      expected = {};
      for (int i = 0; i < first_fill; i++) begin
        expected.push_back(fill_log[i]);
      end
      expected.push_back(line);
      expected.push_back(line);
      if (mode != 0) begin
        expected.push_back(other);
      end
      expect_fill_order(expected, $sformatf("tag flip %0d copy %0d mode %0d", bit_index, shadow, mode));
      model.expect_events(0, mode != 0 ? 4 : 3, 1);
      check_counters($sformatf("tag flip %0d copy %0d mode %0d", bit_index, shadow, mode));
      check_interrupt("after a re-check fault");
      clear_interrupts();

      // both lines now hit
      expected = fill_log;
      send(quad_of(4'b1001, word_in(line, 1), '0, '0, word_in(line, 2)));
      if (mode != 0) begin
        send(quad_of(4'b0001, word_in(other, 0), '0, '0, '0));
      end
      drain();
      expect_fill_order(expected, "hits after the refill");
      check_counters("hits after the refill");
      hit_cover(shadow ? "tag_upset_shadow" : "tag_upset_primary");
      hit_cover($sformatf("tag_upset_mode%0d", mode));
    endtask

    // Lines that are not resident, one quad each, back to back. Each misses
    // and is filled in turn, and no hit meets a fill's window.
    task fill_stream(line_t lines [$], string where);
      line_t expected [$];
      expected = fill_log;
      foreach (lines[i]) begin
        send(lane0_quad(lines[i], rng.below(4)));
        expected.push_back(lines[i]);
      end
      drain();
      model.expect_events(0, lines.size(), 0);
      expect_fill_order(expected, where);
    endtask

    // Lines of one slice and set as hits, up to four lines a quad, each lane
    // in its own bank. A fill among them fails the run.
    task hit_lines(line_t lines [$]);
      logic [3:0] valid;
      logic [159:0] addr;
      fills_forbidden = 1'b1;
      for (int first = 0; first < lines.size(); first += 4) begin
        valid = 4'b0;
        addr = {rng.next64(), rng.next64(), rng.next64()};
        for (int lane = 0; lane < 4 && first + lane < lines.size(); lane++) begin
          valid[lane] = 1'b1;
          addr[40 * lane +: 40] = word_in(lines[first + lane], lane);
        end
        send(quad_of(valid, addr[39:0], addr[79:40], addr[119:80], addr[159:120]));
      end
      drain();
      fills_forbidden = 1'b0;
    endtask

    // Every way of every set of one slice holds a line, and a fault in one
    // set must invalidate that set alone: its lines miss once each, and the
    // other sets' lines and the lines of that set in the other slices still
    // hit. A second fault, in another slice, must leave this slice alone.
    task invalidation_sweep(int slice);
      line_t lines [16][$];
      line_t stream [$];
      line_t expected [$];
      line_t twins [$];
      line_t faulted;
      int target;
      int other_target;
      int other_slice;
      logic [31:0] value;
      for (int set = 0; set < 16; set++) begin
        set_used[slice * 16 + set] = 1'b1;
        for (int way = 0; way < WAYS; way++) begin
          lines[set].push_back(make_line(32'h0007_0000 + 32'(way), set, slice));
          stream.push_back(lines[set][way]);
        end
      end
      fill_stream(stream, "filling every way of one slice");
      for (int set = 0; set < 16; set++) begin
        hit_lines(lines[set]);
      end
      check_counters("every way of one slice filled");

      target = rng.below(16);
      for (int other = 1; other < 4; other++) begin
        set_used[((slice + other) % 4) * 16 + target] = 1'b1;
        twins.push_back(make_line(32'h0007_0200, target, (slice + other) % 4));
      end
      fill_stream(twins, "the faulted set in the other slices");
      faulted = make_line(32'h0007_0100, target, slice);
      value = {1'b1, 22'b0, rng.chance(50), 2'b0, 6'(rng.below(33))};
      reg_write(REG_INJ_TAG, value);
      model.set_unknown[set_key(faulted)] = 1'b1;
      expected = fill_log;
      expected.push_back(faulted);
      expected.push_back(faulted);
      send(lane0_quad(faulted, 0));
      drain();
      model.expect_events(0, 3, 1);
      expect_fill_order(expected, "fault in a full slice");
      check_counters("fault in a full slice");
      clear_interrupts();

      for (int set = 0; set < 16; set++) begin
        if (set == target) begin
          fill_stream(lines[set], "lines of the invalidated set");
        end else begin
          hit_lines(lines[set]);
        end
      end
      foreach (twins[i]) begin
        hit_lines({twins[i]});
      end
      check_counters("after the invalidation of one set");

      other_slice = (slice + 1 + rng.below(3)) % 4;
      other_target = (target + 1 + rng.below(15)) % 16;
      set_used[other_slice * 16 + other_target] = 1'b1;
      faulted = make_line(32'h0007_0300, other_target, other_slice);
      value = {1'b1, 22'b0, rng.chance(50), 2'b0, 6'(rng.below(33))};
      reg_write(REG_INJ_TAG, value);
      model.set_unknown[set_key(faulted)] = 1'b1;
      expected = fill_log;
      expected.push_back(faulted);
      expected.push_back(faulted);
      send(lane0_quad(faulted, 0));
      drain();
      model.expect_events(0, 3, 1);
      expect_fill_order(expected, "fault in another slice");
      hit_lines(lines[other_target]);
      check_counters("after a fault in another slice");
      clear_interrupts();
      hit_cover("invalidation_of_one_set_in_a_full_slice");
    endtask

    // A fault on port 1 alone. The quad's first pass takes the resident line
    // X and the missing line, its second pass the resident line Y, which is
    // in bank conflict with X. After the fill the replay looks up Y on port 0
    // and the upset line on port 1, and only port 1 fails.
    task port1_fault_case(int bit_index, bit shadow);
      line_t first_line;
      line_t second_line;
      line_t line;
      line_t expected [$];
      int slice;
      int parity;
      slice = tag_slice();
      parity = free_sets(slice, 0) >= 2 ? 0 : 1;
      first_line = fresh_line(slice, free_set(slice, parity));
      second_line = fresh_line(slice, free_set(slice, parity));
      line = fresh_line(slice, free_set(slice));
      clean_line(line);
      fill_line_now(first_line);
      fill_line_now(second_line);
      reg_write(REG_INJ_TAG, {1'b1, 22'b0, shadow, 2'b0, 6'(bit_index)});
      model.set_unknown[set_key(line)] = 1'b1;
      expected = fill_log;
      expected.push_back(line);
      expected.push_back(line);
      send(quad_of(4'b0111, word_in(first_line, 0), word_in(second_line, 0), word_in(line, 1), word_t'(rng.next64())));
      drain();
      model.expect_events(0, 3, 1);
      expect_fill_order(expected, $sformatf("tag flip %0d copy %0d on port 1", bit_index, shadow));
      check_counters($sformatf("tag flip %0d copy %0d on port 1", bit_index, shadow));
      check_interrupt("after a re-check fault on port 1");
      clear_interrupts();
      hit_cover("tag_upset_port1");
    endtask

    // A fill that writes a cleared valid bit into the primary copy, in every
    // way of every set of one slice. With j lines resident the injected fill
    // takes one of the remaining invalid ways, so j runs from 0 to WAYS - 1;
    // after each fault the set holds only the refilled line.
    task valid_sweep(int slice);
      line_t stream [$];
      line_t line;
      line_t expected [$];
      int resident;
      for (int set = 0; set < 16; set++) begin
        set_used[slice * 16 + set] = 1'b1;
        resident = 0;
        for (int lines = 0; lines < WAYS; lines++) begin
          stream = {};
          while (resident < lines) begin
            stream.push_back(fresh_line(slice, set));
            resident++;
          end
          if (stream.size() > 0) begin
            fill_stream(stream, "lines before a valid-bit upset");
          end
          reg_write(REG_INJ_TAG, {1'b1, 22'b0, 1'b0, 2'b0, 6'd32});
          line = fresh_line(slice, set);
          model.set_unknown[set_key(line)] = 1'b1;
          expected = fill_log;
          expected.push_back(line);
          expected.push_back(line);
          send(lane0_quad(line, rng.below(4)));
          drain();
          model.expect_events(0, 3, 1);
          expect_fill_order(expected, $sformatf("primary valid bit cleared with %0d lines in set %0d", lines, set));
          resident = 1;
        end
        check_counters($sformatf("primary valid bits cleared in set %0d", set));
      end
      reg_expect(REG_INJ_TAG, {26'b0, 6'd32}, "after the valid-bit upsets");
      clear_interrupts();
      hit_cover("valid_bit_upset_in_every_way");
    endtask

    // Two re-check faults in one pass, on lines of two slices. The quad
    // names A, B and L, where A is resident and B is in bank conflict with A,
    // so its passes are (A, L) and then (B). L is filled with an upset, and
    // the replayed pass (B, L) misses B on port 0, so L's re-check is not
    // judged. B is then filled with an upset of its shadow copy, which keeps
    // its primary hit, and the next replay of (B, L) fails on both ports.
    // The fills are L, B, B, L whether the first fault invalidates L's set
    // as well as B's or L faults once more first. Which of the two happens,
    // and so CNT_FAULT, is left open by the interface.
    task two_fault_case(bit same_set);
      line_t a;
      line_t b;
      line_t line;
      line_t expected [$];
      tl1_quad quad;
      int first_slice;
      int second_slice;
      int set_a;
      int set_b;
      int set_l;
      int first_fill;
      int failures_before;
      logic [31:0] value;
      logic [31:0] start_count [COUNTERS];
      int fault_rise;
      int replay_rise;
      string where;
      failures_before = failures;
      where = $sformatf("two faults in one pass, %s set numbers", same_set ? "equal" : "different");
      first_slice = tag_slice();
      second_slice = tag_slices[0] == first_slice ? tag_slices[1] : tag_slices[0];
      if (same_set) begin
        set_b = free_set_pair(first_slice, second_slice);
        set_l = set_b;
      end else begin
        set_b = free_set(first_slice);
        set_l = -1;
        for (int set = 0; set < 16 && set_l < 0; set++) begin
          if (!set_used[second_slice * 16 + set] && set != set_b) begin
            set_l = set;
          end
        end
        if (set_l < 0) begin
          fail($sformatf("no unused set left in slice %0d", second_slice));
          return;
        end
        set_used[second_slice * 16 + set_l] = 1'b1;
      end
      set_a = free_set(first_slice, set_b % 2);
      a = fresh_line(first_slice, set_a);
      b = fresh_line(first_slice, set_b);
      line = fresh_line(second_slice, set_l);
      clean_line(a);
      clean_line(b);
      clean_line(line);
      fill_line_now(a);
      check_counters({where, ", before"});
      for (int i = 0; i < COUNTERS; i++) begin
        start_count[i] = counter_read[i];
      end

      value = {1'b1, 22'b0, rng.chance(50), 2'b0, 6'(rng.below(33))};
      reg_write(REG_INJ_TAG, value);
      reg_expect(REG_INJ_TAG, value, "armed for L");
      model.set_unknown[set_key(b)] = 1'b1;
      model.set_unknown[set_key(line)] = 1'b1;
      first_fill = fill_log.size();
      quad = quad_of(4'b0111, word_in(a, 0), word_in(b, 0), word_in(line, rng.below(4)), word_t'(rng.next64()));
      if (quad.passes != 2) begin
        fail($sformatf("%s: model splits the quad into %0d passes", where, quad.passes));
      end
      send(quad);
      send(quad_of(4'b0001, word_in(a, 1), '0, '0, '0));

      // B's fill waits for its data until the second upset is armed
      while ((fill_log.size() < first_fill + 1 || fill_active) && busy()) begin
        tick();
      end
      l2_pause = 1'b1;
      while (fill_log.size() < first_fill + 2 && busy()) begin
        tick();
      end
      reg_expect(REG_INJ_TAG, {1'b0, value[30:0]}, "after L's fill");
      value = {1'b1, 22'b0, 1'b1, 2'b0, 6'(rng.below(33))};
      reg_write(REG_INJ_TAG, value);
      reg_expect(REG_INJ_TAG, value, "armed for B");
      l2_pause = 1'b0;
      drain();
      reg_expect(REG_INJ_TAG, {1'b0, value[30:0]}, "after B's fill");

      expected = {};
      for (int i = 0; i < first_fill; i++) begin
        expected.push_back(fill_log[i]);
      end
      expected.push_back(line);
      expected.push_back(b);
      expected.push_back(b);
      expected.push_back(line);
      expect_fill_order(expected, where);

      // one replay for each fill and each fault, and no race
      read_counters();
      fault_rise = int'(counter_read[CNT_FAULT] - start_count[CNT_FAULT]);
      replay_rise = int'(counter_read[CNT_REPLAY] - start_count[CNT_REPLAY]);
      $display("tl1_tb: %s: CNT_FAULT +%0d CNT_REPLAY +%0d", where, fault_rise, replay_rise);
      // the second slice joins the first invalidation only on an equal set number
      if (fault_rise != (same_set ? 1 : 2)) begin
        fail($sformatf("%s: CNT_FAULT rose by %0d, expected %0d", where, fault_rise, same_set ? 1 : 2));
      end
      if (replay_rise != fill_log.size() - first_fill + fault_rise) begin
        fail($sformatf("%s: CNT_REPLAY rose by %0d with %0d fills and CNT_FAULT up by %0d", where, replay_rise,
                       fill_log.size() - first_fill, fault_rise));
      end
      model.expect_events(0, replay_rise, fault_rise);
      check_counters(where);
      check_interrupt(where);
      clear_interrupts();

      // every line now hits
      hit_lines({a});
      hit_lines({b});
      hit_lines({line});
      check_counters({where, ", hits afterwards"});
      if (failures == failures_before) begin
        hit_cover(same_set ? "two_faults_equal_sets" : "two_faults_different_sets");
      end
    endtask

    task test_recheck();
      int invalidated;
      int upset;
      set_mask(4'b0100);
      invalidated = rng.below(4);
      upset = (invalidated + 1 + rng.below(3)) % 4;
      for (int slice = 0; slice < 4; slice++) begin
        if (slice != invalidated && slice != upset) begin
          tag_slices.push_back(slice);
        end
      end
      invalidation_sweep(invalidated);
      valid_sweep(upset);
      two_fault_case(1'b1);
      two_fault_case(1'b0);
      tag_case(0, 1'b1, 0);
      tag_case(31, 1'b1, 1);
      tag_case(32, 1'b1, 0);
      tag_case(32, 1'b1, 1);
      tag_case(32, 1'b0, 0);
      tag_case(32, 1'b0, 1);
      tag_case(7, 1'b0, 0);
      tag_case(19, 1'b0, 1);
      tag_case(13, 1'b1, 1);
      tag_case(5, 1'b1, 2);
      tag_case(32, 1'b0, 2);
      tag_case(24, 1'b0, 2);
      tag_case(3, 1'b0, 3);
      tag_case(20, 1'b1, 3);
      port1_fault_case(9, 1'b1);
      port1_fault_case(32, 1'b0);
    endtask

    // Fill race. After a miss on line A of set s, the quads behind A are
    // replayed in the cycles after A's own lookup, which is at offset 4 of the
    // fill's window. So the first, second and third quad behind A read the
    // tags at offsets 3, 2 and 1. Filler hits in other sets move a hit on set s
    // to the offset wanted and keep it the oldest race of its replay.
    line_t race_filler [4];

    function int free_set_pair(int slice, int other_slice);
      for (int set = 0; set < 16; set++) begin
        if (!set_used[slice * 16 + set] && !set_used[other_slice * 16 + set]) begin
          set_used[slice * 16 + set] = 1'b1;
          set_used[other_slice * 16 + set] = 1'b1;
          return set;
        end
      end
      fail($sformatf("no set left unused in both slices %0d and %0d", slice, other_slice));
      return 0;
    endfunction

    function int free_sets(int slice, int parity);
      int count;
      count = 0;
      for (int set = parity; set < 16; set += 2) begin
        if (!set_used[slice * 16 + set]) begin
          count++;
        end
      end
      return count;
    endfunction

    function tl1_quad lane0_quad(line_t line, int bank);
      return quad_of(4'b0001, word_in(line, bank), '0, '0, '0);
    endfunction

    task race_scenario(int scenario, int slice);
      line_t missing;
      line_t other_line;
      line_t near;
      line_t far;
      line_t farther;
      line_t twin;
      line_t first_line;
      line_t middle;
      line_t expected [$];
      tl1_quad quads [$];
      int set;
      int parity;
      int raced;
      bit one_pass;
      int failures_before;
      string name;
      string where;
      longint first_answer;

      failures_before = failures;
      near = race_filler[slice];
      far = race_filler[(slice + 1) % 4];
      farther = race_filler[(slice + 2) % 4];
      if (scenario == 6) begin
        set = free_set_pair(slice, (slice + 1) % 4);
      end else if (scenario == 9) begin
        parity = free_sets(slice, 0) >= 3 ? 0 : 1;
        set = free_set(slice, parity);
      end else begin
        set = free_set(slice);
      end
      missing = fresh_line(slice, set);
      other_line = fresh_line(slice, set);
      fill_line_now(other_line);
      raced = -1;
      one_pass = 1'b1;
      case (scenario)
        0: begin
          quads = {lane0_quad(missing, 0), lane0_quad(other_line, 1)};
          raced = 1;
          name = "race_offset3_other_way";
        end
        1: begin
          quads = {lane0_quad(missing, 0), lane0_quad(near, 2), lane0_quad(other_line, 1)};
          raced = 2;
          name = "race_offset2_other_way";
        end
        2: begin
          quads = {lane0_quad(missing, 0), lane0_quad(far, 3), lane0_quad(near, 1), lane0_quad(other_line, 2)};
          raced = 3;
          name = "race_offset1_other_way";
        end
        3: begin
          quads = {lane0_quad(missing, 0), lane0_quad(far, 3), lane0_quad(near, 1), lane0_quad(farther, 2),
                   lane0_quad(other_line, 3)};
          name = "race_offset0_other_way_not_raced";
        end
        4: begin
          // both lines in one pass, on the two ports
          quads = {quad_of(4'b0011, word_in(missing, 0), word_in(other_line, 1), '0, '0)};
          name = "race_offset4_other_way_not_raced";
        end
        5: begin
          quads = {lane0_quad(missing, 0), lane0_quad(missing, 1)};
          raced = 1;
          name = "race_offset3_same_way";
        end
        6: begin
          // the filler has set s in the next slice, which the fill does not write
          twin = fresh_line((slice + 1) % 4, set);
          fill_line_now(twin);
          quads = {lane0_quad(missing, 0), lane0_quad(twin, 1), lane0_quad(missing, 2)};
          raced = 2;
          name = "race_offset2_same_way";
        end
        7: begin
          quads = {lane0_quad(missing, 0), lane0_quad(far, 3), lane0_quad(near, 1), lane0_quad(missing, 3)};
          raced = 3;
          name = "race_offset1_same_way";
        end
        8: begin
          quads = {lane0_quad(missing, 0), lane0_quad(far, 3), lane0_quad(near, 1), lane0_quad(farther, 2),
                   lane0_quad(missing, 1)};
          name = "race_offset0_same_way_not_raced";
        end
        9: begin
          // Lanes: first line bank 0, middle line banks 0 and 1, missing line
          // bank 1, all in sets of one parity. The first pass takes the first
          // and the missing line, the second the middle line. After the fill
          // the middle line is replayed first and the missing line second, at
          // offset 3, as the oldest race.
          first_line = fresh_line(slice, free_set(slice, parity));
          middle = fresh_line(slice, free_set(slice, parity));
          fill_line_now(first_line);
          fill_line_now(middle);
          quads = {quad_of(4'b1111, word_in(first_line, 0), word_in(middle, 0), word_in(middle, 1),
                           word_in(missing, 1)),
                   lane0_quad(other_line, 3)};
          raced = 0;
          one_pass = 1'b0;
          name = "race_offset3_same_way_in_missed_quad";
        end
        10: begin
          // one bank, so the resident line takes the second pass
          quads = {quad_of(4'b0011, word_in(missing, 0), word_in(other_line, 0), '0, '0)};
          raced = 0;
          one_pass = 1'b0;
          name = "race_offset3_other_way_in_missed_quad";
        end
        11: begin
          // offsets 3 and 2 both race; only the older shows
          quads = {lane0_quad(missing, 0), lane0_quad(other_line, 1), lane0_quad(missing, 2)};
          raced = 1;
          name = "race_oldest_of_two";
        end
        12: begin
          // the raced hit on port 1, beside a filler on port 0
          quads = {lane0_quad(missing, 0), quad_of(4'b0011, word_in(near, 2), word_in(other_line, 1), '0, '0)};
          raced = 1;
          name = "race_offset3_other_way_port1";
        end
        default: begin
          quads = {lane0_quad(missing, 0), lane0_quad(far, 3),
                   quad_of(4'b0011, word_in(near, 0), word_in(missing, 1), '0, '0)};
          raced = 2;
          name = "race_offset2_same_way_port1";
        end
      endcase
      expected = fill_log;
      expected.push_back(missing);
      foreach (quads[i]) begin
        send(quads[i]);
      end
      drain();
      where = $sformatf("race scenario %0d in slice %0d", scenario, slice);
      model.expect_events(raced >= 0 ? 1 : 0, raced >= 0 ? 2 : 1, 0);
      expect_fill_order(expected, where);
      check_counters(where);

      // A quad replayed without a race is answered one cycle after the quad
      // before it; a raced quad and every quad behind it wait for the race's
      // own replay.
      if (one_pass) begin
        first_answer = quads[0].answered;
        for (int i = 1; i < quads.size() && i < 4; i++) begin
          if ((raced < 0 || i < raced) && quads[i].answered != first_answer + i) begin
            fail($sformatf("%s: quad %0d behind the missed one answered at cycle %0d, expected %0d", where, i,
                           quads[i].answered, first_answer + i));
          end
          if (raced >= 0 && i >= raced && quads[i].answered <= first_answer + i) begin
            fail($sformatf("%s: raced quad %0d answered at cycle %0d, %0d after the missed one", where, i,
                           quads[i].answered, quads[i].answered - first_answer));
          end
        end
      end

      expected = fill_log;
      send(quad_of(4'b0011, word_in(missing, 3), word_in(other_line, 0), '0, '0));
      drain();
      expect_fill_order(expected, $sformatf("hits after %s", where));
      if (failures == failures_before) begin
        hit_cover(name);
      end
    endtask

    task test_race();
      for (int slice = 0; slice < 4; slice++) begin
        race_filler[slice] = fresh_line(slice, free_set(slice));
        fill_line_now(race_filler[slice]);
      end
      for (int round = 0; round < 2; round++) begin
        for (int scenario = 0; scenario < 14; scenario++) begin
          race_scenario(scenario, (scenario + round) % 4);
        end
      end
      check_counters("end of the race scenarios");
    endtask

    // livelock: many lines of one set in one quad, at every WAYS. A replayed
    // miss in the filled set is not raced, because only hits race.
    task livelock_case(int scenario, bit full_set);
      line_t lines [4];
      line_t expected [$];
      line_t fills [$];
      int slice;
      int set;
      int races;
      int failures_before;
      string name;
      failures_before = failures;
      slice = rng.below(4);
      set = free_set(slice);
      for (int i = 0; i < 4; i++) begin
        lines[i] = fresh_line(slice, set);
      end
      if (full_set) begin
        for (int i = 0; i < WAYS; i++) begin
          fill_line_now(fresh_line(slice, set));
        end
      end
      model.set_unknown[set_key(lines[0])] = 1'b1;
      races = 0;
      case (scenario)
        0: begin
          send(quad_of(4'b0111, word_in(lines[0], 0), word_in(lines[1], 1), word_in(lines[2], 2), word_t'(rng.next64())));
          fills = {lines[0], lines[1], lines[2]};
          name = "livelock_three_lines";
        end
        1: begin
          send(quad_of(4'b1111, word_in(lines[0], 0), word_in(lines[1], 1), word_in(lines[2], 2), word_in(lines[3], 3)));
          fills = {lines[0], lines[1], lines[2], lines[3]};
          name = "livelock_four_lines";
        end
        2: begin
          send(quad_of(4'b1111, word_in(lines[0], 2), word_in(lines[1], 2), word_in(lines[2], 2), word_in(lines[3], 2)));
          fills = {lines[0], lines[1], lines[2], lines[3]};
          name = "livelock_four_lines_one_bank";
        end
        3: begin
          lines[1] = fresh_line((slice + 1) % 4, free_set((slice + 1) % 4));
          send(quad_of(4'b0011, word_in(lines[0], 0), word_in(lines[1], 1), '0, '0));
          fills = {lines[0], lines[1]};
          name = "two_misses_in_one_pass";
        end
        4: begin
          // The resident line's hit at offset 3 is raced after the miss on
          // the younger quad has been seen, so the race drops that held fill
          // and the younger line is filled after the race's replay.
          fill_line_now(lines[1]);
          send(quad_of(4'b0001, word_in(lines[0], 0), '0, '0, '0));
          send(quad_of(4'b0001, word_in(lines[1], 1), '0, '0, '0));
          send(quad_of(4'b0001, word_in(lines[2], 2), '0, '0, '0));
          fills = {lines[0], lines[2]};
          races = 1;
          name = "younger_miss_behind_raced_replay";
        end
        default: begin
          // After the second fill the younger quad's line is looked up at
          // offset 3 or 2 (one pass or two for the middle quad), on its own
          // way, and is raced.
          lines[1] = fresh_line(slice, free_set(slice));
          send(quad_of(4'b0001, word_in(lines[0], 0), '0, '0, '0));
          send(quad_of(4'b0011, word_in(lines[1], 1), word_in(lines[0], 1), '0, '0));
          send(quad_of(4'b0001, word_in(lines[1], 3), '0, '0, '0));
          fills = {lines[0], lines[1]};
          races = 1;
          name = "younger_miss_other_set";
        end
      endcase
      expected = fill_log;
      foreach (fills[i]) begin
        expected.push_back(fills[i]);
      end
      drain();
      model.expect_events(races, fills.size() + races, 0);
      expect_fill_order(expected, $sformatf("livelock scenario %0d", scenario));
      check_counters($sformatf("livelock scenario %0d full %0d", scenario, full_set));
      if (failures == failures_before) begin
        hit_cover(name);
        if (full_set) begin
          hit_cover("livelock_full_set");
        end
      end
    endtask

    // Replacement in every set of every slice, filled in rounds of one new
    // line per set. Once a set is full its fill number k goes to way k mod
    // WAYS by the round-robin pointer, whichever invalid ways the first fills
    // took, so after round 2 x WAYS - 1 way j holds the line of round WAYS + j.
    // Round 2 x WAYS then evicts the line of round WAYS and no other.
    task replacement_sweep();
      line_t lines [64][$];
      line_t stream [$];
      int order [64];
      int swap_with;
      int temp;
      for (int key = 0; key < 64; key++) begin
        for (int round = 0; round <= 2 * WAYS; round++) begin
          lines[key].push_back(make_line(32'h0006_0000 + 32'(round), key % 16, key / 16));
        end
        order[key] = key;
      end

      // rounds in a new order each, so that no set is always written last
      for (int round = 0; round <= 2 * WAYS; round++) begin
        for (int i = 63; i > 0; i--) begin
          swap_with = rng.below(i + 1);
          temp = order[i];
          order[i] = order[swap_with];
          order[swap_with] = temp;
        end
        stream = {};
        foreach (order[i]) begin
          stream.push_back(lines[order[i]][round]);
        end
        fill_stream(stream, $sformatf("replacement round %0d", round));
      end
      check_counters("replacement rounds");

      for (int key = 0; key < 64; key++) begin
        hit_lines(lines[key][WAYS + 1:2 * WAYS]);
      end
      stream = {};
      foreach (order[i]) begin
        stream.push_back(lines[order[i]][WAYS]);
      end
      fill_stream(stream, "the evicted lines");
      check_counters("after the evicted lines");
      hit_cover("replacement_in_every_set");
    endtask

    task test_livelock();
      int sets [$];
      int slices [$];
      replacement_sweep();
      reset(1'b1, 1'b0, 8, 0, 0.2);
      wait_ready(40, "after rst_n");
      foreach (set_used[i]) begin
        set_used[i] = 1'b0;
      end
      set_used[3 * 16 + 9] = 1'b1;
      for (int full = 0; full < 2; full++) begin
        for (int scenario = 0; scenario < 6; scenario++) begin
          livelock_case(scenario, full[0]);
        end
      end

      // a stream of quads over one set, three and four lines each
      slices = {3};
      sets = {9};
      build_pool(slices, sets, WAYS + 2);
      model.counts_relational = 1'b1;
      l2_ar_percent = 80;
      l2_latency_max = 6;
      l2_gap_max = 2;
      for (int i = 0; i < 150; i++) begin
        send(random_quad(0, 5, 10), rng.chance(80) ? 0 : cycle + rng.range(1, 4));
        while (stimulus.size() > 2) begin
          tick();
        end
      end
      drain();
      check_counters("after the one-set stream");
    endtask

    // each counterexample starts from an empty cache
    task restart_empty();
      reset(1'b1, 1'b0, 8, 0, 0.2);
      wait_ready(40, "after rst_n");
      fill_log.delete();
    endtask

    // Ticks until the fill of the given number has been taken, and fails if
    // the quad was not answered by then.
    task expect_answered_before_fill(tl1_quad quad, int fill_index, string where);
      longint start;
      start = cycle;
      while (fill_log.size() <= fill_index) begin
        tick();
        if (cycle > start + 4000) begin
          fail($sformatf("%s: fill %0d never taken", where, fill_index));
          return;
        end
      end
      if (quad.answered < 0) begin
        fail($sformatf("%s: fill %0d taken before %s was answered", where, fill_index, quad.describe()));
      end
    endtask

    // the counterexamples of the replay model, in slice 0 set 5
    task test_counterexamples();
      line_t a;
      line_t b;
      line_t c;
      line_t expected [$];
      tl1_quad quad;
      tl1_quad older;
      int failures_before;

      // 1: three lines of one set in one quad
      failures_before = failures;
      a = make_line(32'h0, 5, 0);
      b = make_line(32'h1, 5, 0);
      c = make_line(32'h2, 5, 0);
      send(quad_of(4'b0111, 40'h050, 40'h151, 40'h252, word_t'(rng.next64())));
      drain();
      model.expect_events(0, 3, 0);
      expected = {a, b, c};
      expect_fill_order(expected, "counterexample 1");
      check_counters("counterexample 1");
      if (failures == failures_before) begin
        hit_cover("counterexample_1");
      end

      // 2 as the first revision of the models had it: a younger two-pass
      // quad whose first line misses during the replay
      restart_empty();
      send(quad_of(4'b0001, 40'h050, '0, '0, '0));
      send(quad_of(4'b0011, 40'h250, 40'h150, '0, '0));
      drain();
      model.expect_events(0, 3, 0);
      expected = {a, c, b};
      expect_fill_order(expected, "counterexample 2, first revision");
      check_counters("counterexample 2, first revision");

      // 2: B resident, then a two-pass quad on A and B and a younger quad on
      // C. B is raced at offset 3 after A's fill and C misses at offset 2.
      // The race drops C's held request, so the older quad is answered
      // before C is requested.
      restart_empty();
      failures_before = failures;
      fill_line_now(b);
      older = quad_of(4'b0011, 40'h050, 40'h150, '0, '0);
      if (older.passes != 2) begin
        fail($sformatf("model splits the older quad of counterexample 2 into %0d passes", older.passes));
      end
      send(older);
      send(quad_of(4'b0001, 40'h250, '0, '0, '0));
      expect_answered_before_fill(older, 2, "counterexample 2");
      drain();
      model.expect_events(1, 3, 0);
      expected = {b, a, c};
      expect_fill_order(expected, "counterexample 2");
      check_counters("counterexample 2");
      if (failures == failures_before) begin
        hit_cover("counterexample_2");
      end

      // 3: the second line is taken only when none of its lanes conflicts
      restart_empty();
      failures_before = failures;
      send(quad_of(4'b1101, 40'h050, word_t'(rng.next64()), 40'h250, 40'h251));
      drain();
      model.expect_events(0, 2, 0);
      expected = {a, c};
      expect_fill_order(expected, "counterexample 3");
      check_counters("counterexample 3");

      // the same quad as a hit takes two passes and ten cycles
      exact_ready = 1'b1;
      fills_forbidden = 1'b1;
      quad = quad_of(4'b1101, 40'h050, word_t'(rng.next64()), 40'h250, 40'h251);
      if (quad.passes != 2) begin
        fail($sformatf("model splits counterexample 3 into %0d passes", quad.passes));
      end
      send(quad);
      send(quad_of(4'b0001, 40'h251, '0, '0, '0));
      drain();
      exact_ready = 1'b0;
      fills_forbidden = 1'b0;
      if (failures == failures_before) begin
        hit_cover("counterexample_3");
      end

      // 4: a one-line quad on B and a two-pass quad on B and C right behind
      // it. The younger B is raced on its own way at offset 3, its C misses
      // at offset 2, and the race drops that held request.
      restart_empty();
      failures_before = failures;
      older = quad_of(4'b0001, 40'h150, '0, '0, '0);
      quad = quad_of(4'b0011, 40'h150, 40'h250, '0, '0);
      if (quad.passes != 2) begin
        fail($sformatf("model splits the younger quad of counterexample 4 into %0d passes", quad.passes));
      end
      send(older);
      send(quad);
      expect_answered_before_fill(older, 1, "counterexample 4");
      drain();
      model.expect_events(1, 3, 0);
      expected = {b, c};
      expect_fill_order(expected, "counterexample 4");
      check_counters("counterexample 4");
      if (failures == failures_before) begin
        hit_cover("counterexample_4");
      end

      // 5: A filled with its primary valid bit cleared, so the replayed
      // lookup misses in the primary copy and hits in the shadow. Its
      // re-check faults and the set is invalidated before A is filled again.
      restart_empty();
      failures_before = failures;
      set_mask(4'b0100);
      reg_write(REG_INJ_TAG, 32'h8000_0020);
      reg_expect(REG_INJ_TAG, 32'h8000_0020, "armed");
      model.set_unknown[set_key(a)] = 1'b1;
      send(quad_of(4'b0001, 40'h051, '0, '0, '0));
      drain();
      reg_expect(REG_INJ_TAG, 32'h0000_0020, "after its fill");
      model.expect_events(0, 3, 1);
      expected = {a, a};
      expect_fill_order(expected, "counterexample 5");
      check_counters("counterexample 5");
      check_interrupt("counterexample 5");
      clear_interrupts();
      set_mask(4'b0000);
      if (failures == failures_before) begin
        hit_cover("counterexample_5");
      end
    endtask

    // registers
    function logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strb);
      logic [31:0] result;
      for (int i = 0; i < 4; i++) begin
        result[8 * i +: 8] = strb[i] ? new_value[8 * i +: 8] : old_value[8 * i +: 8];
      end
      return result;
    endfunction

    task check_all_registers(string where);
      reg_expect(REG_ID, ID_VALUE, where);
      reg_expect(REG_CTRL, 32'b0, where);
      reg_expect(REG_STATUS, 32'b0, where);
      reg_expect(REG_INJ_DATA, inj_data_reg, where);
      reg_expect(REG_INJ_TAG, inj_tag_reg, where);
      check_interrupt(where);
      check_counters(where);
    endtask

    // read the word of one line in a quad of lanes all on that word
    function tl1_quad word_quad(word_t word, logic [3:0] valid);
      return quad_of(valid, word, word, word, word);
    endfunction

    task arm_data(int bit_a, int bit_b, bit two_flips, int bank);
      logic [31:0] value;
      value = {1'b1, 10'b0, 2'(bank), two_flips, 9'(bit_b), 9'(bit_a)};
      reg_write(REG_INJ_DATA, value);
      inj_data_reg = {1'b0, value[30:0]};
      model.data_injection_armed = 1'b1;
      model.data_injection = value;
    endtask

    task test_registers();
      logic [11:0] unmapped [$];
      logic [31:0] value;
      logic [31:0] written;
      line_t poisoned_line;
      line_t line;
      line_t first;
      line_t second;
      line_t expected [$];
      int ids [$];
      int state;

      // reset values and unmapped addresses
      check_all_registers("after reset");
      unmapped = {12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h204, 12'h414,
                  12'h800, 12'h804, 12'h810, 12'h814, 12'h840, 12'h844, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_expect(unmapped[i], 32'b0, "unmapped");
      end

      // events, so that counters and status bits are not zero
      poisoned_line = fresh_line();
      memory.set_line_resp(poisoned_line, {RESP_SLVERR, RESP_OKAY, RESP_DECERR, RESP_EXOKAY});
      send(quad_of(4'b0111, word_in(poisoned_line, 0), word_in(poisoned_line, 1), word_in(poisoned_line, 3), '0));
      drain();
      model.expect_events(0, 1, 0);
      fill_line_now(fresh_line());
      check_all_registers("after the first events");

      // writes that change nothing
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_write(REG_CTRL, 32'h0000_0001, 4'b0000);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0000);
      for (int i = 0; i < COUNTERS; i++) begin
        reg_write(counter_offset(i), 32'hFFFF_FFFF);
      end
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      end
      check_all_registers("after writes to read-only and unmapped addresses");
      foreach (unmapped[i]) begin
        reg_expect(unmapped[i], 32'b0, "unmapped after a write");
      end

      // fields
      reg_write(REG_IRQ_MASK, 32'hFFFF_FFFF);
      irq_mask = 4'hF;
      reg_expect(REG_IRQ_MASK, 32'h0000_000F, "all ones written");
      reg_write(REG_INJ_DATA, 32'h7FFF_FFFF);
      inj_data_reg = 32'h001F_FFFF;
      reg_expect(REG_INJ_DATA, inj_data_reg, "all ones written");
      reg_write(REG_INJ_TAG, 32'h7FFF_FFFF);
      inj_tag_reg = 32'h0000_013F;
      reg_expect(REG_INJ_TAG, inj_tag_reg, "all ones written");

      // byte strobes
      for (int strb = 0; strb < 16; strb++) begin
        written = {1'b0, 31'(rng.next64())};
        reg_write(REG_INJ_DATA, written, 4'(strb));
        inj_data_reg = merge_bytes(inj_data_reg, written, 4'(strb)) & 32'h001F_FFFF;
        reg_expect(REG_INJ_DATA, inj_data_reg, $sformatf("after a write with wstrb %b", 4'(strb)));
        written = 32'(rng.next64()) & 32'h7FFF_FFFF;
        reg_write(REG_INJ_TAG, written, 4'(strb));
        inj_tag_reg = merge_bytes(inj_tag_reg, written, 4'(strb)) & 32'h0000_013F;
        reg_expect(REG_INJ_TAG, inj_tag_reg, $sformatf("after a write with wstrb %b", 4'(strb)));
        written = 32'(rng.next64());
        reg_write(REG_IRQ_MASK, written, 4'(strb));
        irq_mask = 4'(merge_bytes({28'b0, irq_mask}, written, 4'(strb)));
        reg_expect(REG_IRQ_MASK, {28'b0, irq_mask}, $sformatf("after a write with wstrb %b", 4'(strb)));
      end
      reg_write(REG_INJ_DATA, 32'b0);
      inj_data_reg = 32'b0;
      reg_write(REG_INJ_TAG, 32'b0);
      inj_tag_reg = 32'b0;

      // ARM is in byte 3, so a write without that byte arms nothing
      reg_write(REG_INJ_DATA, 32'h8000_0005, 4'b0111);
      inj_data_reg = 32'h0000_0005;
      reg_write(REG_INJ_TAG, 32'h8000_0003, 4'b0111);
      inj_tag_reg = 32'h0000_0003;
      tick(8);
      fill_line_now(fresh_line());
      check_all_registers("after ARM written with wstrb 0111");

      // mask, irq and selective clearing
      set_mask(4'b0000);
      check_interrupt("mask clear");
      set_mask(4'b1000);
      check_interrupt("FILL_ERROR enabled");
      reg_write(REG_IRQ_STATUS, 32'h0000_0008, 4'b1110);
      check_interrupt("FILL_ERROR written with its byte off");
      reg_write(REG_IRQ_STATUS, 32'h0000_0002);
      model.irq_status[IRQ_POISON] = 1'b0;
      tick(4);
      check_interrupt("POISON cleared alone");
      set_mask(4'b0010);
      check_interrupt("POISON enabled after its clear");
      reg_write(REG_IRQ_STATUS, 32'h0000_0008);
      model.irq_status[IRQ_FILL_ERROR] = 1'b0;
      tick(4);
      check_interrupt("FILL_ERROR cleared");
      set_mask(4'hF);

      // STATUS while a fill waits for its data
      l2_pause = 1'b1;
      line = fresh_line();
      send(quad_of(4'b0001, word_in(line, 2), '0, '0, '0));
      while (!fill_active) begin
        tick();
      end
      tick(6);
      reg_expect(REG_STATUS, 32'h0000_0003, "with a fill outstanding");
      l2_pause = 1'b0;
      drain();
      model.expect_events(0, 1, 0);
      reg_expect(REG_STATUS, 32'h0, "after the fill");
      hit_cover("status_fill_busy");

      // many accesses queued at once, reads beside writes
      for (int i = 0; i < 6; i++) begin
        ids.push_back(queue_op(1'b1, REG_INJ_TAG, 32'(i), 4'hF));
        ids.push_back(queue_op(1'b0, REG_ID, '0, '0));
      end
      foreach (ids[i]) begin
        wait_op(ids[i], state, value);
        if (state != 1 || (i % 2 == 1 && value !== ID_VALUE)) begin
          fail($sformatf("queued access %0d ended %0d with %h", i, state, value));
        end
      end
      inj_tag_reg = 32'd5;
      reg_expect(REG_INJ_TAG, inj_tag_reg, "after queued writes");
      reg_write(REG_INJ_TAG, 32'b0);
      inj_tag_reg = 32'b0;

      // CNT_CLEAR
      clear_counters();
      check_all_registers("after CNT_CLEAR");

      // one-shot data injection: only the first of two fills
      first = fresh_line();
      second = fresh_line();
      clean_line(first);
      clean_line(second);
      arm_data(5, 0, 1'b0, 1);
      reg_expect(REG_INJ_DATA, {1'b1, inj_data_reg[30:0]}, "armed");
      send(quad_of(4'b0011, word_in(first, 1), word_in(first, 1), '0, '0));
      send(quad_of(4'b0011, word_in(second, 1), word_in(second, 1), '0, '0));
      drain();
      model.expect_events(0, 2, 0);
      reg_expect(REG_INJ_DATA, inj_data_reg, "after two fills");
      send(quad_of(4'b0101, word_in(first, 1), '0, word_in(second, 1), '0));
      drain();
      check_all_registers("one-shot data injection");
      if (counter_read[CNT_CORRECTED] != 32'd3) begin
        fail($sformatf("one-shot injection corrected %0d halves, expected 3", counter_read[CNT_CORRECTED]));
      end

      // one-shot tag injection: only the first of two fills faults
      first = fresh_line(2, 12);
      second = fresh_line(3, 12);
      reg_write(REG_INJ_TAG, 32'h8000_0104);
      inj_tag_reg = 32'h0000_0104;
      tick(8);
      model.set_unknown[set_key(first)] = 1'b1;
      expected = fill_log;
      send(quad_of(4'b0001, word_in(first, 0), '0, '0, '0));
      drain();
      send(quad_of(4'b0001, word_in(second, 0), '0, '0, '0));
      drain();
      expected.push_back(first);
      expected.push_back(first);
      expected.push_back(second);
      expect_fill_order(expected, "one-shot tag injection");
      model.expect_events(0, 4, 1);
      check_all_registers("one-shot tag injection");
      clear_interrupts();

      // an injection armed while a fill waits for its first beat acts on that fill
      line = fresh_line();
      clean_line(line);
      l2_pause = 1'b1;
      send(quad_of(4'b0011, word_in(line, 1), word_in(line, 1), '0, '0));
      while (!fill_active) begin
        tick();
      end
      reg_write(REG_INJ_DATA, {1'b1, 10'b0, 2'd1, 1'b1, 9'd140, 9'd100});
      inj_data_reg = {11'b0, 2'd1, 1'b1, 9'd140, 9'd100};
      tick(6);
      model.inject_into(line, {1'b1, 10'b0, 2'd1, 1'b1, 9'd140, 9'd100});
      l2_pause = 1'b0;
      drain();
      model.expect_events(0, 1, 0);
      reg_expect(REG_INJ_DATA, inj_data_reg, "after the fill in flight");
      send(quad_of(4'b1000, '0, '0, '0, word_in(line, 1)));
      drain();
      check_all_registers("injection armed during a fill");
      hit_cover("injection_armed_in_a_fill");

      // single events on both reg_clk phases and back to back
      clear_counters();
      line = fresh_line();
      clean_line(line);
      arm_data(5, 0, 1'b0, 0);
      send(word_quad(word_in(line, 0), 4'b0001));
      drain();
      model.expect_events(0, 1, 0);
      for (int parity = 0; parity < 2; parity++) begin
        send_at_parity(word_quad(word_in(line, 0), 4'b0001), parity);
        check_counters($sformatf("one correction at phase %0d", parity));
        send_at_parity(word_quad(word_in(line, 0), 4'b1111), parity);
        check_counters($sformatf("four corrections in a cycle at phase %0d", parity));
      end
      send(word_quad(word_in(line, 0), 4'b0001));
      send(word_quad(word_in(line, 0), 4'b0100));
      drain();
      check_counters("corrections back to back");
      send(word_quad(word_in(line, 0), 4'b1111));
      send(word_quad(word_in(line, 0), 4'b1111));
      drain();
      check_counters("four corrections back to back");

      // both halves of four lanes in one cycle
      line = fresh_line();
      clean_line(line);
      arm_data(5, 200, 1'b1, 3);
      send(word_quad(word_in(line, 3), 4'b0001));
      drain();
      model.expect_events(0, 1, 0);
      for (int parity = 0; parity < 2; parity++) begin
        send_at_parity(word_quad(word_in(line, 3), 4'b1111), parity);
        check_counters($sformatf("eight corrections in a cycle at phase %0d", parity));
      end
      send(word_quad(word_in(line, 3), 4'b1111));
      send(word_quad(word_in(line, 3), 4'b1111));
      send(word_quad(word_in(line, 3), 4'b1111));
      drain();
      check_counters("eight corrections back to back");
      hit_cover("eight_corrections_in_a_cycle");

      // a lone double error and a lone poisoned lane on each phase
      line = fresh_line();
      clean_line(line);
      arm_data(3, 9, 1'b1, 2);
      send(word_quad(word_in(line, 2), 4'b0001));
      drain();
      model.expect_events(0, 1, 0);
      poisoned_line = fresh_line();
      memory.set_line_resp(poisoned_line, {RESP_SLVERR, RESP_OKAY, RESP_DECERR, RESP_EXOKAY});
      fill_line_now(poisoned_line);
      for (int parity = 0; parity < 2; parity++) begin
        clear_interrupts();
        send_at_parity(word_quad(word_in(line, 2), 4'b0001), parity);
        check_irq_soon($sformatf("one double error at phase %0d", parity));
        check_interrupt($sformatf("one double error at phase %0d", parity));
        clear_interrupts();
        send_at_parity(word_quad(word_in(poisoned_line, 3), 4'b0010), parity);
        check_irq_soon($sformatf("one poisoned lane at phase %0d", parity));
        check_interrupt($sformatf("one poisoned lane at phase %0d", parity));
      end
      check_all_registers("end of the register test");
    endtask

    // resets

    // quads over a small pool, so that fills come often
    task background_traffic();
      while (traffic_running) begin
        while (stimulus.size() > 1 && traffic_running) begin
          tick();
        end
        if (traffic_running) begin
          send(random_quad(3, 15, 20), rng.chance(60) ? 0 : cycle + rng.range(1, 4));
        end
      end
    endtask

    task start_traffic();
      traffic_running = 1'b1;
      fork
        background_traffic();
      join_none
    endtask

    task stop_traffic();
      traffic_running = 1'b0;
      tick(2);
    endtask

    // registers that only reg_rst_n clears
    task program_reg_domain();
      set_mask(4'b1010);
      reg_write(REG_INJ_DATA, 32'h0015_A5A5);
      inj_data_reg = 32'h0015_A5A5;
      reg_write(REG_INJ_TAG, 32'h0000_0109);
      inj_tag_reg = 32'h0000_0109;
    endtask

    task wait_fill_state(int beats);
      longint start;
      start = cycle;
      while (!(fill_active && fill_beat == beats)) begin
        tick();
        if (cycle > start + 5000) begin
          fail($sformatf("no fill reached beat %0d", beats));
          return;
        end
      end
    endtask

    // Neighbours that run on through a reset

    // A stream of one-pass hits, through a reg_rst_n that falls a quarter of
    // a clk period before edge fall_edge. The address unit takes the quad of
    // that edge on the req_ready that it saw before the fall, and every quad
    // that it took must be answered.
    task quads_through_reg_reset(bit reg_edge);
      line_t lines [4];
      longint fall_edge;
      tl1_quad taken;
      int first;
      int second;
      string edge_name;
      string where;
      drain();
      for (int slice = 0; slice < 4; slice++) begin
        lines[slice] = fresh_line(slice, free_set(slice));
        clean_line(lines[slice]);
      end
      send(quad_of(4'hF, word_in(lines[0], 0), word_in(lines[1], 1), word_in(lines[2], 2), word_in(lines[3], 3)));
      drain();
      model.expect_events(0, 4, 0);

      exact_ready = 1'b1;
      fills_forbidden = 1'b1;
      for (int i = 0; i < 60; i++) begin
        first = rng.below(4);
        second = (first + 1 + rng.below(3)) % 4;
        send(quad_of(4'hF, word_in(lines[first], rng.below(4)), word_in(lines[second], rng.below(4)),
                     word_in(lines[first], rng.below(4)), word_in(lines[second], rng.below(4))));
      end
      fall_edge = cycle + 20;
      if ((int'(fall_edge % 2) == reg_edge_parity) != reg_edge) begin
        fall_edge++;
      end
      if (reg_edge) begin
        edge_name = "reg_clk";
      end else begin
        edge_name = "clk";
      end
      where = $sformatf("reg_rst_n falling a quarter period before %s edge %0d in a hit stream", edge_name,
                        fall_edge);
      reset_fall_edge = fall_edge;
      reset_start(1'b0, 1'b1, 0, 16, 0.75 * period_ns);
      while (cycle < fall_edge) begin
        tick();
      end
      taken = last_taken;
      if (reg_reset_cycle != fall_edge - 1) begin
        fail($sformatf("%s: the pin fell after edge %0d", where, reg_reset_cycle));
      end else if (taken == null || taken.capture != fall_edge) begin
        fail($sformatf("%s: no quad taken at that edge", where));
      end else begin
        while (cycle < fall_edge + 12) begin
          tick();
        end

        // A lost quad leaves the scoreboard, so that the quads behind it are
        // still checked.
        if (taken.answered < 0) begin
          fail($sformatf("%s: %s taken at that edge never answered", where, taken.describe()));
          for (int i = 0; i < model.outstanding.size(); i++) begin
            if (model.outstanding[i] == taken) begin
              model.outstanding.delete(i);
              break;
            end
          end
        end
      end
      reset_wait();
      reset_fall_edge = -1;
      drain();
      exact_ready = 1'b0;
      fills_forbidden = 1'b0;
      check_all_registers(where);
      program_reg_domain();
      hit_cover({"input_delay_quads_before_", edge_name, "_edge"});
    endtask

    // A register access through an rst_n that falls a quarter of a clk
    // period before reg_clk edge fall_edge. The master takes the access at
    // that edge on the readys that it saw before the fall, or at the closing
    // edge two clk edges later. The access must be answered with OKAY: a read
    // of CNT_FILL with the count from before the reset, and a write of
    // IRQ_MASK, which rst_n keeps.
    task access_through_clk_reset(bit write, bit at_closing_edge);
      longint fall_edge;
      longint take_edge;
      longint taken;
      int id;
      int state;
      logic [31:0] value;
      logic [31:0] expected;
      logic [3:0] pattern;
      string kind;
      string where;
      fill_line_now(fresh_line());
      fall_edge = next_reg_edge(cycle + 6);
      take_edge = at_closing_edge ? fall_edge + 2 : fall_edge;
      if (write) begin
        kind = "write";
      end else begin
        kind = "read";
      end
      where = $sformatf("rst_n falling a quarter period before reg_clk edge %0d with a %s taken at edge %0d", fall_edge,
                        kind, take_edge);
      reset_fall_edge = fall_edge;
      reset_start(1'b1, 1'b0, 8, 0, 0.75 * period_ns);

      // The master offers the access from the reg_clk edge before.
      while (cycle < take_edge - 3) begin
        tick();
      end
      pattern = 4'(rng.range(1, 15));
      expected = 32'(model.count[CNT_FILL]);
      if (write) begin
        id = queue_op(1'b1, REG_IRQ_MASK, {28'b0, pattern}, 4'hF, 1'b1);
      end else begin
        id = queue_op(1'b0, REG_CNT_FILL, '0, '0, 1'b1);
      end
      while (op_state[id] == 0 && cycle < take_edge + 40) begin
        tick();
      end
      if (write) begin
        taken = aw_taken_cycle == w_taken_cycle ? aw_taken_cycle : -1;
      end else begin
        taken = ar_taken_cycle;
      end
      if (clk_reset_cycle != fall_edge - 1 || taken != take_edge) begin
        fail($sformatf("%s: the pin fell after edge %0d and the %s was taken at edge %0d", where, clk_reset_cycle,
                       kind, taken));
      end
      if (op_state[id] == 0) begin
        stop($sformatf("%s: the master still waits for the %s's response 40 cycles later", where, kind));
      end
      wait_op(id, state, value);
      if (state != 1) begin
        fail($sformatf("%s: %s ended %0d", where, kind, state));
      end else if (write) begin
        irq_mask = pattern;
      end else if (value !== expected) begin
        fail($sformatf("%s: CNT_FILL read %0d, expected %0d from before the reset", where, value, expected));
      end
      reset_wait();
      reset_fall_edge = -1;
      wait_ready(40, "after rst_n");
      check_all_registers(where);
      hit_cover($sformatf("input_delay_%s_at_edge_%0d", kind, take_edge - fall_edge));
    endtask

    // The read comes before the second quad case, so that on a design that
    // loses transfers the run shows both kinds of loss before it stops.
    task test_input_delay();
      quads_through_reg_reset(1'b1);
      access_through_clk_reset(1'b0, 1'b0);
      quads_through_reg_reset(1'b0);
      access_through_clk_reset(1'b1, 1'b0);
      access_through_clk_reset(1'b0, 1'b1);
      access_through_clk_reset(1'b1, 1'b1);
    endtask

    task test_resets();
      real offset;
      logic [31:0] value;
      int id;
      int state;
      int slices [$];
      int sets [$];
      memory.error_percent = 10;
      model.counts_relational = 1'b1;
      l2_latency_min = 6;
      l2_latency_max = 16;
      l2_gap_max = 3;
      slices = {0, 1, 2, 3};
      sets = {2, 7};
      build_pool(slices, sets, WAYS + 1);
      program_reg_domain();

      // each reset alone a quarter period before an edge, as its neighbour sees it
      test_input_delay();

      // rst_n alone in the middle of a fill, at every stage of it
      for (int round = 0; round < 5; round++) begin
        start_traffic();
        wait_fill_state(round % 4);
        if (round == 4) begin
          tick(rng.range(1, 30));
        end
        offset = 0.02 + 0.6 * real'(rng.below(100)) / 100.0;
        reset(1'b1, 1'b0, 8, 0, offset);
        hit_cover("reset_clk_in_a_fill");
        wait_ready(40, "after rst_n");
        tick(rng.range(20, 200));
        stop_traffic();
        drain();
        check_all_registers($sformatf("after rst_n in round %0d", round));
      end

      // rst_n while a fill address waits for arready
      for (int round = 0; round < 2; round++) begin
        l2_ar_percent = 0;
        start_traffic();
        while (!ar_pending) begin
          tick();
        end
        tick(rng.below(3));
        reset(1'b1, 1'b0, 8, 0, 0.1 + 0.2 * real'(round));
        hit_cover("reset_clk_with_fill_address_waiting");
        l2_ar_percent = 100;
        wait_ready(40, "after rst_n");
        tick(rng.range(20, 100));
        stop_traffic();
        drain();
        check_all_registers($sformatf("after rst_n with a fill address waiting, round %0d", round));
      end

      // rst_n in a stream of hits, with a response in every cycle
      for (int round = 0; round < 2; round++) begin
        line_t lines [4];
        for (int i = 0; i < 4; i++) begin
          lines[i] = fresh_line(i, 15);
          clean_line(lines[i]);
        end
        send(quad_of(4'hF, word_in(lines[0], 0), word_in(lines[1], 1), word_in(lines[2], 2), word_in(lines[3], 3)));
        drain();
        model.expect_events(0, 4, 0);
        for (int i = 0; i < 40; i++) begin
          send(quad_of(4'hF, word_in(lines[rng.below(2)], rng.below(4)), word_in(lines[2], rng.below(4)),
                       word_in(lines[3], rng.below(4)), word_in(lines[2], rng.below(4))));
        end
        tick(20 + round);
        reset(1'b1, 1'b0, 8, 0, 0.3);
        hit_cover("reset_clk_in_a_hit_stream");
        stimulus.delete();
        wait_ready(40, "after rst_n in a hit stream");
        drain();
        check_all_registers($sformatf("after rst_n in a hit stream, round %0d", round));
      end

      // reg_rst_n alone in traffic; a read waits for the first cycle after it
      for (int round = 0; round < 3; round++) begin
        start_traffic();
        tick(rng.range(10, 80));
        if (round == 1) begin
          wait_fill_state(1);
        end
        offset = 0.02 + 0.6 * real'(rng.below(100)) / 100.0;
        reset_start(1'b0, 1'b1, 0, 16, offset);
        tick(4);
        id = queue_op(1'b0, REG_ID, '0, '0);
        reset_wait();
        wait_op(id, state, value);
        if (state != 1 || value !== ID_VALUE) begin
          fail($sformatf("read queued in reg_rst_n ended %0d with %h", state, value));
        end
        hit_cover("reset_reg_in_traffic");
        tick(rng.range(20, 100));
        stop_traffic();
        drain();
        check_all_registers($sformatf("after reg_rst_n in round %0d", round));
        program_reg_domain();
      end

      // both together, and overlapped in either order
      for (int round = 0; round < 3; round++) begin
        start_traffic();
        tick(rng.range(10, 60));
        offset = 0.02 + 0.6 * real'(rng.below(100)) / 100.0;
        case (round)
          0: reset_start(1'b1, 1'b1, 8, 16, offset);
          1: reset_start(1'b1, 1'b1, 8, 16, offset, 3, 0);
          default: reset_start(1'b1, 1'b1, 8, 16, offset, 0, 5);
        endcase
        reset_wait();
        hit_cover("reset_both");
        id = queue_op(1'b0, REG_ID, '0, '0);
        wait_ready(60, "after both resets");
        wait_op(id, state, value);
        if (state != 1 || value !== ID_VALUE) begin
          fail($sformatf("read after both resets ended %0d with %h", state, value));
        end
        tick(rng.range(20, 100));
        stop_traffic();
        drain();
        check_all_registers($sformatf("after both resets in round %0d", round));
        program_reg_domain();
      end

      // each reset alone just before clk and reg_clk edges
      test_resets_near_edges();

      // the exact first-accept edges after each reset and both together
      test_first_transfers();
    endtask

    // Register accesses beside the quads: ID and STATUS reads, and IRQ_MASK
    // writes. A write counts only if it ended after the last reg_rst_n.
    task background_register_traffic();
      int id;
      int state;
      bit write;
      logic [11:0] addr;
      logic [3:0] pattern;
      logic [31:0] value;
      register_traffic_done = 1'b0;
      while (register_traffic_running) begin
        write = rng.chance(40);
        pattern = 4'(rng.below(16));
        addr = write ? REG_IRQ_MASK : (rng.chance(50) ? REG_ID : REG_STATUS);
        id = queue_op(write, addr, {28'b0, pattern}, 4'hF);
        wait_op(id, state, value);
        if (state == 1 && write && op_cycle[id] > reg_reset_cycle) begin
          irq_mask = pattern;
        end
        if (state == 1 && addr == REG_ID && value !== ID_VALUE) begin
          fail($sformatf("ID read %h beside a reset", value));
        end
        if (state == 1 && addr == REG_STATUS && value[31:2] != 30'b0) begin
          fail($sformatf("STATUS read %h beside a reset", value));
        end
        tick(rng.below(3));
      end
      register_traffic_done = 1'b1;
    endtask

    // edges of the first transfers after the near-edge resets, for the log
    bit first_quad_edges [int];
    bit first_read_edges [int];

    // The first reg_clk edge after the given cycle
    function longint next_reg_edge(longint after);
      return int'((after + 1) % 2) == reg_edge_parity ? after + 1 : after + 2;
    endfunction

    // The edge on which a pin that fell after the given edge closes the
    // ports of its neighbours that run on
    function longint closing_edge(longint fall_cycle);
      return next_reg_edge(next_reg_edge(fall_cycle));
    endfunction

    // One reset alone, falling in the last picoseconds before a clk edge
    // (edge_kind 0) or a reg_clk edge (1), in quad and register traffic. It
    // rises the same time before an edge of the same kind. A quad and a
    // register read that the ports did not take before they closed wait
    // through the reset, and must be taken in the first cycle that the
    // interface allows after it.
    task reset_near_edge(bit clk_domain, int edge_kind, int before_ps);
      real offset;
      int id;
      int state;
      logic [31:0] value;
      longint start_captures;
      longint released;
      longint taken;
      longint open_edge;
      longint asked;
      string where;
      string pin;
      string edge_name;
      string cover_name;

      // One simulator pads a string from ?: to its longer side, so these are set apart.
      if (clk_domain) begin
        pin = "rst_n";
        cover_name = "reset_clk_before_";
      end else begin
        pin = "reg_rst_n";
        cover_name = "reset_reg_before_";
      end
      if (edge_kind == 1) begin
        edge_name = "reg_clk";
      end else begin
        edge_name = "clk";
      end
      where = $sformatf("%s falling %0d ps before a %s edge", pin, before_ps, edge_name);
      start_traffic();
      register_traffic_running = 1'b1;
      fork
        background_register_traffic();
      join_none
      tick(rng.range(10, 40));
      offset = period_ns - real'(before_ps) / 1000.0;
      reset_edge_kind = edge_kind;
      asked = cycle;
      reset_start(clk_domain, !clk_domain, 8, 16, offset);
      while ((clk_domain ? clk_reset_cycle : reg_reset_cycle) < asked) begin
        tick();
      end
      traffic_running = 1'b0;
      register_traffic_running = 1'b0;
      if (!offering && stimulus.size() == 0) begin
        send(random_quad(0, 15, 20));
      end
      start_captures = captures;

      // After reg_rst_n the request port takes quads up to its closing edge.
      // The register port is watched from the release on, because the
      // register traffic's last access can wait through the reset and end
      // after it. The ID read is queued once that access has ended.
      id = -1;
      open_edge = -1;
      if (!clk_domain) begin
        while (open_edge < 0 || id < 0) begin
          if (id < 0 && register_traffic_done) begin
            id = queue_op(1'b0, REG_ID, '0, '0, 1'b1);
          end
          tick();
          if (cycle <= closing_edge(reg_reset_cycle)) begin
            start_captures = captures;
          end
          if (!reset_request) begin
            released = reg_release_cycle;
            if (captures != start_captures && cycle < next_reg_edge(released) + 7) begin
              fail($sformatf("%s: quad taken at edge m+%0d, before m+7", where,
                             cycle - next_reg_edge(released)));
              start_captures = captures;
            end
            if (open_edge < 0 && reg_edge_now && arready_pin === 1'b1) begin
              open_edge = cycle;
            end
          end
          if (cycle > asked + 3000) begin
            stop($sformatf("%s: register port not open 3000 cycles after the reset", where));
          end
        end
      end
      reset_wait();
      reset_edge_kind = -1;
      released = clk_domain ? clk_release_cycle : reg_release_cycle;

      // The first transfers after the release. An rst_n clears everything
      // in flight, so the quad waiting at the port is taken at exactly edge
      // n+5. After reg_rst_n the clk domain may still be busy with a fill,
      // so its quad is only held to no earlier than edge m+7, and the
      // register port must be ready again at exactly edge m+8.
      if (clk_domain) begin
        while (captures == start_captures && cycle < released + 40) begin
          tick();
        end
        taken = cycle;
        if (taken != released + 6) begin
          fail($sformatf("%s: first quad after the reset taken at edge n+%0d, expected n+5", where,
                         taken - released - 1));
        end
        first_quad_edges[int'(taken - released - 1)] = 1'b1;
      end else begin
        if (open_edge != next_reg_edge(released) + 8) begin
          fail($sformatf("%s: register port ready again at edge m+%0d, expected m+8", where,
                         open_edge - next_reg_edge(released)));
        end
        first_read_edges[int'(open_edge - next_reg_edge(released))] = 1'b1;
        wait_op(id, state, value);
        if (state != 1 || value !== ID_VALUE) begin
          fail($sformatf("%s: read waiting through the reset ended %0d with %h", where, state, value));
        end
      end
      drain();
      check_all_registers(where);
      if (!clk_domain) begin
        program_reg_domain();
      end
      hit_cover({cover_name, edge_name, "_edge"});
    endtask

    task test_resets_near_edges();
      int offsets_ps [$];
      string edges;
      offsets_ps = {1, 4, 10, 20, 35, 60};
      for (int domain = 0; domain < 2; domain++) begin
        for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
          foreach (offsets_ps[i]) begin
            reset_near_edge(domain == 0, edge_kind, offsets_ps[i]);
          end
        end
      end
      edges = "";
      foreach (first_quad_edges[index]) begin
        edges = {edges, $sformatf(" n+%0d", index)};
      end
      $display("tl1_tb: first quad after rst_n taken at edge%s", edges);
      edges = "";
      foreach (first_read_edges[index]) begin
        edges = {edges, $sformatf(" m+%0d", index)};
      end
      $display("tl1_tb: first read after reg_rst_n taken at edge%s", edges);
    endtask

    // The first quad and the first register read after a reset. The cache
    // and the register port are idle. Quads are offered from the cycle in
    // which the first pin falls, and the read once the last pin's closing
    // edge has passed. Under rst_n the first quad waits through the reset.
    // While reg_rst_n is low alone, the port takes quads up to its closing
    // edge, empty ones so that the cache is idle again at the release, and
    // the next quad waits. The first quad and the read taken after the release
    // must be taken at exactly the edges that the release rules give,
    // whichever pin rose last.
    task first_transfers_after_reset(bit clk_domain, bit reg_domain, int clk_start, int reg_start,
                                     int edge_kind, int phase, real offset_ns);
      longint asked;
      longint start_captures;
      longint last_release;
      longint quad_edge;
      longint read_edge;
      longint quad_expected;
      longint read_expected;
      longint reg_first;
      int id;
      int state;
      logic [31:0] value;
      string pins;
      string where;

      drain();
      while (phase >= 0 && next_edge_is_reg() != phase[0]) begin
        tick();
      end
      reset_edge_kind = edge_kind;
      asked = cycle;
      send(random_quad(100, 0, 0), cycle + 100000);
      for (int i = 0; i < 3; i++) begin
        send(random_quad(100, 0, 0));
      end
      send(random_quad(0, 15, 20));
      offer_at_fall = 1'b1;
      reset_start(clk_domain, reg_domain, 8, 16, offset_ns, clk_start, reg_start);
      while ((clk_domain && clk_reset_cycle < asked) || (reg_domain && reg_reset_cycle < asked)) begin
        tick();
      end
      if (offer_at_fall) begin
        fail("first transfers: the quad was not offered as the first pin fell");
        offer_at_fall = 1'b0;
      end
      while (cycle < closing_edge(clk_reset_cycle > reg_reset_cycle ? clk_reset_cycle : reg_reset_cycle)) begin
        tick();
      end
      id = queue_op(1'b0, REG_ID, '0, '0, 1'b1);
      reset_wait();
      reset_edge_kind = -1;
      start_captures = release_captures;

      // Quad at n+5 after rst_n and m+7 after reg_rst_n, read at m+6 after
      // rst_n and m+8 after reg_rst_n, and the later of the two when both
      // pins were low. A pin rises after its release cycle, so n is that
      // cycle plus one, and m is the first reg_clk edge after it.
      quad_expected = 0;
      read_expected = 0;
      last_release = 0;
      if (clk_domain) begin
        quad_expected = clk_release_cycle + 6;
        read_expected = next_reg_edge(clk_release_cycle) + 6;
        last_release = clk_release_cycle;
      end
      if (reg_domain) begin
        reg_first = next_reg_edge(reg_release_cycle);
        if (reg_first + 7 > quad_expected) begin
          quad_expected = reg_first + 7;
        end
        if (reg_first + 8 > read_expected) begin
          read_expected = reg_first + 8;
        end
        if (reg_release_cycle > last_release) begin
          last_release = reg_release_cycle;
        end
      end
      if (clk_domain && reg_domain) begin
        pins = "both resets";
      end else if (clk_domain) begin
        pins = "rst_n";
      end else begin
        pins = "reg_rst_n";
      end
      where = $sformatf("first transfers after %s (rst_n up after edge %0d, reg_rst_n after edge %0d)", pins,
                        clk_release_cycle, reg_release_cycle);

      quad_edge = -1;
      read_edge = -1;
      while ((quad_edge < 0 || read_edge < 0) && cycle < last_release + 60) begin
        tick();
        if (quad_edge < 0 && captures != start_captures) begin
          quad_edge = cycle;
        end
        if (read_edge < 0 && reg_edge_now && arready_pin === 1'b1) begin
          read_edge = cycle;
        end
      end
      if (quad_edge != quad_expected) begin
        fail($sformatf("%s: quad taken at clk edge %0d, expected %0d", where, quad_edge, quad_expected));
      end
      if (read_edge != read_expected) begin
        fail($sformatf("%s: read address taken at clk edge %0d, expected %0d", where, read_edge, read_expected));
      end
      if (trace) begin
        $display("TRACE %s: quad at %0d, read at %0d", where, quad_edge, read_edge);
      end
      if (clk_domain && !reg_domain) begin
        first_transfer_edges[$sformatf("rst_n alone: quad at edge n+%0d, read at edge m+%0d",
                                       quad_edge - clk_release_cycle - 1,
                                       read_edge - next_reg_edge(clk_release_cycle))] = 1'b1;
      end else if (!clk_domain) begin
        first_transfer_edges[$sformatf("reg_rst_n alone: quad at edge m+%0d, read at edge m+%0d",
                                       quad_edge - reg_first, read_edge - reg_first)] = 1'b1;
      end else begin
        first_transfer_edges[$sformatf("both, rst_n released %0d cycles after reg_rst_n: quad %0d and read %0d cycles past reg_rst_n's own edges",
                                       clk_release_cycle - reg_release_cycle, quad_edge - reg_first - 7,
                                       read_edge - reg_first - 8)] = 1'b1;
      end
      wait_op(id, state, value);
      if (state != 1 || value !== ID_VALUE) begin
        fail($sformatf("%s: read ended %0d with %h", where, state, value));
      end
      drain();
      check_all_registers(where);
      if (reg_domain) begin
        program_reg_domain();
      end
    endtask

    // first-transfer edges by case, for the log
    bit first_transfer_edges [string];

    // Each reset alone, its pin rising before a clk edge without a reg_clk
    // edge and before one with it, then both pins released from four
    // cycles apart in either order to together, on both reg_clk phases.
    task test_first_transfers();
      for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
        first_transfers_after_reset(1'b1, 1'b0, 0, 0, edge_kind, -1, 0.05);
        hit_cover("first_transfers_after_rst_n");
        first_transfers_after_reset(1'b0, 1'b1, 0, 0, edge_kind, -1, 0.65);
        hit_cover("first_transfers_after_reg_rst_n");
      end
      for (int phase = 0; phase < 2; phase++) begin
        for (int apart = -4; apart <= 4; apart++) begin
          first_transfers_after_reset(1'b1, 1'b1, apart > 0 ? 8 + apart : 8, apart < 0 ? -apart : 0, -1, phase,
                                      0.3);
          hit_cover("first_transfers_after_both_resets");
        end
      end
      foreach (first_transfer_edges[line]) begin
        $display("tl1_tb: first transfers after %s", line);
      end
    endtask

    // rst_n while a register response waits for the master's ready
    task reset_with_response_pending(bit write);
      int id;
      int state;
      logic [31:0] value;
      logic [3:0] pattern;
      pattern = 4'(rng.range(1, 15));
      tick(30);
      if (write) begin
        id = queue_op(1'b1, REG_IRQ_MASK, {28'b0, pattern}, 4'hF, 1'b1, 12);
        while (bvalid_pin !== 1'b1) begin
          tick();
        end
      end else begin
        id = queue_op(1'b0, REG_ID, '0, 4'hF, 1'b1, 12);
        while (rvalid_pin !== 1'b1) begin
          tick();
        end
      end
      reset(1'b1, 1'b0, 8, 0, 0.2);
      hit_cover(write ? "reset_clk_with_write_response_pending" : "reset_clk_with_read_response_pending");
      wait_op(id, state, value);
      if (state != 1 || (!write && value !== ID_VALUE)) begin
        fail($sformatf("response pending through rst_n ended %0d with %h", state, value));
      end
      if (write) begin
        irq_mask = pattern;
      end
      wait_ready(40, "after rst_n with a register response pending");
      check_all_registers("after rst_n with a register response pending");
    endtask

    // A reset asserted in each cycle of a register transfer
    task test_reset_transfer();
      int id;
      int state;
      logic [31:0] value;
      logic [31:0] saved [COUNTERS];
      logic [31:0] pattern;
      bit all_zero;
      bit all_kept;
      line_t line;
      reg_op_t op;
      reset_with_response_pending(1'b1);
      reset_with_response_pending(1'b0);
      for (int domain = 0; domain < 2; domain++) begin
        for (int kind = 0; kind < 5; kind++) begin
          if (domain == 0 && kind == 4) begin
            continue;
          end
          for (int offset = 0; offset < 12; offset++) begin
            // counters that a clear or a reset visibly changes
            fill_line_now(fresh_line());
            read_counters();
            saved = counter_read;
            pattern = {28'b0, 4'(offset + 1 + kind)};
            tick(rng.below(2));
            case (kind)
              0: id = queue_op(1'b1, REG_IRQ_MASK, pattern, 4'hF, 1'b1);
              1: id = queue_op(1'b0, REG_ID, '0, 4'hF, 1'b1);
              2: id = queue_op(1'b1, REG_CTRL, 32'h1, 4'hF, 1'b1);
              3: id = queue_op(1'b0, REG_CNT_FILL, '0, 4'hF, 1'b1);
              default: id = queue_op(1'b1, REG_INJ_DATA, 32'h8000_0007, 4'hF, 1'b1);
            endcase
            tick(offset);
            reset(domain == 0, domain == 1, 8, 16, 0.05 + 0.05 * real'(offset % 8));
            wait_ready(60, "after a reset in a register transfer");
            wait_op(id, state, value);
            if (domain == 0 && state != 1) begin
              fail($sformatf("register access of kind %0d lost in rst_n at offset %0d", kind, offset));
            end
            case (kind)
              0: begin
                if (domain == 0 || (state == 1 && op_cycle[id] > reg_release_cycle)) begin
                  irq_mask = pattern[3:0];
                end
              end
              1: begin
                if (state == 1 && value !== ID_VALUE) begin
                  fail($sformatf("ID read %h across a reset at offset %0d", value, offset));
                end
              end
              2: begin
                if (domain == 1) begin
                  read_counters();
                  all_zero = 1'b1;
                  all_kept = 1'b1;
                  for (int i = 0; i < COUNTERS; i++) begin
                    all_zero = all_zero && counter_read[i] == 32'b0;
                    all_kept = all_kept && counter_read[i] == saved[i];
                  end
                  if (all_zero) begin
                    model.clear_counters();
                    hit_cover("reset_reg_clear_taken");
                  end else if (!all_kept) begin
                    fail($sformatf("CNT_CLEAR cut by reg_rst_n at offset %0d cleared some counters only", offset));
                  end
                end else begin
                  model.clear_counters();
                end
              end
              3: begin
                if (state == 1 && value != saved[CNT_FILL] && value != 32'b0 && value != saved[CNT_FILL] + 1) begin
                  fail($sformatf("CNT_FILL read %0d across a reset, before it %0d", value, saved[CNT_FILL]));
                end
              end
              default: begin
                if (state == 1 && op_cycle[id] > reg_release_cycle) begin
                  inj_data_reg = 32'h0000_0007;
                  model.data_injection_armed = 1'b1;
                  model.data_injection = 32'h8000_0007;
                  hit_cover("reset_reg_arm_after_release");
                end
                line = fresh_line();
                clean_line(line);
                send(word_quad(word_in(line, 0), 4'b0011));
                drain();
                model.expect_events(0, 1, 0);
              end
            endcase
            check_all_registers($sformatf("reset %0d in transfer kind %0d at offset %0d", domain, kind, offset));
            hit_cover($sformatf("reset_transfer_%0d_%0d", domain, kind));
          end
        end
      end
    endtask


    task print_summary();
      foreach (latency_quads[kind]) begin
        $display("LATENCY %s quads %0d min %0d max %0d", kind, latency_quads[kind], latency_min[kind], latency_max[kind]);
      end
      foreach (cover_count[name]) begin
        $display("COVER %s %0d", name, cover_count[name]);
      end
      $display("tl1_tb: %0d quads answered, %0d fills, %0d cycles", responses, fills_taken, cycle);
      if (test_name == "workload") begin
        $display("FIGURE cycles %0d", cycle);
      end
    endtask

    task run_test();
      string required [$];
      case (test_name)
        "workload": begin
          test_workload();
          required = {"quad_lines1_passes1", "quad_lines2_passes1", "quad_lines3_passes2", "quad_lines4_passes2"};
        end
        "random": begin
          test_random();
          required = {"fill", "fill_beat_error", "fill_beat_exokay", "quad_empty", "register_read_during_traffic"};
          if (seed % 3 == 2) begin
            required.push_back("fill_arready_held_low");
            required.push_back("fill_beat_gap");
          end
        end
        "ecc": begin
          test_ecc();
          required = {"ecc_clean_word", "ecc_poisoned_word", "fill_beat_error"};
        end
        "recheck": begin
          test_recheck();
          required = {"tag_upset_shadow", "tag_upset_primary", "tag_upset_mode0", "tag_upset_mode1", "tag_upset_mode2",
                      "tag_upset_mode3", "invalidation_of_one_set_in_a_full_slice", "valid_bit_upset_in_every_way",
                      "tag_upset_port1", "two_faults_different_sets", "two_faults_equal_sets"};
        end
        "race": begin
          test_race();
          required = {"race_offset3_other_way", "race_offset2_other_way", "race_offset1_other_way",
                      "race_offset0_other_way_not_raced", "race_offset4_other_way_not_raced",
                      "race_offset3_same_way", "race_offset2_same_way", "race_offset1_same_way",
                      "race_offset0_same_way_not_raced", "race_offset3_same_way_in_missed_quad",
                      "race_offset3_other_way_in_missed_quad", "race_oldest_of_two",
                      "race_offset3_other_way_port1", "race_offset2_same_way_port1"};
        end
        "livelock": begin
          test_livelock();
          required = {"replacement_in_every_set", "livelock_three_lines", "livelock_four_lines", "livelock_four_lines_one_bank",
                      "two_misses_in_one_pass", "younger_miss_behind_raced_replay", "younger_miss_other_set",
                      "livelock_full_set"};
        end
        "counterexamples": begin
          test_counterexamples();
          required = {"counterexample_1", "counterexample_2", "counterexample_3", "counterexample_4",
                      "counterexample_5"};
        end
        "registers": begin
          test_registers();
          required = {"status_fill_busy", "injection_armed_in_a_fill", "eight_corrections_in_a_cycle",
                      "register_write_data_late", "register_write_address_late", "register_response_held"};
        end
        "resets": begin
          test_resets();
          required = {"reset_clk_in_a_fill", "reset_clk_with_fill_address_waiting", "reset_clk_in_a_hit_stream",
                      "reset_reg_in_traffic", "reset_both", "reset_clk_before_clk_edge", "reset_clk_before_reg_clk_edge",
                      "reset_reg_before_clk_edge", "reset_reg_before_reg_clk_edge",
                      "first_transfers_after_rst_n", "first_transfers_after_reg_rst_n",
                      "first_transfers_after_both_resets", "input_delay_quads_before_reg_clk_edge",
                      "input_delay_quads_before_clk_edge", "input_delay_read_at_edge_0", "input_delay_write_at_edge_0",
                      "input_delay_read_at_edge_2", "input_delay_write_at_edge_2",
                      "quad_taken_in_reg_rst_n", "register_read_taken_in_rst_n", "register_write_taken_in_rst_n"};
        end
        "reset_transfer": begin
          test_reset_transfer();
          required = {"reset_clk_with_write_response_pending", "reset_clk_with_read_response_pending"};
          for (int domain = 0; domain < 2; domain++) begin
            for (int kind = 0; kind < 5; kind++) begin
              if (domain == 1 || kind < 4) begin
                required.push_back($sformatf("reset_transfer_%0d_%0d", domain, kind));
              end
            end
          end
        end
        default: fail({"unknown test ", test_name});
      endcase
      foreach (required[i]) begin
        require_cover(required[i]);
      end
    endtask


  endclass

endpackage
