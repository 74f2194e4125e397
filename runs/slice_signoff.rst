Slice: closing setup, slew and the power grid
=============================================

The whole sign-off run of the slice on commit ``dfabb04`` failed setup, hold,
slew and static IR drop (runs/slice_route.rst). We rebuilt that layout
unchanged, read the reports of ``signoff run --only slack,electrical,ir`` on
it (it gave the recorded figures again), and made one new layout with every fix below (``make final-slice`` in a
worktree of commit ``ba7aa07`` with the changes of this record, then a whole
``signoff run signoff/tl1_slice.toml -j 4``).

Causes
------

Setup. The worst paths ran from ``word_q`` (edge 5) to ``data_q`` (edge 6)
of the ECC stage. The router's failing-path report on the routed slice, with
the sign-off's extracted wires, split the worst one like this::

    register  end                          slack  skew   logic  buffer  wire   best_wire
    data_q    g_lane[3].u_lane.data_q[56]  -44.6  -20.3  464.8  36.2    144.2  29.3

The syndrome trees and the correction filled 465 ps of the 709 ps cycle, and
a 103 um wire from ``word_q`` in the check channel to the syndrome gates of
lane 3 took the rest. The next cycle, from ``data_q`` to the lane output
register, carried no logic at all. At global routing this path was within
-20 ps. After detailed routing the long net took 1,751 ps/mm, against 365
for the best wire.

Slew. The nine pins over 320 ps were not on the write-data nets, as the
pending list said, but on the kept half-select nets (``half_selected``) that
cross from one bank channel to the other, driven by an AO221x1. The repair at
global routing had met them on estimated wires.

Hold. Every hold miss is on an input port's first register (``dw_data`` into
``write_data_q``, ``lk_tag`` into ``look_tag`` and so on). These paths also
have the least setup slack, because the port budget counts from the mean
clock arrival and the derates on both clock paths take about 18 ps of setup at
SS and 12 ps of hold at FF. The flow's hold repair stopped short of its 10 ps
margin on them (``Unable to repair all hold checks within margin``), since
more delay would have broken their setup.

IR drop. The VDD drop of 15.2 mV sat on a cluster of large repair buffers in
the rows just above the north macro row (x = 62 to 70 um, y = 112 um). The
core's M5 straps stop at the macros, so those rows were fed from the M6 pair
9 um up. The second hot spot was the east row ends of the west bank channel,
4.3 um past their last strap, as in the sequencer (runs/seq_power_grid.rst).
Along the row at y = 112.05 um the drop fell to 12 mV right under each strap
and rose to 15 mV between them, so the rails between the straps carried part
of it as well.

Fixes
-----

* The word passes edge 6 as read, beside its two registered syndromes, and is
  corrected on its way to the lane output register (``tl1_lane_path``,
  ``tl1_ecc_dec``). The ECC cycle now holds the syndrome trees alone and the
  output cycle the decode and the inverting gate. The registers, their count,
  the ports and the cycle behaviour are unchanged. The bench passes at 8, 4
  and 2 ways, the synthesised netlist is proved equal to the RTL, lint
  passes, and ``make check-slice`` passes (mutants 2 of 2, 308 s).
* After detailed routing the slice is repaired once more on extracted wires
  (``routed_repair_rounds`` in the slice settings, a step of the router's own
  in ``tools/``). Levels without the setting are unchanged.
* The grid puts a core M5 pair on every row end, in the bank channels, the
  check channel and the check column, with more pairs evenly spaced in
  between at no more than 5.4 um (4.6 um in the bank channels). Over the macro
  columns the pairs stand 2.7 um apart, which adds straps to the south band
  and the tag strip only. The M6 pins take the pitch of the stacked check
  macros (11.33 um in place of 10.8) with a pair astride the middle of each.

We judged the grids before the run on the placed slice of the first build,
with the sign-off run's switching activity and the cells' Liberty power, so
without the macros' added power of the specification. That estimate read
2.31% for the old grid, 1.59% with the end pairs and an M6 pair moved onto
the rows above the north macros, and 1.28% for the grid we kept, whose limit
is then the check macros themselves. M6 pins twice as dense gave only 1.06%,
and we left M6 sparse for the lane data over the macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``dfabb04``)
     - After
   * - Synthesised cells
     - 54,622
     - 53,818
   * - Router violations
     - 0 after 25 rounds
     - 0 (detailed routing took 43 minutes)
   * - Setup at SS
     - -44.5 ps, 138 endpoints
     - +6.6 ps (``dw_data[58]`` into ``write_data_q``)
   * - Hold at FF
     - -2.1 ps, 5 endpoints
     - -3.9 ps, 23 endpoints, all input ports
   * - Slew at SS
     - 9 pins, worst 394 ps
     - none over
   * - Port buffers
     - pass
     - fail: ``inv_valid`` has no buffer
   * - Static IR drop, VDD / VSS
     - 2.17% / 2.07%
     - 0.96% / 0.88% (6.75 mV at ``_057345_``)

The flow's own figures after the repair on extracted wires were -5.0 ps of
setup and +3.2 ps of hold at FF; before it, -4.9 and +2.8. The whole sign-off
run passed 24 checks, among them equiv, rtl, lvs, drc, routing, mutants and
power (134.8 mW), and ended::

    OPEN  ir           0 of 2 items passed
    OPEN  slack        34 of 36 items passed
    OPEN  electrical   12 of 13 items passed
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.006597, recorded as -0.044474 (within 0.0142)
    SIGNOFF FAIL tl1_slice (not signed off): 24 passed; failed: record; open: ir, slack, electrical

The record check compares the run with the figures of ``dfabb04`` in
runs/signoff.csv. The run was made without ``--record``, so that file still
holds the old figures, and it fails only because setup has improved. The
routed netlist is proved equal to the RTL (``make equiv-final-slice``).

Open
----

Hold at FF is short by 3.9 ps on 23 input-port registers, and about 340
endpoints have less than the 6 ps that flat timing takes off a block's hold.
The same registers hold the worst setup slack (+6.6 ps), so the window of
these port paths is only some 10 ps wide and no delay cell fits it. The next
attempt should clock the first registers of the input ports at the mean
arrival, so that the derates are the only cost, for example by moving their
leaves after the tree and before repair.

``inv_valid`` lost its port buffer in the repairs of placement (the placed
DEF has none), so the port-buffer item of the electrical check fails. The router's
option that keeps port buffers through repair has not been tried.

Static IR drop fell from 2.17% to 0.96% on VDD and from 2.07% to 0.88% on
VSS, against the partition's 0.6%. The sign-off's map has 221 cell pins over
0.6% (2,014 before), all but six in the west bank channel of the north row at
y = 85 to 90 um, where a cluster of repair buffers stands midway between the
M6 pairs at 81.1 and 92.5 um::

    fail drop/VDD: 0.96457 % (at most 0.6), 6.75 mV at _057345_ (52.029, 89.37)
    fail drop/VSS: 0.87586 % (at most 0.6), 6.13 mV at rebuffer6920 (52.056, 88.56)

The check macros, which our estimate before the run named as the next limit,
are not among them. That estimate rested on the old placement and on the
cells' slow-corner power, so it only ranked the grids.
An M6 pair over that part of the channel, or a placement that spreads the
repair buffers there, is the next step.

Not run: a second layout with the fixes above, the top's floorplan on the new
views of the slice (its M6 pins moved), and flat timing.
