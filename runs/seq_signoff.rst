Sequencer: first whole sign-off run
===================================

The sequencer is the first level to reach a whole ``signoff run``, on the
flow of commit ``32d06b3`` (``make final-seq``, then ``signoff run
signoff/tl1_seq.toml --record``). Its routed layout has setup slack of
+10.6 ps at SS and hold slack of +8.8 ps at FF by the flow's own extraction,
and sign-off's figures are +13.9 ps and +8.7 ps. Every check passes but the
static IR drop, 3.39% on VDD against the partition's 0.6%, at the register
files. The grid is the one of the first revision (M5 and M6 straps at
5.4 um, nine supply pins on M6), and it is being redesigned.

Three runs led here. The first found no buffer at 227 ports (the flow had
none) and gate-level runs that stopped at time 0 in the slice's
``fill_spacing`` assertion, from random and all-ones start states. Port
buffers and checks that wait for the first reset (commit ``70f0faa``) mended
both. The second found the scan outputs still unbuffered, because the chains
are stitched after the buffers went in. A rerun of the flow then put setup at
-0.1 ps on the lookup outputs, where the derates on the sequencer's 100 ps tree left the budget of
110 ps short by 12 ps. The budgets then moved 50 ps from the top's wire to
the partitions (doc/budgets.rst), and the port buffers now follow the
stitching.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Failing checks
   * - Flow of commit ``b4ab576``
     - +7.5
     - +8.9
     - electrical (227 ports), gatesim, ir
   * - Port buffers, armed checks
     - +6.8
     - not kept
     - electrical (2 scan ports), ir
   * - Budgets 140/398/150, buffers after stitching
     - +13.9
     - +8.7
     - ir

The last run's report, without the per-run lines of the gate-level check::

    signoff 1.6d: tl1_seq (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 6 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  size         2 of 2 items passed, 26 s
            note: the design has 3462 of the 33400 cells planned
    PASS  structure    6 of 6 items passed, 26 s
    PASS  lvs          7 of 7 items passed, 36 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device...
    PASS  routing      6 of 6 items passed, 53 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  equiv        6 of 6 items passed, 54 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1]
    PASS  crossings    2 of 2 items passed, 114 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] nam...
    PASS  macros       7 of 7 items passed, 119 s
    PASS  rtl          6 of 6 items passed, 120 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1]
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   13 of 13 items passed, 155 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 155 s
            note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 155 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  clocks       10 of 10 items passed, 261 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 261 s
    PASS  sdc          20 of 20 items passed, 261 s
    PASS  bench        15 of 15 items passed, 270 s
            note: tested through a level above, as tl1_tb.dut.u_seq
    PASS  drc          3 of 3 items passed, 275 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
            note: 6728 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 284 s
    PASS  power        3 of 3 items passed, 285 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so...
    OPEN  ir           0 of 2 items passed, 291 s
            fail drop/VDD: 3.3916 % (at most 0.6), 23.7 mV at u_queue.g_lane[3].u_sram.u_macro (26.93, 20.544) ...
            fail drop/VSS: 3.3393 % (at most 0.6), 23.4 mV at u_queue.g_lane[3].u_sram.u_macro (26.93, 19.776) ...
            note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 9 pin shapes on M6
    PASS  mutants      2 of 2 items passed, 338 s
            note: survivor 23 (all): rtl/tl1_seq_control.sv:244: bit 3 of 'tail - head' stuck at 1, in the logi...
            note: survivor 27 (all): rtl/tl1_seq_control.sv:245: '!free_head' stuck at 0 in '!free_head && (occ...
            note: survivor 99 (control): rtl/tl1_seq_queue.sv:121: bit 5 of the value after 'end else if (track...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            note: 17 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_quads_per_kcycle=1000 bench_hit_latency_cycles=10 bench_hit_stream_start_ns=1738 bench_h...
    SIGNOFF FAIL tl1_seq (not signed off): 26 passed; failed: record; open: ir; not applicable: frozen, antenna...

Three mutants survive above the bars (survivors 23, 27 and 99 above); they
are on the retry queue's occupancy and read pointer and need better tests.
The routed layout is in runs/tl1_seq_route.png.

Sign-off on the new grid
------------------------

With the grid of runs/seq_power_grid.rst (commit ``1fe9c54`` onward), a whole
``signoff run signoff/tl1_seq.toml --record`` on the flow of commit
``dfabb04`` passes every check, static IR drop included, and the pending
list has no row left for the sequencer::

    PASS  ir           2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tl1_seq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The sequencer is signed off at this revision. Its figures are in
runs/signoff.csv.

Whole run on the re-outlined sequencer
--------------------------------------

The sequencer's layout of commit ``5846954`` (60% placed, die 1,556 um2) is
built unchanged by commit ``642ad66``. Its whole run there (``signoff run
signoff/tl1_seq.toml -j 4 --record``) gives SIGNOFF PASS, with the figures
written to runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS / hold
     - +12.3 ps / +7.7 ps
   * - Static IR drop
     - 0.38%
   * - Power
     - 36.4 mW
   * - Die area
     - 1,556.3 um2
   * - DRC markers judged
     - 0

::

    PASS  slack        36 of 36 items passed, 270 s
    PASS  ir           2 of 2 items passed, 499 s
    PASS  drc          3 of 3 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 617 s
    SIGNOFF PASS tl1_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run without ``--record`` just before it failed only ``record``, on the
area and wire length that the new outline changed.
