The top's setup at SS after the reset change
============================================

The top laid out for the reset change (layout of commit b0a9681) missed
setup at SS by 8.9 ps on 28 endpoints in its whole sign-off run, where the
layout before it (3b12ebe) had missed by 1.0 ps. The misses were slice 0's
re-check fault into the sequencer, the fill bus into slice 0 and
``req_addr`` into ``u_req_reg.same_line_q``. The RTL change touched only the
top's reset logic and the request and register ports, so the whole top was
placed again, and the route stage had to close far more than before.

Cause
-----

We rebuilt the top of 3b12ebe in a scratch folder with the same partitions
and compared the stages. The new netlist was behind from placement on, and
after detailed routing the router's own timing read it 45 ps further from
closure:

.. list-table:: Setup at SS in each stage's own timing (ps)
   :header-rows: 1

   * - Stage
     - Top of 3b12ebe
     - Top of b0a9681
   * - placement (ideal clocks)
     - +13.6
     - -10.5 (``req_ready``)
   * - clock tree
     - -43.8
     - -59.5
   * - after detailed routing, router's extraction
     - -71.5
     - -116.9
   * - router's repair on its extraction
     - +7.9 after two rounds
     - -110.5 after one round, then stopped
   * - end of the route stage (sign-off's extractor)
     - +1.9
     - -9.1

The router's repair on extracted wires gives up when the miss is too far for
new wires to pay, so on b0a9681 the project's timing ECO on sign-off's
extraction had to do the rest, and three faults in it showed:

* The swap pass (SLVT twins, a path a round) stopped at the first worst path
  that had no LVT cell left. On b0a9681 the route stage's worst path was
  ``req_ready``, all SLVT, and the last pass swapped nothing. That output is
  not even a miss in sign-off: the router's timer counts an output budget
  from the reference register's early clock arrival with the shared tree's
  pessimism removed, and sign-off from its late arrival, so the two read
  ``req_ready`` 47.9 ps apart (-10.2 ps against +37.7 ps). On sign-off's
  extraction 27 endpoints still missed, most of them through LVT cells. The
  first pass had also run out of its 60 rounds at -40.2 ps.
* The hold cells that the tree stage put in against estimated wires stood on
  failing paths with far more hold slack than needed.
  ``u_fill.dw_data[138]`` missed setup by 4.8 ps through two HB4xp67 (169 ps)
  with 56 ps of hold slack left at FF, and the request compare into
  ``same_line_q`` had hold cells before its last gate. The route stage's
  hold trim looked only at the chains behind the fill and request ports.
* The registers that launch a path always kept their LVT flavour. The
  32 flops of the request register that launch ``req_ready`` were its only
  LVT cells, and their twins gave it 11.6 ps.

Fix
---

Three flow commits change the route stage's timing ECO. Nothing moves that
was placed, and the slice and the sequencer set none of the new options.

* d2b2d48: the swap pass goes on to the next failing path when the worst one
  has nothing to swap, and the top's hold trim judges hold cells anywhere on
  any failing path, by the hold slack through the cell's output
  (``hold_trim_paths``).
* 7178b9f: at the top the register that launches a failing path takes its
  SLVT twin too, if the hold slack at its output keeps the guard
  (``timing_eco_registers``).
* 79c3b4e: at the top a path to an output port counts as failing in the swap
  pass up to 26 ps (``timing_eco_output_margin``). Flat timing counts the
  output budgets from the mean clock of every register, which came 26.2 ps
  before the top's own mean, and read the fill port's address outputs at
  -27.7 ps through LVT cells alone.

Each was tried as the route stage alone, from the tree stage of b0a9681,
with sign-off's slack, clocks and electrical checks and with flat timing:

.. list-table:: Route-stage trials from the same tree stage
   :header-rows: 1

   * - Layout
     - Route stage (ps)
     - Sign-off setup SS, hold FF (ps)
     - Flat setup SS (ps)
     - Flat hold FF (ps)
     - Flat leaf skew SS, FF (ps)
   * - b0a9681
     - -9.1
     - -8.9 (28 endpoints), +6.9
     - -24.3 (54)
     - -12.2 (137)
     - 49.2, 43.9
   * - d2b2d48
     - -2.5 (``req_ready``)
     - +2.6, +10.7
     - -28.3 (30)
     - -10.9 (58)
     - 49.1, 43.7
   * - 7178b9f
     - +2.6
     - +2.6, +10.1
     - -28.6 (36)
     - -11.7 (66)
     - 49.0, 43.7
   * - 79c3b4e
     - +2.6
     - +1.2, +11.1
     - -16.1 (7)
     - -9.8 (17)
     - 49.3, 43.9

Port skew and every electrical limit were met in each trial. ``make final``
rebuilt the slice and the sequencer with byte-identical route DEFs
(``7be252dd...`` and ``d0815fcb...``), and the top's route DEF equal to the
trial's.

Flat timing's output figures move with the reference register
----------------------------------------------------------------

On d2b2d48 and 7178b9f flat setup read worse than on b0a9681 although the
paths got faster: ``req_ready`` arrived 6.6 and 12.2 ps earlier. The budgets
count from the register nearest the mean clock arrival, which the flat run
picks among 55,798, and the router's timer credits the clock path that this
register shares with the launching one. The pick went from a flop of slice 2
(40.8 ps of shared path with the request register) to one of slice 3
(29.9 ps) and one of slice 0 (24.1 ps). Timed against each of the three
registers, the layout of 7178b9f read:

.. list-table:: Flat outputs of the 7178b9f trial, by reference register
   :header-rows: 1

   * - Reference
     - Worst output
     - Failing outputs, total
     - ``req_ready``
   * - ``u_slice2/u_primary.tag[3431]`` (the pick on b0a9681)
     - -22.1 ps (``m_axi_araddr[34]``)
     - 22, -156.5 ps
     - -12.1 ps
   * - ``u_slice3/u_primary.tag[3335]`` (the pick on d2b2d48)
     - -22.8 ps (``req_ready``)
     - 31, -337.5 ps
     - -22.8 ps
   * - ``u_slice0/g_lane[2].u_lane.word_q[270]`` (its own pick)
     - -28.6 ps (``req_ready``)
     - 36, -577.3 ps
     - -28.6 ps

So a flat output figure can move by some 6 ps between layouts for this
reason alone. We did not change the check: the output margin of 79c3b4e
brings every pick above the figure of b0a9681.

We also tried the flat run in the open timer that sign-off uses, which reads
the budgets as sign-off does. It reported 6,335 drivers with wires to only
some loads from the partitions' parasitics read by instance path, and hold
misses on 4,578 endpoints, so its figures were not used.

Whole runs on the layouts of 79c3b4e
------------------------------------

``make final`` built every level from the committed files of 79c3b4e, the
slice and the sequencer byte-identical to their earlier route DEFs and the
top's route DEF equal to the trial's. The revisions were built on that base
(``make eco2-top``, ``make eco1-top-gds``). Each top had a whole run with
``--record``:

.. list-table::
   :header-rows: 1

   * - Check
     - tl1_top
     - tl1_top_eco1
     - tl1_top_eco2
   * - verdict
     - SIGNOFF OPEN, 28 passed, open on drc
     - SIGNOFF OPEN, 28 passed, open on drc
     - SIGNOFF OPEN, 29 passed, open on drc
   * - setup at SS
     - +1.2 ps (``reg_clk_en`` into the register clock's gate)
     - +1.2 ps (the same path)
     - +0.7 ps (the same path)
   * - hold at FF
     - +11.1 ps
     - +11.1 ps
     - +11.1 ps
   * - ``req_ready`` at SS
     - +54.1 ps
     - +54.1 ps
     - +54.6 ps
   * - port skew at SS (limit 35.45 ps)
     - 31.1 ps
     - 31.1 ps
     - 30.9 ps
   * - drop, VDD and VSS (limit 2.4%)
     - 1.49%, 1.61% at 397.5 mW
     - 1.49%, 1.61% at 397.6 mW
     - 1.49%, 1.61% at 397.6 mW
   * - DRC
     - M4.W.3 only, 3,007 markers, every one on an SRAM supply pin (``make
       drc-blackbox``)
     - the same 3,007 markers, every one on an SRAM supply pin
     - the same 3,007 markers, every one on an SRAM supply pin

The 'tool:' row of DRC was tried again with the sign-off command's version
1.6d and stands. Electrical, clocks, LVS, routing, equivalence, gate-level
runs, mutants, levels and goals pass in each run, and so do the eco2 top's
frozen check and late-change goal (110 of at most 372 cells). The DRC
markers were held to the SRAM pins by ``make drc-blackbox`` for the base and
by its script on each revision's run and DEFs. The top's final netlist
is proved equal to its RTL (``make equiv-final-top``), and so is the eco2
top's (``make eco-equiv-final-top``). ``make scan-shift`` shifts every chain
of the routed levels. ``make eco-limits`` passes for both revisions (the eco2
top adds 110 of at most 373 cells and moves none). ``make slvt-share`` reads
6.1% at the top and 9.6% over the whole design (at most 28%). The four-state
check reads the synthesized netlists, which did not change, and was not run
again.

Flat timing on these layouts (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Item
     - Layouts of b0a9681
     - Layouts of 79c3b4e
   * - setup at SS
     - -24.3 ps on 54 endpoints, total -329.4 ps
     - -16.1 ps on 7 endpoints (``m_axi_araddr[7]``), total -43.1 ps
   * - hold at FF
     - -12.2 ps on 137 endpoints
     - -9.8 ps on 17 endpoints (``req_addr[90]``)
   * - ``clk`` and ``reg_clk`` leaf skew, SS and FF (limit 35 ps)
     - 49.2 ps, 43.9 ps
     - 49.3 ps, 43.9 ps
   * - R4 setup at SS, ``clk`` to ``reg_clk`` and back
     - +27.8 ps, +33.6 ps
     - +27.7 ps, +31.0 ps
   * - R4 hold at FF, ``clk`` to ``reg_clk`` and back
     - +33.2 ps, +58.3 ps
     - +33.9 ps, +55.9 ps

The leaf skew at SS is 0.1 ps wider on the same tree. Against the trial of
d2b2d48 (49.1 ps), the register clock's leaf of ``s_axil_rdata[14]`` reads
0.16 ps earlier on the rerouted wires near it, and the ``clk`` leaf of its
partner ``u_cnt_poison.count[14]`` 0.03 ps later, with one SLVT flop more
on it. The R4 transfers keep at least 27.7 ps of setup and 33.9 ps of hold,
and two of the four figures lost up to 2.6 ps.

CI in a fresh clone with an empty HOME passed 42 of 42 steps on commit
8fdfe66 in 40 minutes, with GDS byte-identical to the development build at
every level.

Not done: the slice and the sequencer were not run through sign-off again,
since their layouts are byte-identical to those of runs/signoff_s9.rst. No
``make signoff`` from a clean checkout was run.
