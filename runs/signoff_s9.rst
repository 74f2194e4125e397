The reset change laid out, and every revision signed off again
==============================================================

The ports' clocked closing under the other domain's reset (commit 36b1391,
runs/reset_neighbour.rst) changes the top's RTL alone, so the slice and the
sequencer keep their layouts and the top was run again from synthesis. Both
revisions were then built on the new base and run through sign-off without
``--only`` at every level. The build folder was empty at the start, so every
level was rebuilt from committed files first.

Partitions
----------

The slice and the sequencer were rebuilt by make. Rebuilding the slice's
route stage again after its hold trim moved to flow/hold_trim.tcl gave the
same DEF (sha256 ``7be252dd...``), and so did a second build from an empty
folder. Their whole runs with ``--record`` read the bench and the top's RTL of
commit 33035e6, which no later commit changes:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Notes
   * - tl1_slice
     - SIGNOFF PASS, 28 passed
     - +5.2, +6.2
     - power 75.6 mW, drop as in runs/signoff_s8.rst
   * - tl1_seq
     - SIGNOFF PASS, 28 passed
     - +12.3, +7.7
     - power 36.4 mW
   * - tl1_seq_eco1
     - SIGNOFF PASS, 28 passed
     - +12.3, +7.7
     - the base's layout with late change 1's bench and RTL
   * - tl1_seq_eco2
     - SIGNOFF PASS, 29 passed
     - +11.7, +8.4
     - 3,576 timed endpoints against the base's 3,548: the four
       ``commit_lane_err`` outputs now have the response register's output
       budget (commit 1c17345); 39 cells added, none moved
   * - tl1_slice_eco1
     - SIGNOFF FAIL on one item, 28 passed
     - +5.3, +6.6
     - its slack passes, and the run failed only the pending row
       ``tl1_slice_eco1:slack`` under which nothing failed; the row was
       removed
   * - tl1_slice_eco2
     - SIGNOFF PASS, 29 passed
     - +5.3, +6.6
     - the same layout as eco1's, with both late changes' bench and RTL
   * - tl1_slice_eco1, again
     - SIGNOFF PASS, 29 passed
     - +5.3, +6.6
     - after the stale row was removed

The top
-------

The first top of the new RTL (route stage at setup -11.2 ps) gave, in a
partial run (``--only`` every layout and timing check but ``drc``, which
was stopped): setup -12.6 ps at SS on 209 endpoints, 136 of them fill-port
inputs into ``u_fill.beat_data``, hold met, port skew met, and six pins over
their slew limit. The worst fill-port input, ``m_axi_rdata[171]``, passed
four hold cells (174 ps at SS) and kept 28.6 ps of hold slack at FF. The
route stage's own timer on sign-off's extraction read the same path at
-11.2 ps and +29.3 ps (one corner loaded, +28.1 ps), so the hold repair of
the tree stage, made on estimated wires, had left about 20 ps more hold than
needed. The slew misses were on the 310 um net from slice 3's re-check fault
into the sequencer, where the second repair round of the route stage's
timing ECO had put an HB1xp67.

Commit b0a9681 runs the slice's hold trim, now flow/hold_trim.tcl, on the
top's fill and request ports inside each repair round, and ends each round
with design repair. In the route stage it made 267 hold cells smaller, put
back or took out 10, and the stage ended at setup -9.1 ps (TNS -149 ps,
was -1,020 ps) with no pin over a limit. A partial run (``--only
slack,clocks,electrical``) on it:

.. list-table::
   :header-rows: 1

   * - Item
     - Layout of 36b1391
     - Layout of b0a9681
   * - Setup at SS
     - -12.6 ps, 209 endpoints
     - -8.9 ps, 28 endpoints, TNS -104.6 ps
   * - Hold at FF
     - met
     - +6.9 ps
   * - Port skew
     - met
     - met
   * - Electrical
     - 6 slew pins, 1 load pin over
     - met

The remaining setup misses are spread: slice 0's re-check fault into the
sequencer (-8.9 ps), the fill bus into slice 0 (-8.5 ps, 4 endpoints),
``req_addr`` into ``u_req_reg.same_line_q`` (-7.3 ps, 8 endpoints, whose hold
cells stand before the last gate, where the trim does not look) and single
paths inside the top. Every one crosses the clock latency of about 600 ps,
whose 5% derates take about 60 ps of the cycle.

The whole run with ``--record`` on that layout (commit b9228af's pending
rows) is SIGNOFF OPEN, 27 passed, open on slack and DRC:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -8.9 ps at SS on 28 of 9,785 endpoints (TNS -104.6 ps), hold
       +6.9 ps at FF
   * - clocks, electrical
     - pass (port skew met at every corner)
   * - power, ir
     - 397.4 mW on the workload at TT; drop 1.49% VDD (10.4 mV, in slice 0)
       and 1.61% VSS (11.3 mV, in slice 3) against 2.4%
   * - drc
     - M4.W.3 only, 3,007 markers; ``make drc-blackbox`` puts every one on
       an SRAM macro's supply pin inside a partition, so the 'tool:' row,
       tried again, stands
   * - lvs, routing, equiv, rtl, gatesim, levels, goals
     - pass
   * - coverage, mutants
     - 866 of 866 lines, 301 of 301 branches; 28 of 30 and 19 of 20 mutants
       caught. The control survivor is new in this sample:
       ``u_fill.r_pending`` stuck at 1 in the beat take, which no legal L2
       fabric can show (tb/README.rst)

Flat timing
-----------

``make flat-timing`` on the same layouts: setup -24.3 ps at SS on 54
endpoints, hold -12.2 ps at FF on 137, leaf skew between ``clk`` and
``reg_clk`` 49.2 ps at SS and 43.9 ps at FF against 35 ps, every R4 transfer
met (+27.8 ps setup and +33.2 ps hold at the worst). The worst setup paths
are the request and fill ports' outputs (``req_ready`` -24.3 ps,
``m_axi_arvalid`` -23.2 ps, ``m_axi_araddr`` -21.6 ps), and the worst hold
paths the fill-port and request inputs whose hold cells the route stage
trimmed (-12.2 ps). The top's own run meets both. Flat, the top's SDC
counts the port budgets from the register nearest the mean clock of all
55,798 registers, the partitions' included, where the top's run counts
from the top's own registers. At SS the mean of all registers is
566.4 ps and that of the top's own 592.6 ps, so flat the port budgets
start 26 ps earlier, which takes as much from the outputs' setup and the
inputs' hold. On the layout of c99399d flat timing gave -32.4 ps, -31.6 ps and
58.4 ps.

The revisions at the top
------------------------

Late change 2's script at the top now builds its write decode and read-load
from the port's own flops and takes the register file's clk reset for its
new flops (commit 72be91f). Two faults of the script came out in the eco2
top's whole runs, which earlier revisions had never had:

* The ECO starts from the base read again from its DEF, which carries no
  global connection rules, so the new cells and fillers kept their supply
  pins on no net and the drop analysis stopped (error: "the current of
  eco2_any_override ... and 103 more cannot be counted, since their supply
  pins are on no supply net"). The base script now gives the top's rules
  again (commit 0ad4b54).
* The three new gates of IRQ_MASK, the clear mask and ``irq`` took the
  register domain's run straight from its retiming flop, whose net then saw
  451 ps of slew against 320 ps at six pins. They now take the nearest
  buffered copy (commit b69ba8c).

On the new base the change adds 110 cells and moves none (``make eco-limits
REV=eco2``: slice 10 of 63,421, sequencer 39 of 4,593, top 110 of 37,224),
no supply pin is open, and its final netlist is equal to the eco2 RTL.
Late change 1 keeps the base top's layout and merges eco1's slices into its
GDS, which is now merged again when the base's DEF changes.

The tops' whole runs with ``--record``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Items open
   * - tl1_top_eco1
     - SIGNOFF OPEN, 27 passed
     - slack (setup -8.9 ps at SS on 28 endpoints, as the base) and DRC
       (M4.W.3, 3,007 markers, as the base); levels read the PASS runs of
       tl1_slice_eco1 and tl1_seq_eco1
   * - tl1_top_eco2
     - SIGNOFF OPEN, 28 passed
     - slack (setup -9.6 ps at SS on 30 of 9,793 endpoints, worst
       ``req_addr[23]`` into ``u_req_reg.same_line_q[1]``, which the base
       reads at -7.3 ps) and DRC (M4.W.3, 3,007 markers, as the base);
       electrical, frozen, levels (tl1_slice_eco2, tl1_seq_eco2) and the
       late-change goal (110 cells of at most 372) pass, drop 1.49% VDD and
       1.61% VSS

The first tl1_top_eco2 run was ended by the kernel's OOM killer at 14 GB
while three other sign-off runs and a CI run shared the machine. The second
stopped at the drop analysis and the third failed the electrical limits, as
above; both were stopped, and the fourth ran on the database of b69ba8c.

Own checks
----------

On the same layouts ``make gate-slice gate-seq gate-top equiv-final-top
floorplan-check slvt-share xcheck scan-shift reset-fanout`` pass. The SLVT
share is 9.2% overall (slice 10.1%, sequencer 12.5%). ``make reset-fanout``
finds ten synchroniser flops and seven first retiming stages at the top and
no other flop that takes a synchroniser's output.

CI
--

A fresh clone with an empty HOME (``.ci/run``) passed 40 of 42 steps on
commit b9228af: the retry queue's bounded proof and its bad-input run ended
in ERROR, because the proof's environment still tied the request register's
removed ``seen`` input. With that mended (commit 15b670b) a fresh clone
passed 42 of 42 in 38 minutes, beside the top's sign-off runs, and built GDS
byte-identical to the development build at all three levels (sha256
``ca2520b4...``, ``18ce2cb8...``, ``bd7a5005...``).

Not run
-------

``make signoff`` from a clean checkout was not run, and the release bars
(``--release``) were not run. The hand-off folders of both revisions were
built on these layouts (``make handoff``, ``make handoff REV=eco2``); their
manifests name the whole runs above.
