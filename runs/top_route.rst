Top: first route to GDS
=======================

The top now routes with no overflow and no router violation, on the views of
the routed slice and sequencer. It misses setup by 126 ps at sign-off, on the
request inputs, and the misses are listed below.

The hot spot of the south band
------------------------------

We routed the placed top globally in a scratch session and dumped the nets
whose guides cross the hot gcells, and every net that crosses a vertical cut
of the south band. Nearly all of them were slice lanes on their way to the
crossbar: at the cut under the sequencer (x = 440 um), 1,304 of 1,386 nets
were driven by repair buffers that relay a slice's lane pin, and at the cuts
either side of the column 2,014 and 2,024 nets ran east-west, against about
1,500 tracks on M4 and M6 in a band of 43.74 um. The crossbar's merge was
one OR4 gate a bit, and wherever the placer put it, the two far slices' wires
of that bit crossed the middle of the strip, so 2 x 1,032 bits met there
instead of the 1,032 of the plan. The buffers and OR gates also stood in the
rows along the partitions' south edges, so these wires piled into the gcells
just inside the band, which is where the report put the hot spot. The column
under the sequencer had nothing to do with it except that its mouth is the
middle of the strip::

    [INFO GRT-9011] Tightest area (419.5, 42.2) (421.8, 44.5) um: 147% of what
    detailed routing can fill; 13.4% of the die is above 100%.

The crossbar now merges each half of the strip first, slices 0 and 1 in the
west and 2 and 3 in the east, and the two halves are kept as wires so that
synthesis cannot fold them back into one gate (2,078 more cells, 168 um2).
On the same floorplan the middle cut fell from 1,386 to 670 nets, the global
route's wire from 3.12 m to 2.38 m, and the hot spot went. The busiest cut is
now over slice 2 with about 1,500 nets, because the mirrored slices give
their lanes in the reverse order.

The route of that placement still stopped in global routing, and for a
second cause. The repair on global routes buffers nets over and into the
partitions against coupling, which no limit of ours asks for. It put in
23,696 buffers and the band overflowed::

    [INFO RSZ-9972] Found 10272 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 23696 buffers in 16591 nets.
    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can
    fill, up to 349% near (534.7, 135.7) um.
    [ERROR GRT-0232] Routing congestion too high.

That repair is now off at the top (``coupling_repair 0``, a hook of the
router's own in tools/). With it off, the route was clean of overflow but
timed at -467 ps on the global routes, before repair, because the band's
wires took detours of 1.5 to 2 times their length to find free tracks. Three
changes took that to -231 ps:

* The south band is 54 um high instead of 43.74, so that its worst cut of
  about 1,500 nets has some 1,850 tracks on M4 and M6 outside the straps.
* The placement density is 0.2 instead of 0.45, which spreads the band's
  cells over more rows.
* Each lane of the crossbar (merge gates and flops) stands in a stripe of
  the band of its own, 8.64 um high, between the response rows and the
  partitions. Every lane runs from the slices' edge down to the response
  register, so the stripes cost no wire, and they spread the east-west wires
  over the band's height.

Measured on the tree stage's database, with the global routes' wires and
before any repair, the worst slack went from -467 ps to -645 ps with the
taller band alone (the placer still packed the crossbar along the
partitions), to -475 ps with the lower density and to -231 ps with the
stripes. The remaining misses of that measurement were long north-band nets
with small drivers, which repair mends.

The first detailed route of this left two violations at the sequencer's
``commit_lane_en[0]`` pin, which a VSS strap of the top's core grid passed
with no gap. The core grid now stops at the partitions' halo, as the rows
do, and the next route was clean.

The clock tree
--------------

We tried the tree builder's options on the same placement in a scratch
session. Routing the trunk on M6 and M7 brought the slices' clock pins from
388 to 396 ps down to 372 to 377 ps and the registers' mean from 588 to 578
ps. Larger buffers, a root of BUFx24 and longer hops gave nothing more. A
chain of BUFx24 (SLVT) on M6 and M7 costs 58 ps for each 150 um at SS, so the
890 um from the clock pin to slice 0's clock pin take at least about 330 ps,
and with the slices' own 200 ps the top's registers cannot be balanced much
below 530 ps. A shorter trunk is therefore worth at most about 5 ps on each
side of a port path, not the 58 ps that the derates take. On extracted wires
the routed tree reads:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - Slices' clock pins
     - 379 to 397
   * - Sequencer's clock pin
     - 520
   * - All top registers, mean
     - 584
   * - Request register
     - 599 to 604
   * - Fill bus stage
     - 602 to 628

The register clock's gate stays a branch of clk, but the tree builder hangs
it 169 ps ahead of its registers. Its registers are not all in the east
region: the request port's enable takes ``u_reset.u_req_reg_sync`` and
``u_reset.req_reg_stage`` on reg_clk, placed at x = 576 um by the request
pins, so the gated branch spans 420 um. Moving the gate made no difference in
our trials. Building the gated branch first and the clk tree after it left
the gate at the registers' latency but its registers 250 ps late. Only an RTL
change shortens the branch: the request port's enable could take the
register reset through a clk synchroniser of its own, so that every reg_clk
register stays in the east region. We have not made that change.

The main clk synchroniser drove every partition's reset pin from the east end
and missed by 57.6 ps to slice 0 after the tree. It now stands in the north
band above the sequencer, and the path passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Router violations
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Placement of the last revision, global route only
     - 13.4% of the die over 100%, up to 147%
     - -
     - -
     - -
     - -
   * - Crossbar merged by halves, global route only
     - 10.9% over 100%, up to 118%
     - -
     - -
     - -
     - -
   * - Crossbar by halves, route
     - stopped, 12% over, up to 349%
     - -
     - -
     - -
     - -
   * - Band of 54 um, density 0.2, lane stripes, repair against coupling off
     - 6% over 100%, no overflow
     - 2
     - -131.4
     - -8,056
     - -2.7
   * - Core grid stops at the partitions' halo
     - 6% over 100%, no overflow
     - 0
     - -128.1
     - -5,762
     - 9.9

Slacks in the table are the flow's own, on extracted wires at SS (setup) and
FF (hold). Sign-off on the last run (``signoff run signoff/tl1_top.toml
--only slack,electrical,clocks``) reads -126.4 ps setup with 199 of 9,785
endpoints missing (5.21 ns in all), hold +9.7 ps, one port register 35.9 ps
off the mean against 35.45, and slew over the limit at 8 pins, the worst
``u_slice3/dw_data[180]`` at 403 ps against 320:

.. list-table:: Setup misses at sign-off, by path
   :header-rows: 1

   * - Paths
     - Ends
     - Worst (ps)
   * - ``req_addr`` into the request register's pairwise matches
     - 29
     - -126.4
   * - fill bus stage to slices 0 and 3
     - 30
     - -70.8
   * - slice 3's lanes to the crossbar stage
     - 25
     - -58.8
   * - ``m_axi_rdata`` into the fill unit's beat register
     - 45
     - -43.9
   * - request port's reg_clk reset stage to the request register's enables
     - 58
     - -33.3
   * - ``reg_clk_en`` to the register clock's gate
     - 1
     - -28.8
   * - others (reset stage, counters, lookup to slice 3)
     - 11
     - -36.1

The request inputs lose about 60 ps to the derates on the tree's 600 ps
(the reference register's late clock against the capture's early one), and
hold repair, which loses as much on the other side, put 255 ps of delay
cells on the worst of them (five cells, two before the port's own buffer). The fill bus and crossbar paths run 500 to
700 um in one cycle. Sign-off's ``min_period`` on ``u_slice0/clk`` (-54.7 ps)
is the slice's own miss, which its timing view carries.

The whole sign-off run (``signoff run signoff/tl1_top.toml -j 4``) passed
lock, size, design, coverage, bench, structure, antenna, equiv, placement,
rtl, power, parasitics, corners, grid, lvs, exceptions, constrained, macros,
sdc, ir (0.81% on VDD and 1.03% on VSS, against 2.4%) and routing. Besides
slack, clocks and electrical it failed two checks:

* gatesim: the synthesized netlist fails all 12 runs from the second random
  start, where the sequencer's assertion ``a_fill_expected`` fires in the
  first cycles, before the reset can have reached it. The final
  netlist passes all 48 runs.
* crossings: the 26 scan inputs that the top passes on to the partitions'
  scan pins had no entry. They now have a static entry for the functional
  mode, in which scan_en is held low, and the check passes on its own
  (``--only crossings``).

Its drc check had done 70 of its 485 windows after 38 minutes, so we
stopped the run there, and drc, mutants, levels, goals and record gave no
verdict. Levels will stay open while the slice's own run is open, and
runs/signoff.csv has no row of the top yet.

Not done: the RTL change for the register clock's branch, flat timing
across the partitions, and a tree built apart for the port registers.

The top on this revision's partitions
-------------------------------------

The figures above are from the first routed top, built on the partitions'
views of commit ``ba7aa07``. The slice then changed (ECC correction in the
lane register's cycle, new grid with moved M6 supply pins,
runs/slice_signoff.rst), so we built the whole design again from commit
``08e09d8``: the slice came out identical to its sign-off run, and the top
routed with no overflow and no router violation again. Its sign-off run
(``signoff run signoff/tl1_top.toml`` with every check but drc, ``-j 4``)
reads worse than the first:

.. list-table::
   :header-rows: 1

   * - Check
     - First route (partitions of ``ba7aa07``)
     - This revision (``08e09d8``)
   * - Setup at SS
     - -126.4 ps, 199 ends, -5.21 ns
     - -191.8 ps, 708 ends, -60.29 ns
   * - Setup at TT
     - met
     - -23.9 ps (``m_axi_rdata`` into the fill unit)
   * - ``req_ready`` output
     - met
     - -20.5 ps
   * - Hold at FF
     - +9.7 ps
     - +3.6 ps
   * - Port registers off the mean (limit 35.45 ps)
     - 1, 35.9 ps
     - 67, worst 38.6 ps (``u_reset.req_stage``)
   * - Slew over 320 ps at SS
     - 8 pins, 403 ps
     - 61 pins, 537 ps

The worst path is again a request input into the registered pairwise
matches, and the cause is now plain in the report: hold repair put three
delay cells (196 ps at SS) at the D pin of ``u_req_reg.same_line_q[8]``::

    285.0  909.2 v input external delay
     57.3  968.8 v hold47397/Y (HB3xp67_ASAP7_75t_L)
     44.0 1012.8 v input14544/Y (BUFx3_ASAP7_75t_L)
    ...     AO32, AO221, OR5, OR5, OAI21
     66.6 1313.2 ^ hold46232/Y (HB4xp67_ASAP7_75t_L)
     66.4 1379.5 ^ hold46233/Y (HB4xp67_ASAP7_75t_L)
     63.5 1443.1 ^ hold46234/Y (HB4xp67_ASAP7_75t_L)
    -191.8 slack (VIOLATED)

On the tree stage's database the same compare is that flop's shortest path
at FF too (+14.0 ps of hold, the capture clock 45 ps after the reference),
so hold and setup share one path, and the repair on global routes, which
first speeds the compare up for setup, then slows its end down for hold.
The derates on a 580 ps tree leave a window of about 260 ps at SS for a path
that must also take about 60 ps at FF. The fix belongs to the next
revision: hold delay on the port side of each compare only, or a
compare that is not the flop's shortest path.

Most of the new slew misses are on ``scan_en``. The functional constraints
hold it at 0 by case analysis, and the flow's design repair leaves nets
under case analysis alone, so ``net122``, driven by an INVx2, reaches 13
scan-enable pins of the fill bus stage with 537 ps of slew. The next run
should repair those nets as well.

The rest of this run passed: lock, size, structure, design, equiv,
coverage, grid, placement, bench, power, parasitics, corners, rtl, macros,
lvs, exceptions, constrained, sdc, routing, mutants, goals and ir (0.76% on
VDD and 1.10% on VSS, against 2.4%). Crossings failed because the run read
the configuration from before its scan-input entry; run again with the
entry, crossings and gatesim pass (``--only crossings,gatesim``: 4 of 4 and 24 of 24 items). levels stays open while the
slice's own run is open, and record while runs/signoff.csv has no row of the
top. drc was not run (about four hours at the top).
