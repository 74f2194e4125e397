Whole sign-off runs of every level, and what changed to get there
=================================================================

Every level was rebuilt from the layout scripts of commit ``7140284``
(``make final-seq``, ``make final-slice``, ``make final-top`` in one
worktree, 8 threads), and each got a whole ``signoff run ... --record``
(``-j 3`` for the sequencer, ``-j 6`` for the slice, ``-j 8`` for the top).
The figures below are from those runs; runs/signoff.csv holds their
recorded figures. The RTL is the frozen content of ``rtl/`` in commit
``2aa732a``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Open items
   * - tl1_seq
     - SIGNOFF PASS
     - +9.6 ps
     - +5.5 ps
     - none
   * - tl1_slice
     - SIGNOFF OPEN
     - -20.5 ps (71 endpoints, -0.195 ns in all); output -9.4 ps
     - met
     - slack, electrical (one slew pin, 428 ps), ir (0.98% VDD, 0.86% VSS)
   * - tl1_top
     - SIGNOFF OPEN (second run; the first failed on an unlisted IR drop)
     - -24.5 ps (12 endpoints, -0.128 ns in all)
     - met
     - slack, electrical (54 scan enable pins, 408 ps), ir (7.52% VDD, 7.81% VSS in the second run), drc (tool row), levels

The causes
----------

**Port budgets counted from the wrong register.** The constraints count
every port budget from the register whose clock arrival is nearest the
mean, and that register is chosen when the constraints are read. The route
stage read them before any wire was estimated. On the top of commit
``08e09d8`` that choice put the reference register's routed clock 42 ps
early at the fast corner (447.2 ps for the register chosen on the global
routes' wires, 405.2 ps for the one chosen without wires, both with the
global routes' parasitics). Hold repair at global routing then saw 264 to
496 input-port endpoints miss and added 3 to 5 delay cells to each: 328 ps
at SS on ``m_axi_rdata``, 196 ps at the request register's pairwise matches,
and five cells behind the request port's enable. Sign-off, which chooses the
register on its own extracted wires, found those same endpoints 35 to 75 ps
above the hold limit at FF and 90 to 190 ps short of setup at SS.

The route stage now reads the constraints again once the global routes are
estimated, and the repair on extracted wires reads them again on its first
extraction. On the top's next route ``m_axi_rdata`` went from -166.2 ps to
+2.9 ps at sign-off, and the request enable's path from -139.2 ps to met.
In the slice the same change met hold at every input register (it had
missed by 3.9 ps) and took setup from +6.6 ps to -20.5 ps: those registers
have no window that meets both, see below.

**The crossbar's flops stood by their response lane.** Each lane's 256
flops may take a whole cycle to reach the response register, but the placer
pulled them towards it: lane 0's flops stood 660 um from slice 3's lane-0
pins, and that path missed by 127 ps at route. Each lane's flops and final
merge gates now stand in a 120 um window about the sequencer's centre, each
half's merge gates on their own side. The crossbar's worst path is now -4.5
ps at sign-off (slice 3 into lane 0).

**The request port's synchroniser stood by the reset pin**, 230 um east of
the request register whose enable it drives. It now stands in the region of
the main synchroniser, above the sequencer.

**The scan enable's nets were left alone** by design repair, because the
functional constraints hold ``scan_en`` at 0. A router hook now asks design
repair to buffer nets behind ports under case analysis at the top. The 61
pins over the slew limit (537 ps at worst) of the route of commit
``08e09d8`` fell to none on the next route, and to 54 (408 ps at worst) on
the route with the crossbar window, since the repair on extracted wires does
not look at those nets again. That stays open.

**The slice lost a port buffer** (``inv_valid``) to setup repair at
placement. Its port buffers are now kept as they are. Keeping only the
inputs' buffers, so that repair could size the outputs', left the slice's
detailed routing with 2,874 violations, so all are kept.

The slice's input registers
---------------------------

The slice's worst setup path is a port path (sign-off, SS)::

    lk_tag[36] (in)        reference register's clock 204.2 ps, 538 ps outside
    input7428 BUFx2          20.5
    hold10778 HB1            20.0
    hold13407 HB4            77.1
    look_tag[36] D         arrival 861.5
    look_tag[36] CLK       172.1 + 709, less 21 uncertainty and 19 setup
    slack                  -20.5

The capturing register's clock comes 32 ps before the reference at SS
(the derates of 5% on both clock paths make most of it), and at FF the
same register wants 97 ps of delay cells at SS to hold. Hold there is met
by 4.4 ps. At 2.3 times the fast corner's delay, a delay cell costs setup
more than twice what it gives hold, so no clock shift closes both. The
specification's partition budgets give the capturing side 150 ps and set
the minimum input delay to 0, with hold to be closed flat: the flat run
below meets hold everywhere. The slice's worst 71 endpoints are all of this
kind (``lk_tag``, ``lk_set``, ``dw_data``, ``dw_check``).

The top's DRC
-------------

The top's first whole DRC (the databases of commit ``08e09d8``, ``signoff run
signoff/tl1_top.toml --only drc -j 8``, 4,520 s, 485 of 2,424 windows) fails
one judged rule, M4.W.3 (an M4 shape's vertical width may not be an even
multiple of the minimum width), with 2,476 markers; 351,601 markers lie in
17 rules that the kit's stock blocks break too and are not judged. Every one
of the 2,476 lies on an M4 supply pin of an SRAM macro inside a partition,
where the power grid's via to M5 lands. The macros have no layout in the
kit, so in the partitions' GDS the via's M4 landing stands alone and is 0.096
um tall, four times the minimum width; the LEF's own pin has that height.
The partitions' own runs take these macros as black boxes and do not judge
those markers. The item stays open as a 'tool:' row of signoff/pending, and
``make drc-blackbox`` stands in: it holds every marker of every failing rule
to the supply pins of the macros, placed as the DEFs place them, and fails
on any marker elsewhere. Its self-test fails on a marker moved 0.36 um off
a pin and on an unread line (``make drc-blackbox-selftest``, in CI).

On the layout of commit ``7140284`` the top's whole run checks the same
485 windows in 5,135 s: again M4.W.3 alone fails among the judged rules,
with 2,268 markers (345,122 in 16 stock rules are not judged), and ``make
drc-blackbox`` on that run puts all 2,268 on the macros' supply pins.

Excerpts of the whole runs
--------------------------

Sequencer (``signoff run signoff/tl1_seq.toml -j 3 --record``)::

    PASS every check but the not applicable frozen, antenna, rebuilt,
    levels, goals, faults and record (recording)
    setup_slack_ns=0.00963 hold_slack_ns=0.005517 ir 0.31% (VSS)
    SIGNOFF PASS tl1_seq: 27 passed

Slice (``signoff run signoff/tl1_slice.toml -j 6 --record``; this run read
the pending list of the previous revision, whose rows carry the same keys
but older texts, which its report repeats)::

    OPEN  electrical   slew/*: 1 pins over; worst load_slew12192/A 0.4282 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.020479 ns, lk_tag[36] to look_tag[36]; 71 of 27996 endpoints
                       output_setup/func/SS: -0.00939 ns, rc_fault[1]; 4 of 1064 endpoints
    OPEN  ir           drop/VDD: 0.97686 % (at most 0.6), 6.84 mV at rebuffer6737 (52.596, 88.83)
                       drop/VSS: 0.85686 % (at most 0.6), 6 mV at rebuffer6734 (51.786, 88.56)
    PASS  drc          3 of 3 items, 68 of 336 windows
    PASS  lvs, routing, gatesim, mutants, coverage, equiv, rtl, clocks
    SIGNOFF OPEN tl1_slice (not signed off): 24 passed; open: ir, slack, electrical

Top, first whole run (``signoff run signoff/tl1_top.toml -j 8 --record``)::

    OPEN  electrical   slew/func/SS: 54 pins over; worst u_fill_bus.dw_data[240]/SE 0.4079 ns
                       slew/func/TT: 2 pins over; worst u_rsp_reg.data_q[972]/SE 0.3202 ns
    OPEN  slack        setup/func/SS: -0.024491 ns, u_fill_bus.dw_data[193] to u_slice0/dw_data[193];
                       12 of 9785 endpoints miss, by 0.1278 ns in all
                       min_period/func/SS: -0.01809 ns, u_slice0/clk (from the slice's view)
    FAIL  ir           drop/VDD: 3.2839 % (at most 2.4), 23 mV at u_seq (442.053, 182.054)
                       drop/VSS: 2.7033 % (at most 2.4), 18.9 mV at u_seq (442.053, 181.67)
    OPEN  drc          rule/M4.W.3: 2268 markers; 485 of 2424 windows
    OPEN  levels       tl1_slice: no run of its own has judged this GDS
    PASS  clocks, lvs, routing, gatesim, mutants, coverage, equiv, rtl, crossings, grid, power
    hold_slack_ns=0.006424 power_mw=93.01
    SIGNOFF FAIL tl1_top (not signed off): 24 passed; failed: ir; open: drc, slack,
    electrical, levels

The first run failed on IR drop, which had no pending row: the sequencer's
own passing run now gives the top its 36.4 mW, where the earlier top runs
counted no partition's power. Its 52 mA reach the sequencer's M6 pins
through three M7 straps of the top's macro grid, at 10.8 um pitch over the
sequencer's 31 um width. The row went into the pending list and the top was
run whole again on the same layout:

Top, second whole run (same command, same layout, 4,398 s of DRC)::

    OPEN  electrical, slack    as in the first run
    OPEN  ir           drop/VDD: 7.5244 % (at most 2.4), 52.7 mV at u_slice0 (109.089, 125.048)
                       drop/VSS: 7.812 % (at most 2.4), 54.7 mV at u_slice3 (774.999, 130.328)
    OPEN  drc          rule/M4.W.3: 2268 markers (the same)
    OPEN  levels       tl1_slice: build/signoff/tl1_slice/report.json says OPEN
    PASS  power        each tl1_slice counts with the 134.4 mW of its own run, each
                       tl1_seq with 36.4 mW; power_mw=630.7
    SIGNOFF OPEN tl1_top (not signed off): 24 passed; open: ir, drc, slack,
    electrical, levels

By the second run the slice's own run had ended, so the top counted every
partition at its own run's power (630.7 mW in all, against 93.0 mW with
the sequencer alone) and the drop went to 7.5% and 7.8%, at the slices.
The pending row was rewritten with these figures after the run. The top's
macro grid feeds each partition's M6 pins only through M7 straps at 10.8 um
pitch; the grid over the partitions, and the partitions' pins, have to be
designed for about 135 mW a slice. That is the largest open item of the
top.

The first run's levels item said that no slice run had judged the GDS,
though the slice's run on that same file (its report gives the same
SHA-256) had ended minutes after the top's run began.

Flat timing
-----------

``make flat-timing`` on the same routed levels (partitions' own
``4_route.spef``): setup -18.1 ps at SS on 41 endpoints, most inside the
slices (``write_data_q`` into the data macros' write-data pins, and
``word_q``) and three in the top's request register (``req_addr`` into the
pairwise matches -7.9 ps, ``req_ready`` -4.6 ps, ``rq_addr`` into
``rq_pending`` -2.4 ps); hold met at every corner and mode (+6.0 ps at FF); ``clk`` to
``reg_clk`` setup +102.2 ps at SS and hold +30.9 ps at FF; ``reg_clk`` to
``clk`` setup +23.2 ps; ``clk`` and ``reg_clk`` leaves that exchange data at
most 19.2 ps apart (limit 35). Every register of the design sits between
498.0 and 548.7 ps at SS (516.2 ps mean), 68 ps sooner than on the route of
commit ``08e09d8``.

SLVT share (``make slvt-share``): top 0.9%, slice 9.0%, sequencer 12.8%,
whole design 8.1% of 290,980 cells.

What was not run or not done
----------------------------

* The slice's static IR drop is unchanged (no grid change in this
  revision); see runs/slice_signoff.rst for its cause.
* No ECO on the routed databases. The top's scan enable slew misses would
  need design repair with a margin at global routing or an ECO on the
  routed top; neither was run.
* The GDS files carry the time of writing, so a rebuild of a level gives a
  GDS that differs in its headers, and the top's levels check then finds no
  run of the partition on that GDS. Rebuilds were therefore not mixed with
  these runs.
