--- a/tb/README.rst
+++ b/tb/README.rst
@@ -181,8 +181,10 @@
 shows in the response cycles as well as in CNT_RACE.
 
 Under the late change to the race rule a hit races only when the fill wrote
-its own way. The bench for that revision differs in its expectations only, as
-the last column shows, and the fills are the same under both rules.
+its own way. This revision has that change, and the reference model says so
+in ``RACE_OWN_WAY``. The bench differs from the base revision's in its
+expectations only, as the last column shows, and the fills are the same under
+both rules.
 
 .. list-table::
    :header-rows: 1
--- a/tb/tl1_tb_pkg.sv
+++ b/tb/tl1_tb_pkg.sv
@@ -1535,6 +1535,16 @@
           name = "race_offset2_same_way_port1";
         end
       endcase
+
+      // A hit on another way of the filled set is not raced, so in A, B, A
+      // the second A is the oldest race.
+      if (RACE_OWN_WAY) begin
+        case (scenario)
+          0, 1, 2, 10, 12: raced = -1;
+          11: raced = 2;
+          default: ;
+        endcase
+      end
       expected = fill_log;
       expected.push_back(missing);
       foreach (quads[i]) begin
@@ -1634,13 +1644,15 @@
         4: begin
           // The resident line's hit at offset 3 is raced after the miss on
           // the younger quad has been seen, so the race drops that held fill
-          // and the younger line is filled after the race's replay.
+          // and the younger line is filled after the race's replay. The
+          // resident line is in another way than the filled one, so under
+          // the own-way rule nothing is raced and only the fills replay.
           fill_line_now(lines[1]);
           send(quad_of(4'b0001, word_in(lines[0], 0), '0, '0, '0));
           send(quad_of(4'b0001, word_in(lines[1], 1), '0, '0, '0));
           send(quad_of(4'b0001, word_in(lines[2], 2), '0, '0, '0));
           fills = {lines[0], lines[2]};
-          races = 1;
+          races = RACE_OWN_WAY ? 0 : 1;
           name = "younger_miss_behind_raced_replay";
         end
         default: begin
@@ -1815,7 +1827,9 @@
       // 2: B resident, then a two-pass quad on A and B and a younger quad on
       // C. B is raced at offset 3 after A's fill and C misses at offset 2.
       // The race drops C's held request, so the older quad is answered
-      // before C is requested.
+      // before C is requested. B lies in another way than A, so under the
+      // own-way rule it is not raced, and C's request waits for the older
+      // quad's re-check instead.
       restart_empty();
       failures_before = failures;
       fill_line_now(b);
@@ -1827,7 +1841,7 @@
       send(quad_of(4'b0001, 40'h250, '0, '0, '0));
       expect_answered_before_fill(older, 2, "counterexample 2");
       drain();
-      model.expect_events(1, 3, 0);
+      model.expect_events(RACE_OWN_WAY ? 0 : 1, RACE_OWN_WAY ? 2 : 3, 0);
       expected = {b, a, c};
       expect_fill_order(expected, "counterexample 2");
       check_counters("counterexample 2");
