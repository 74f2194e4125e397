--- a/tb/README.rst
+++ b/tb/README.rst
@@ -116,7 +116,8 @@
        younger hit in the same set, with a younger miss in another set,
        turning the filled tag into a resident line's so that one copy holds
        it twice, and on port 1 of a pass whose port 0 passes. Two faults in
-       one pass, on lines of two slices, as described below.
+       one pass, on lines of two slices, as described below. Then, after an
+       ``rst_n``, the second-fault cases described below.
      - After the fault in the full slice, the lines of its set miss once each,
        and every other line, the same set's lines in the other slices
        included, hits. For each injection, the exact order of fills (the line
@@ -433,8 +434,56 @@
        1 once B has been filled again, and its set is invalidated then.
 
 Under the second-fault change the quad of the second row faults again on a
-replay, so it would be returned with its error bits set although each of its
-lines was upset once.
+replay when L's upset is in the shadow copy, because L then still hits in the
+primary copy. In this revision the bench expects that outcome: L's lane is
+answered with ``rsp_err`` high, the fills are L, B and B, CNT_FAULT rises by 1
+and CNT_REPLAY by 4, and IRQ_STATUS bit 4 is set. L's set was not
+invalidated, so the next quad on L faults once and fills L again before the
+lines are read as hits. With L's upset in the primary copy L misses there, and
+the row above holds as it stands.
+
+Second fault
+------------
+
+The interface, section Tag re-check, gives the rule. The recheck run adds
+these cases after an ``rst_n`` that frees every set.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - What is checked
+   * - Lanes 0 to 2 on a resident line A and lane 3 on a missing line B.
+       B's fill writes an upset shadow tag, and so does B's refill, armed
+       while the refill's data are held at the fill port. A one-lane quad on
+       A follows.
+     - Fills B and B, then none. Lane 3 answered with ``rsp_err`` high, lanes
+       0 to 2 with their data, the quad on A next. CNT_FAULT +1, CNT_REPLAY
+       +3, CNT_RACE +0, IRQ_STATUS bits 2 and 4, ``irq`` within seven cycles
+       with only bit 4 enabled. Bit 4 cleared alone, then the mask with bit 2
+       only and with none, ``irq`` each time. The next quad on B faults once
+       and fills B again, and A and B then hit.
+   * - A quad on a missing line P whose fill writes an upset shadow tag, and
+       a younger quad on a missing line M. M is filled in the replay after
+       P's refill, with an upset armed for it.
+     - The younger quad's fault is its first, so it is replayed as usual:
+       fills P, P, M and M, no error-marked lane, CNT_FAULT +2 and
+       CNT_REPLAY +6.
+   * - The first case again, ended with bit 4 set and enabled, then
+       ``reg_rst_n`` alone with an IRQ_STATUS read and a quad waiting at the
+       ports, then ``rst_n`` alone with an IRQ_MASK read and a quad waiting.
+     - The read after ``reg_rst_n`` returns bit 4 still set, IRQ_MASK is 0
+       and ``irq`` low. After it the mask is set again and ``irq`` rises. The
+       read through ``rst_n`` returns the mask as written, IRQ_STATUS is 0
+       and ``irq`` low. Both waiting quads are answered.
+   * - The first case again, with ``reg_rst_n`` alone falling as B's held
+       refill data are let go, so that the refill, the second fault and the
+       answer come while the register domain is in reset.
+     - The same outcome as the first case. IRQ_MASK reads 0 afterwards.
+   * - The first case again, with ``rst_n`` alone falling as B's held refill
+       data are let go.
+     - The refill and both quads are lost. Every register reads as after
+       ``rst_n``, IRQ_STATUS 0 and INJ_TAG with its fields and no arm.
 
 Checks seen to fail
 -------------------
--- a/tb/tl1_tb_pkg.sv
+++ b/tb/tl1_tb_pkg.sv
@@ -95,7 +95,7 @@
     longint ar_taken_cycle;
 
     // fields that only reg_rst_n clears
-    logic [3:0] irq_mask;
+    logic [4:0] irq_mask;
     logic [31:0] inj_data_reg;
     logic [31:0] inj_tag_reg;
 
@@ -179,7 +179,7 @@
       aw_taken_cycle = -1;
       w_taken_cycle = -1;
       ar_taken_cycle = -1;
-      irq_mask = 4'b0;
+      irq_mask = 5'b0;
       inj_data_reg = '0;
       inj_tag_reg = '0;
       reset_request = 1'b0;
@@ -276,7 +276,7 @@
 
     function void on_reg_reset();
       reg_reset_cycle = cycle;
-      irq_mask = 4'b0;
+      irq_mask = 5'b0;
       inj_data_reg = '0;
       inj_tag_reg = '0;
       model.data_injection_armed = 1'b0;
@@ -488,10 +488,10 @@
       reg_read(REG_IRQ_STATUS, status);
       reg_read(REG_IRQ_MASK, mask);
       tick(2);
-      if (status !== {28'b0, model.irq_status}) begin
+      if (status !== {27'b0, model.irq_status}) begin
         fail($sformatf("%s: IRQ_STATUS %h, expected %h", where, status, model.irq_status));
       end
-      if (mask !== {28'b0, irq_mask}) begin
+      if (mask !== {27'b0, irq_mask}) begin
         fail($sformatf("%s: IRQ_MASK %h, expected %h", where, mask, irq_mask));
       end
       if (irq_pin !== |(model.irq_status & irq_mask)) begin
@@ -515,11 +515,11 @@
     // tests go on at once.
     task clear_interrupts();
       reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
-      model.irq_status = 4'b0;
+      model.irq_status = 5'b0;
     endtask
 
-    task set_mask(logic [3:0] mask);
-      reg_write(REG_IRQ_MASK, {28'b0, mask});
+    task set_mask(logic [4:0] mask);
+      reg_write(REG_IRQ_MASK, {27'b0, mask});
       irq_mask = mask;
     endtask
 
@@ -797,7 +797,7 @@
           hit_cover($sformatf("status_read_%b", value[1:0]));
         end else begin
           reg_read(REG_IRQ_STATUS, value);
-          if ((last_status & ~value) != 32'b0 || value[31:4] != 28'b0) begin
+          if ((last_status & ~value) != 32'b0 || value[31:5] != 27'b0) begin
             fail($sformatf("IRQ_STATUS %h after %h with no clear", value, last_status));
           end
           last_status = value;
@@ -1251,6 +1251,7 @@
       int failures_before;
       logic [31:0] value;
       logic [31:0] start_count [COUNTERS];
+      bit refaults;
       int fault_rise;
       int replay_rise;
       string where;
@@ -1289,6 +1290,7 @@
       end
 
       value = {1'b1, 22'b0, rng.chance(50), 2'b0, 6'(rng.below(33))};
+      refaults = !same_set && value[8];
       reg_write(REG_INJ_TAG, value);
       reg_expect(REG_INJ_TAG, value, "armed for L");
       model.set_unknown[set_key(b)] = 1'b1;
@@ -1298,6 +1300,12 @@
       if (quad.passes != 2) begin
         fail($sformatf("%s: model splits the quad into %0d passes", where, quad.passes));
       end
+
+      // With L's upset in the shadow copy, L still hits in the primary when
+      // its set was not invalidated, so its next failure is a second fault.
+      if (refaults) begin
+        quad.second_fault_lanes = 4'b0100;
+      end
       send(quad);
       send(quad_of(4'b0001, word_in(a, 1), '0, '0, '0));
 
@@ -1324,7 +1332,9 @@
       expected.push_back(line);
       expected.push_back(b);
       expected.push_back(b);
-      expected.push_back(line);
+      if (!refaults) begin
+        expected.push_back(line);
+      end
       expect_fill_order(expected, where);
 
       // one replay for each fill and each fault, and no race
@@ -1333,8 +1343,8 @@
       replay_rise = int'(counter_read[CNT_REPLAY] - start_count[CNT_REPLAY]);
       $display("tl1_tb: %s: CNT_FAULT +%0d CNT_REPLAY +%0d", where, fault_rise, replay_rise);
       // the second slice joins the first invalidation only on an equal set number
-      if (fault_rise != (same_set ? 1 : 2)) begin
-        fail($sformatf("%s: CNT_FAULT rose by %0d, expected %0d", where, fault_rise, same_set ? 1 : 2));
+      if (fault_rise != (same_set || refaults ? 1 : 2)) begin
+        fail($sformatf("%s: CNT_FAULT rose by %0d, expected %0d", where, fault_rise, same_set || refaults ? 1 : 2));
       end
       if (replay_rise != fill_log.size() - first_fill + fault_rise) begin
         fail($sformatf("%s: CNT_REPLAY rose by %0d with %0d fills and CNT_FAULT up by %0d", where, replay_rise,
@@ -1345,6 +1355,19 @@
       check_interrupt(where);
       clear_interrupts();
 
+      // A second fault leaves L's set as it was, so L faults once more and
+      // is filled again before it hits.
+      if (refaults) begin
+        expected = fill_log;
+        expected.push_back(line);
+        send(lane0_quad(line, 1));
+        drain();
+        model.expect_events(0, 2, 1);
+        expect_fill_order(expected, {where, ", L after its second fault"});
+        clear_interrupts();
+        hit_cover("two_faults_then_second_fault");
+      end
+
       // every line now hits
       hit_lines({a});
       hit_lines({b});
@@ -1355,6 +1378,206 @@
       end
     endtask
 
+    // Waits for the given number of fills from the start of a case, holds
+    // the data of the next fill and arms a shadow-tag upset for it.
+    task arm_tag_for_fill(int first_fill, int fills_before, string what);
+      logic [31:0] value;
+      while ((fill_log.size() < first_fill + fills_before || fill_active) && busy()) begin
+        tick();
+      end
+      l2_pause = 1'b1;
+      while (fill_log.size() < first_fill + fills_before + 1 && busy()) begin
+        tick();
+      end
+      value = {1'b1, 22'b0, 1'b1, 2'b0, 6'(rng.below(33))};
+      reg_write(REG_INJ_TAG, value);
+      reg_expect(REG_INJ_TAG, value, {"armed for ", what});
+      inj_tag_reg = {1'b0, value[30:0]};
+      l2_pause = 1'b0;
+    endtask
+
+    // Second fault: lanes 0 to 2 on a resident line A, lane 3 on a missing
+    // line B whose fill and refill both write an upset shadow tag. Lane 3
+    // faults, B's set is invalidated and refilled, and lane 3 then fails its
+    // re-check a second time. It is answered with rsp_err high, B is not
+    // filled a third time, and IRQ_STATUS bit 4 is set. A one-lane quad on A
+    // behind it is answered next. With keep set the case ends there, with
+    // the bit set and enabled. A reset of one domain can be given to fall
+    // while B's refill and the second fault are in flight (0 for rst_n, 1 for
+    // reg_rst_n).
+    task second_fault_case(bit keep = 1'b0, int reset_domain = -1);
+      line_t a;
+      line_t b;
+      line_t expected [$];
+      tl1_quad quad;
+      int slice;
+      int first_fill;
+      string where;
+      where = "second fault";
+      slice = tag_slice();
+      a = fresh_line(slice, free_set(slice));
+      b = fresh_line(slice, free_set(slice));
+      clean_line(a);
+      clean_line(b);
+      fill_line_now(a);
+      set_mask(5'b10000);
+      reg_write(REG_INJ_TAG, {1'b1, 22'b0, 1'b1, 2'b0, 6'(rng.below(33))});
+      model.set_unknown[set_key(b)] = 1'b1;
+      first_fill = fill_log.size();
+      quad = quad_of(4'b1111, word_in(a, 0), word_in(a, 1), word_in(a, 2), word_in(b, 3));
+      quad.second_fault_lanes = 4'b1000;
+      send(quad);
+      send(lane0_quad(a, 3));
+      arm_tag_for_fill(first_fill, 1, "B's refill");
+      if (reset_domain == 0) begin
+
+        // Everything in flight is lost, the bit included, and the quads
+        // behind the reset start from an empty cache.
+        reset(1'b1, 1'b0, 8, 0, 0.3);
+        drain();
+        check_all_registers({where, ", rst_n in flight"});
+        hit_cover("second_fault_in_flight_rst_n");
+        return;
+      end
+      if (reset_domain == 1) begin
+        reset(1'b0, 1'b1, 0, 16, 0.3);
+        hit_cover("second_fault_in_flight_reg_rst_n");
+      end
+      drain();
+      expected = {};
+      for (int i = 0; i < first_fill; i++) begin
+        expected.push_back(fill_log[i]);
+      end
+      expected.push_back(b);
+      expected.push_back(b);
+      expect_fill_order(expected, where);
+
+      // the first fault replays, the second does not and is not counted
+      model.expect_events(0, 3, 1);
+      check_counters(where);
+      check_irq_soon(where);
+      check_interrupt(where);
+      if (keep) begin
+        return;
+      end
+
+      // bit 4 alone is cleared, and the mask takes irq down with bit 2 still set
+      reg_write(REG_IRQ_STATUS, 32'h0000_0010);
+      model.irq_status[IRQ_SECOND_FAULT] = 1'b0;
+      tick(4);
+      check_interrupt({where, ", bit 4 cleared"});
+      set_mask(5'b00100);
+      check_interrupt({where, ", FAULT enabled"});
+      set_mask(5'b00000);
+      check_interrupt({where, ", mask clear"});
+      clear_interrupts();
+
+      // B's set still holds the upset, so the next hit on B faults once
+      expected = fill_log;
+      expected.push_back(b);
+      send(lane0_quad(b, 2));
+      drain();
+      model.expect_events(0, 2, 1);
+      expect_fill_order(expected, {where, ", B afterwards"});
+      hit_lines({a});
+      hit_lines({b});
+      check_counters({where, ", hits afterwards"});
+      check_interrupt({where, ", hits afterwards"});
+      clear_interrupts();
+      hit_cover("second_fault");
+    endtask
+
+    // A quad that faults on the replay that follows an older quad's fault is
+    // at its own first fault. Q0 on line P faults on its first lookup, is
+    // refilled and answered. Q1 on line M, behind it, misses in that replay,
+    // and M's fill writes an upset shadow tag, so Q1 faults once and is
+    // replayed and filled again like any fault, with no error-marked lane.
+    task fault_behind_fault_case();
+      line_t p;
+      line_t m;
+      line_t expected [$];
+      int slice;
+      int first_fill;
+      string where;
+      where = "fault in the replay behind a fault";
+      slice = tag_slice();
+      p = fresh_line(slice, free_set(slice));
+      m = fresh_line(slice, free_set(slice));
+      clean_line(p);
+      clean_line(m);
+      set_mask(5'b10100);
+      reg_write(REG_INJ_TAG, {1'b1, 22'b0, 1'b1, 2'b0, 6'(rng.below(33))});
+      model.set_unknown[set_key(p)] = 1'b1;
+      model.set_unknown[set_key(m)] = 1'b1;
+      first_fill = fill_log.size();
+      send(lane0_quad(p, 0));
+      send(lane0_quad(m, 1));
+      arm_tag_for_fill(first_fill, 2, "M's fill");
+      drain();
+      expected = {};
+      for (int i = 0; i < first_fill; i++) begin
+        expected.push_back(fill_log[i]);
+      end
+      expected.push_back(p);
+      expected.push_back(p);
+      expected.push_back(m);
+      expected.push_back(m);
+      expect_fill_order(expected, where);
+      model.expect_events(0, 6, 2);
+      check_counters(where);
+      check_interrupt(where);
+      clear_interrupts();
+      set_mask(5'b00000);
+      hit_lines({p});
+      hit_lines({m});
+      check_counters({where, ", hits afterwards"});
+      hit_cover("fault_in_replay_behind_a_fault");
+    endtask
+
+    // IRQ_STATUS bit 4 through a reset of each domain alone: reg_rst_n
+    // clears the mask and keeps the bit, rst_n clears the bit and keeps the
+    // mask. A register read and a quad wait at the ports through each reset.
+    task second_fault_resets();
+      int id;
+      int state;
+      logic [31:0] value;
+      line_t a;
+      int slice;
+      slice = tag_slice();
+      a = fresh_line(slice, free_set(slice));
+      clean_line(a);
+      fill_line_now(a);
+      second_fault_case(1'b1);
+      check_interrupt("bit 4 set before reg_rst_n");
+      reset_start(1'b0, 1'b1, 0, 16, 0.3);
+      tick(4);
+      id = queue_op(1'b0, REG_IRQ_STATUS, '0, '0);
+      send(lane0_quad(a, 1));
+      reset_wait();
+      wait_op(id, state, value);
+      if (state != 1 || value !== {27'b0, model.irq_status}) begin
+        fail($sformatf("IRQ_STATUS read in the first access after reg_rst_n ended %0d with %h", state, value));
+      end
+      drain();
+      check_interrupt("bit 4 after reg_rst_n");
+      set_mask(5'b10000);
+      check_interrupt("bit 4 enabled again after reg_rst_n");
+      reset_start(1'b1, 1'b0, 8, 0, 0.3);
+      tick(3);
+      id = queue_op(1'b0, REG_IRQ_MASK, '0, '0);
+      send(lane0_quad(a, 2));
+      reset_wait();
+      wait_op(id, state, value);
+      if (state != 1 || value !== 32'h0000_0010) begin
+        fail($sformatf("IRQ_MASK read across rst_n ended %0d with %h", state, value));
+      end
+      drain();
+      model.expect_events(0, 1, 0);
+      check_interrupt("bit 4 after rst_n");
+      set_mask(5'b00000);
+      hit_cover("second_fault_through_resets");
+    endtask
+
     task test_recheck();
       int invalidated;
       int upset;
@@ -1386,6 +1609,18 @@
       tag_case(20, 1'b1, 3);
       port1_fault_case(9, 1'b1);
       port1_fault_case(32, 1'b0);
+
+      // The second-fault cases start from an empty cache, with every set free.
+      reset(1'b1, 1'b0, 8, 0, 0.2);
+      wait_ready(40, "after rst_n");
+      foreach (set_used[i]) begin
+        set_used[i] = 1'b0;
+      end
+      second_fault_case();
+      fault_behind_fault_case();
+      second_fault_resets();
+      second_fault_case(1'b0, 1);
+      second_fault_case(1'b0, 0);
     endtask
 
     // Fill race. After a miss on line A of set s, the quads behind A are
@@ -2018,8 +2253,8 @@
 
       // fields
       reg_write(REG_IRQ_MASK, 32'hFFFF_FFFF);
-      irq_mask = 4'hF;
-      reg_expect(REG_IRQ_MASK, 32'h0000_000F, "all ones written");
+      irq_mask = 5'h1F;
+      reg_expect(REG_IRQ_MASK, 32'h0000_001F, "all ones written");
       reg_write(REG_INJ_DATA, 32'h7FFF_FFFF);
       inj_data_reg = 32'h001F_FFFF;
       reg_expect(REG_INJ_DATA, inj_data_reg, "all ones written");
@@ -2039,8 +2274,8 @@
         reg_expect(REG_INJ_TAG, inj_tag_reg, $sformatf("after a write with wstrb %b", 4'(strb)));
         written = 32'(rng.next64());
         reg_write(REG_IRQ_MASK, written, 4'(strb));
-        irq_mask = 4'(merge_bytes({28'b0, irq_mask}, written, 4'(strb)));
-        reg_expect(REG_IRQ_MASK, {28'b0, irq_mask}, $sformatf("after a write with wstrb %b", 4'(strb)));
+        irq_mask = 5'(merge_bytes({27'b0, irq_mask}, written, 4'(strb)));
+        reg_expect(REG_IRQ_MASK, {27'b0, irq_mask}, $sformatf("after a write with wstrb %b", 4'(strb)));
       end
       reg_write(REG_INJ_DATA, 32'b0);
       inj_data_reg = 32'b0;
@@ -2997,7 +3232,7 @@
             case (kind)
               0: begin
                 if (domain == 0 || (state == 1 && op_cycle[id] > reg_release_cycle)) begin
-                  irq_mask = pattern[3:0];
+                  irq_mask = pattern[4:0];
                 end
               end
               1: begin
@@ -3087,7 +3322,9 @@
           test_recheck();
           required = {"tag_upset_shadow", "tag_upset_primary", "tag_upset_mode0", "tag_upset_mode1", "tag_upset_mode2",
                       "tag_upset_mode3", "invalidation_of_one_set_in_a_full_slice", "valid_bit_upset_in_every_way",
-                      "tag_upset_port1", "two_faults_different_sets", "two_faults_equal_sets"};
+                      "tag_upset_port1", "two_faults_different_sets", "two_faults_equal_sets", "second_fault",
+                      "fault_in_replay_behind_a_fault", "second_fault_through_resets",
+                      "second_fault_in_flight_rst_n", "second_fault_in_flight_reg_rst_n"};
         end
         "race": begin
           test_race();
