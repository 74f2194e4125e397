Runs
====

One row for each run that decided something. Slack is in ps at the slow corner
(setup) and at both corners (hold), with 5% derates and 21/8 ps uncertainty,
and rests on the SRAMs' typical-only views, so every slack here is an
estimate. Area is standard-cell area. A dash means the stage did not measure
it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - SLVT
   * - first synthesis (runs/synthesis.rst)
     - tl1_slice
     - synthesis
     - 2.4
     - 0
     - -
     - -
     - -
     - 8,005
     - 53,373
     - 3.5%
   * - first synthesis
     - tl1_seq
     - synthesis
     - 0.0
     - 0
     - -
     - -
     - -
     - 475
     - 3,492
     - 19.0%
   * - first synthesis
     - tl1_top
     - synthesis
     - 0.3
     - 0
     - -
     - -
     - -
     - 1,658
     - 11,203
     - 1.5%
   * - first placement (commit fe2020c)
     - tl1_slice
     - placement
     - -11.9
     - -17.3
     - -
     - -
     - -
     - 9,368
     - -
     - -
   * - first clock tree, trial
     - tl1_slice
     - clock tree
     - -34.1
     - -2,940
     - 0.6 (FF)
     - -
     - -
     - 9,607
     - -
     - -
   * - first placement
     - tl1_seq
     - placement
     - -26.2
     - -27.9
     - -
     - -
     - -
     - 549
     - -
     - -
   * - first placement
     - tl1_top
     - placement
     - -127.9
     - -4,091
     - -
     - -
     - -
     - 3,614
     - -
     - -
   * - placement, commit f405a37
     - tl1_slice
     - placement
     - -6.6
     - -10.7
     - -
     - -
     - -
     - 9,398
     - -
     - 10.8%
   * - placement, commit f405a37
     - tl1_seq
     - placement
     - 16.1
     - 0
     - -
     - -
     - -
     - 554
     - -
     - 16.9%
   * - routed trial, commit f405a37
     - tl1_seq
     - detailed route
     - 2.1
     - 0
     - 10.0
     - 0
     - 0
     - -
     - -
     - -
   * - placement, commit f405a37
     - tl1_top
     - placement
     - -93.6
     - -10,623
     - -
     - -
     - -
     - 3,614
     - -
     - -
   * - placement, commit eb6bd0c
     - tl1_top
     - placement
     - 23.4
     - 0
     - -
     - -
     - -
     - -
     - -
     - -
   * - whole sign-off, commit 32d06b3
     - tl1_seq
     - GDS
     - 13.9
     - 0
     - 8.7
     - 0
     - 0
     - 646
     - 3,466
     - 16.2%
   * - grid trial (runs/seq_power_grid.rst)
     - tl1_seq
     - GDS
     - 14.2
     - 0
     - 8.0
     - 0
     - 0
     - -
     - -
     - -
   * - clock-tree trial (runs/top_clock_tree.rst)
     - tl1_top
     - clock tree
     - -51.5
     - -2,073
     - 10.1
     - -
     - -
     - 3,844
     - -
     - -
   * - route, commit dfabb04 (runs/slice_route.rst)
     - tl1_slice
     - GDS
     - -54.7
     - -2,727
     - -0.1
     - 0
     - 0
     - -
     - 54,622
     - 1.4%
   * - placement, commit dfabb04
     - tl1_slice
     - placement
     - -2.9
     - -2.9
     - -
     - -
     - -
     - 9,545
     - 54,622
     - 1.4%
   * - placement, commit dfabb04
     - tl1_seq
     - placement
     - 12.9
     - 0
     - -
     - -
     - -
     - 587
     - 3,466
     - 16.2%
   * - placement on placed views, commit 4ec5820
     - tl1_top
     - placement
     - 35.4
     - 0
     - -
     - -
     - -
     - 4,004
     - 12,765
     - 0.7%
   * - route, commit dfabb04
     - tl1_top
     - global route
     - -163.4 (tree)
     - -30,049
     - 10.0
     - 19% of the die
     - -
     - -
     - -
     - -
   * - flat timing on commit ba7aa07, top wires estimated (flat_timing.rst)
     - whole design
     - top tree, partitions routed
     - -130.4
     - -16,917
     - -4.4
     - -
     - -
     - -
     - 290,562
     - 12.7%
   * - sign-off run, ECC correction into the lane register, new grid (slice_signoff.rst)
     - tl1_slice
     - GDS, whole sign-off
     - 6.6
     - 0
     - -3.9
     - 23% of the die
     - 0
     - 9,834
     - 53,818
     - 0.4%
   * - route, crossbar merged by halves (top_route.rst)
     - tl1_top
     - global route
     - -
     - -
     - -
     - 12% of the die
     - -
     - -
     - -
     - -
   * - first route to GDS (top_route.rst)
     - tl1_top
     - GDS
     - -126.4
     - -5,208
     - 9.7
     - 0
     - 0 (router)
     - 4,732
     - 37,745
     - 1.1%
   * - top on this revision's partitions, commit 08e09d8 (top_route.rst)
     - tl1_top
     - GDS, sign-off without drc
     - -191.8
     - -60,290
     - 3.6
     - 0
     - 0 (router), drc not run
     - 4,926
     - 39,019
     - 0.9%
   * - flat timing on commit 08e09d8 (flat_timing.rst)
     - whole design
     - every level routed
     - -208.6
     - -66,313
     - -6.5
     - -
     - -
     - -
     - 296,542
     - 10.8%
   * - whole sign-off run, layout of commit 7140284 (signoff_whole.rst)
     - tl1_seq
     - GDS, SIGNOFF PASS
     - 9.6
     - 0
     - 5.5
     - 0
     - 0
     - 643
     - 4,713
     - 12.8%
   * - whole sign-off run, layout of commit 7140284 (signoff_whole.rst)
     - tl1_slice
     - GDS, SIGNOFF OPEN
     - -20.5
     - -195
     - met
     - 0
     - 0
     - 9,795
     - 62,386
     - 9.0%
   * - whole sign-off run, layout of commit 7140284 (signoff_whole.rst)
     - tl1_top
     - GDS, SIGNOFF OPEN (second run)
     - -24.5
     - -128
     - met
     - 0
     - M4.W.3 on macro pins (tool row)
     - 4,541
     - 36,723
     - 0.9%
   * - flat timing, layout of commit 7140284 (signoff_whole.rst)
     - whole design
     - every level routed
     - -18.1
     - -187
     - 6.0
     - -
     - -
     - -
     - 290,980
     - 8.1%
   * - trial placement of the fill bus stage and request register, not committed (top_timing.rst)
     - tl1_top
     - GDS
     - -124.6
     - -3,289
     - -17.2 (FF)
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - scan enable repaired on the routed wires, commit 8182ff4 (top_timing.rst)
     - tl1_top
     - GDS, sign-off slack and electrical
     - -24.5
     - -128
     - 6.3
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - flat timing, layout of commit 8182ff4 (top_timing.rst)
     - whole design
     - every level routed
     - -18.1
     - -196
     - 6.0
     - -
     - -
     - -
     - -
     - -

   * - sequencer taller at 60% of routed cells (seq_outline.rst)
     - tl1_seq
     - GDS, sign-off slack, electrical, ir
     - -1.5
     - -1.5
     - 9.0
     - 0
     - 0
     - 631
     - 4,657
     - -
   * - sequencer wider at 60% of routed cells, commit 836d46a (seq_outline.rst)
     - tl1_seq
     - GDS, sign-off slack, electrical, ir
     - 14.1
     - 0
     - 8.2
     - 0
     - 0
     - 637
     - 4,735
     - -

   * - ECO 1 script on the routed base (eco_scripts.rst)
     - tl1_slice
     - route and extraction
     - -29.5
     - -
     - 4.2
     - -
     - 0
     - -
     - +10
     - -
   * - ECO 2 script on the routed base (eco_scripts.rst)
     - tl1_seq
     - route and extraction
     - 0.5
     - -
     - 6.0
     - -
     - 0
     - -
     - +40
     - -
   * - ECO 2 script on the routed base (eco_scripts.rst)
     - tl1_top
     - placement; detailed route stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - +41
     - -
   * - partial sign-off, layout of commit 5846954 (integration_5846954.rst)
     - tl1_seq
     - GDS; sign-off slack, electrical, placement, goals, IR
     - +12.3
     - 0
     - +7.7
     - 0
     - 0 (router)
     - 1,556.3 (die)
     - -
     - -
   * - partial sign-off, layout of commit 5846954 (integration_5846954.rst)
     - tl1_slice
     - GDS; sign-off slack, electrical
     - -6.7
     - -15.0
     - +3.6
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - partial sign-off, layout of commit 5846954 (integration_5846954.rst)
     - tl1_top
     - GDS; sign-off slack, electrical, power, IR
     - -48.7
     - -318.7
     - met
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - slice with a block-wide slew limit, commit 4b88260 (integration_5846954.rst)
     - tl1_slice
     - detailed route stopped at 291 violations, tenth iteration
     - -
     - -
     - -
     - -
     - 291
     - -
     - -
     - -

   * - register clock's gate kept by its phase pin, trial (integration_5846954.rst)
     - tl1_top
     - GDS
     - -106.2
     - -3,272.5
     - +10.8 (FF)
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - register clock's gated tree built in two groups, commit 4d81498 (top_reg_clk_gate.rst)
     - tl1_top
     - GDS, sign-off slack, electrical, clocks
     - -3.5
     - -3.5
     - +5.6 (FF)
     - 0
     - 0 (router)
     - -
     - -
     - -

   * - slice with every input buffered at the floorplan, trial (slice_closure.rst)
     - tl1_slice
     - detailed route stopped at 65 violations, fourteenth iteration
     - -9.4 (clock tree)
     - -30.5
     - +4.2 (FF)
     - -
     - 158
     - 9,697
     - -
     - -
   * - partial sign-off, layout of commit b66102f (slice_closure.rst)
     - tl1_slice
     - GDS; sign-off slack, electrical, IR (0.90%)
     - -4.1
     - -4.1
     - +3.4
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - register clock's gate driven locally, second tree, branch commit 64b2671, partitions of 5846954 (top_reg_clk_gate.rst)
     - tl1_top
     - GDS, sign-off slack, electrical, clocks; flat
     - -16.7
     - -101.7
     - +0.5 (FF)
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - whole sign-off, sequencer layout of 5846954, run on 642ad66 (seq_signoff.rst, signoff_s6.rst)
     - tl1_seq
     - SIGNOFF PASS
     - +12.3
     - 0
     - +7.7
     - 0
     - 0
     - -
     - -
     - -
   * - whole sign-off, slice layout of b66102f, run on c910628 (signoff_s6.rst)
     - tl1_slice
     - SIGNOFF OPEN (slack, ir)
     - -4.1
     - -4.1
     - +3.4
     - 0
     - 0
     - -
     - -
     - -
   * - top's first tree with the fallback tap, commit b65cae6, slices of b66102f (signoff_s6.rst)
     - tl1_top
     - GDS, sign-off slack, electrical; flat
     - -9.3
     - -17.7
     - met
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - whole sign-off, top layout of 3cee485, run on 4e5f348 (signoff_s6.rst)
     - tl1_top
     - SIGNOFF OPEN (ir, drc tool row, levels)
     - +1.0
     - 0
     - +8.5
     - 0
     - 2,397 (M4.W.3, tool row)
     - -
     - -
     - -
   * - flat timing, integrated layout of 3cee485 (signoff_s6.rst)
     - all
     - flat, SS and FF, both modes
     - -35.0
     - -63.5
     - +5.5 (FF)
     - -
     - -
     - -
     - -
     - -
   * - top's ECO 2 on the layout of 3cee485, commit 936c76a (eco_scripts.rst)
     - tl1_top eco2
     - routed ECO, sign-off slack, electrical, frozen, equiv
     - +0.8
     - 0
     - +8.3
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - whole sign-off, slice layout of b6ba454 with the macro clocks gated (signoff_s7.rst)
     - tl1_slice
     - SIGNOFF FAIL (electrical, 1 slew pin; a stale slack row), ir open
     - +4.8
     - 0
     - +7.2
     - 0
     - 0
     - -
     - -
     - -
   * - slice with M6 pins at half pitch, commit b35c0cc, route stage (signoff_s7.rst)
     - tl1_slice
     - routed, not signed off
     - -29.5
     - -405.4
     - +4.7
     - 0
     - 0 (router)
     - -
     - -
     - -
   * - whole sign-off, slice layout of d53f2de, run on e6bd07c (signoff_s7.rst)
     - tl1_slice
     - SIGNOFF OPEN (ir)
     - +4.8
     - 0
     - +7.2
     - 0
     - 0
     - -
     - -
     - -
   * - top with the 22 ps output margin on the gated slices, whole run stopped, commit cb6c6ac (signoff_s7.rst)
     - tl1_top
     - slack open, electrical and clocks fail
     - -42.5
     - -2,505
     - -
     - 0
     - not run
     - -
     - -
     - -
   * - top without the margin, layout of 946129d, partial run (signoff_s7.rst)
     - tl1_top
     - slack open, clocks fail, electrical pass
     - -21.4
     - -57.4
     - -
     - 0
     - not run
     - -
     - -
     - -
   * - slice with M5 pairs every 3.6 um, partial run before the timing ECO (signoff_s8.rst)
     - tl1_slice
     - ir, power, clocks, electrical pass; slack fail
     - -4.2
     - -4.2
     - +6.2
     - 0
     - not run
     - -
     - -
     - -
   * - whole sign-off, slice layout of c99399d (signoff_s8.rst)
     - tl1_slice
     - SIGNOFF PASS
     - +5.2
     - 0
     - +6.2
     - 0
     - clean
     - 9,827
     - 53,820
     - -
   * - top, no hold repair at global routing, exact pricing, timing ECO with two repair rounds, trial (signoff_s8.rst)
     - tl1_top
     - routed, sign-off's extraction
     - +3.0
     - 0
     - +9.4
     - 0
     - -
     - -
     - -
     - -
   * - top on the slice of c99399d, partial run (signoff_s8.rst)
     - tl1_top
     - slack and clocks open, electrical pass
     - -1.0
     - -4.8
     - -12.5
     - 0
     - not run
     - -
     - -
     - -
   * - whole sign-off, top layout of 3b12ebe (signoff_s8.rst)
     - tl1_top
     - SIGNOFF OPEN (drc 'tool:', slack, clocks)
     - -1.0
     - -4.8
     - -12.5
     - 0
     - M4.W.3 only (3,007, on SRAM pins)
     - 4,657
     - 14,876
     - -
   * - top's port clock ECO, trial, branch s8-port-clock-eco (signoff_s8.rst)
     - tl1_top
     - routed, sign-off's extraction
     - -14.7
     - -
     - +0.6
     - 0
     - -
     - -
     - -
     - -
   * - flat timing, layout of c99399d, sign-off's extraction (signoff_s8.rst)
     - all
     - flat
     - -32.4
     - -345.2
     - -31.6
     - -
     - -
     - -
     - -
     - -
   * - first top of the reset change, layout of 36b1391, partial run, DRC stopped (signoff_s9.rst)
     - tl1_top
     - slack open, clocks pass, electrical fail
     - -12.6
     - -1,207
     - met
     - 0
     - not run
     - -
     - 14,874
     - -
   * - top with the input hold trim and slew repair in its route ECO, layout of b0a9681, whole run (signoff_s9.rst)
     - tl1_top
     - SIGNOFF OPEN (drc 'tool:', slack)
     - -8.9
     - -104.6
     - +6.9
     - 0
     - M4.W.3 only (3,007, on SRAM pins)
     - 4,714
     - 14,874
     - -
   * - whole sign-off, slice and its two revisions, on the bench of 72be91f (signoff_s9.rst)
     - tl1_slice
     - SIGNOFF PASS (eco1 and eco2 too)
     - +5.2
     - 0
     - +6.2
     - 0
     - clean
     - 9,827
     - 53,820
     - -
   * - whole sign-off, sequencer and its two revisions, eco2 with its outputs constrained (signoff_s9.rst)
     - tl1_seq
     - SIGNOFF PASS (eco1 and eco2 too)
     - +12.3
     - 0
     - +7.7
     - 0
     - clean
     - 630
     - 3,466
     - -
   * - flat timing, layouts of 1474373, sign-off's extraction (signoff_s9.rst)
     - all
     - flat
     - -24.3
     - -329.4
     - -12.2
     - -
     - -
     - -
     - -
     - -
   * - top route-stage trial: swaps past a path with nothing to swap, hold trim on every failing path, layout of d2b2d48, slack, clocks and electrical (top_setup_s10.rst)
     - tl1_top
     - all three pass
     - +2.6
     - 0
     - +10.7
     - 0
     - not run
     - -
     - 14,874
     - -
   * - top route-stage trial: launching registers' SLVT twins, layout of 7178b9f, slack, clocks and electrical (top_setup_s10.rst)
     - tl1_top
     - all three pass
     - +2.6
     - 0
     - +10.1
     - 0
     - not run
     - -
     - 14,874
     - -
   * - top with output ports failing under 26 ps in the swap pass, layout of 79c3b4e, whole run (top_setup_s10.rst)
     - tl1_top
     - SIGNOFF OPEN (drc 'tool:')
     - +1.2
     - 0
     - +11.1
     - 0
     - M4.W.3 only (3,007, on SRAM pins)
     - 4,727
     - 14,874
     - 6.1%
   * - late change 1 at the top on the base of 79c3b4e, whole run (top_setup_s10.rst)
     - tl1_top_eco1
     - SIGNOFF OPEN (drc 'tool:')
     - +1.2
     - 0
     - +11.1
     - 0
     - M4.W.3 only (3,007, on SRAM pins)
     - 4,727
     - 14,874
     - 6.1%
   * - late change 2 at the top on the base of 79c3b4e, whole run (top_setup_s10.rst)
     - tl1_top_eco2
     - SIGNOFF OPEN (drc 'tool:')
     - +0.7
     - 0
     - +11.1
     - 0
     - M4.W.3 only (3,007, on SRAM pins)
     - 4,743
     - 14,856
     - -
   * - flat timing, layouts of 79c3b4e, sign-off's extraction (top_setup_s10.rst)
     - all
     - flat
     - -16.1
     - -43.1
     - -9.8
     - -
     - -
     - -
     - -
     - 9.6%
   * - make -j2 signoff from an empty build folder, commit 11c3043: the layouts of 79c3b4e rebuilt, nine whole runs and flat timing; worst of the nine runs (make_signoff.rst)
     - all
     - partitions SIGNOFF PASS, tops SIGNOFF OPEN (drc 'tool:'), flat timing open
     - +0.7
     - 0
     - +6.2
     - 0
     - M4.W.3 only at the tops (3,007 each)
     - -
     - -
     - 9.6%

The records beside this table give the cause and fix of each decision:
synthesis.rst (cell counts, WAYS, port budgets in synthesis, SLVT price) and
checks.rst (the four-state and scan-shift checks), slice_scan_ends.rst,
slice_clock_tree.rst, slice_route_trial.rst, seq_outline.rst,
top_first_placement.rst, and from the second revision top_placement.rst,
seq_signoff.rst, seq_power_grid.rst, slice_route.rst,
top_clock_tree.rst, flat_timing.rst (the whole design timed flat, and
its SLVT share), slice_signoff.rst and top_route.rst. In the third revision:
signoff_whole.rst (the whole runs of every level, the port budgets' reference
register, the crossbar window, the top's DRC), top_timing.rst (the scan
enable repaired on the routed top, and a trial placement of the fill bus
stage), gds_bytes.rst (a GDS without time stamps), eco_scripts.rst (the
late-change scripts on the routed base), slice_budgets.rst (minimum port
delays and the bank channels' grid trial), top_ir.rst (the top's grid and
its drop by layer), top_drc_macro_lef.rst (the SRAM macros' LEF named at the
top), integration_5846954.rst (the changes built together) and
top_reg_clk_gate.rst (the register clock's gated tree) and
signoff_s6.rst (the whole runs on this integration's layout), reset_first_transfers.rst (the first transfers after a reset), slice_closure.rst (the slice's own routing stage: a lost port buffer put
back, input hold cells made smaller, the scan enable repaired, and the
drop's cause), signoff_s7.rst (the macro clock gates, the slice's drop
and grid trial, and the top on the gated slices), signoff_s8.rst (the
slice's drop closed, extraction as sign-off reads it, the timing ECO, the
top rebuilt and its port clocks), reset_neighbour.rst (a reset of one
domain and the neighbour that runs on), signoff_s9.rst (that change laid
out, and every revision signed off) and top_setup_s10.rst (the top's setup
at SS met again by the route stage's timing ECO) and make_signoff.rst
(``make -j2 signoff`` from a clean checkout and an empty build folder). The layout
pictures are tl1_slice_place.png, tl1_seq_place.png and tl1_top_place.png,
tl1_seq_route.png from the layout of commit 7140284, tl1_slice_route.png
from that of c99399d, tl1_top_place.png from that of b0a9681, whose placement
the later top keeps, tl1_top_route.png from that of 79c3b4e, but
tl1_seq_place.png, which ``make pictures-seq``
drew from the wider sequencer of commit 836d46a.
