Sequencer: power grid and static IR drop
========================================

The first whole sign-off run of the sequencer failed only on static IR drop:
3.39% on VDD and 3.34% on VSS, against the partition's 0.6%, both at the
east register files. We rebuilt the layout on the same netlist with each
grid below (``make final-seq`` into a build folder of its own) and measured
it with ``signoff run --only power,ir,grid -j 4`` on a copy of
signoff/tl1_seq.toml whose ``[files]`` point at that build.

Cause
-----

The register files carry almost all of the current. The check takes each
fakeregfile_32x46 at 7.73 mW: its Liberty view charges 1.345 pJ on every
edge of ``rclk`` and of ``wclk``, both of which toggle every cycle at
1.41 GHz (7.59 mW), then 0.13 mW of leakage and the 0.6 mW of the
specification on top. The four macros draw 31 of the block's 36.4 mW, about
11 mA each. The drop analysis draws that current from the midpoint of each
of the macro's eleven M4 supply pins (0.096 um wide, 5.9 um long).

In the first grid the M5 straps (0.12 um, 5.4 um pitch) fell where they
happened to, so each east register file had one strap per net over it and
each west one had two. Along the worst path, from the middle of a supply pin
of ``u_queue.g_lane[3]`` to the M6 pin, the 23.7 mV split as follows
(currents from the check's ``ir/VDD.current.csv``, resistances from the
kit's sheet and cut values):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Drop (mV)
   * - M5 strap, 0.12 um, up to 2.7 um from an M6 pin
     - 9.0
   * - M4 supply pin, 1.6 um from its middle to the strap
     - 7.1
   * - M4 to M5 vias, two cuts a crossing
     - 5.1
   * - M5 to M6 vias
     - 2.6

With the register files fed properly (the first trial below), the cells
became the limit: 9.4 mV at ``clkbuf_leaf_27_clk``, a BUFx12f at the east
end of a row in the channel. The rows end at the register files' halo
(x = 22.81 um), and the last strap stood at 17.77 um, so the buffer's
41 uA ran 4.2 um along 0.018 um M1 and M2 rails.

Fix
---

* Each register file has M5 straps of its own, 0.312 um wide every 1.08 um,
  so that every supply pin meets five or six straps of its net through
  five-cut vias. A VSS and VDD pair stands astride the macro's centre line
  at the minimum spacing of 0.072 um, next to where the analysis draws the
  current.
* The supply pins are M6 straps every 2.7 um (17 a net) in place of 5.4 um.
* The core's M5 pairs are spaced from the channel between the register-file
  columns: the first pair sits on the channel's west end, the last on its
  east end, and the pairs in between are evenly spaced at no more than
  3.0 um (2.851 um here). No row runs on past its last strap.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
     - Setup / hold (ps)
   * - First revision (9 M6 pins a net, M5 at 5.4 um)
     - 3.39% (23.7 mV)
     - 3.34%
     - east register files
     - +0.9 / +7.7
   * - Register-file straps, M6 pins at 2.7 um
     - 1.34% (9.4 mV)
     - 1.06%
     - clock buffer at a row end
     - -2.5 / +6.8
   * - Core M5 at 2.7 um
     - 0.53% (3.7 mV)
     - 0.42%
     - cells at the channel's north-east corner
     - -6.6 / +6.6
   * - Core M5 pairs on the channel's ends, 2.851 um
     - 0.30%
     - 0.42% (2.95 mV)
     - west register files (VSS)
     - +1.0 / +1.3
   * - Register-file pair astride the centre, 0.2 um apart
     - 0.38%
     - 0.39%
     - register files
     - -6.1 / +8.7
   * - Same pair at 0.072 um (committed)
     - 0.30% (2.10 mV)
     - 0.31% (2.19 mV)
     - register files
     - +10.8 / +8.2

Setup and hold are the flow's own figures after routing (setup at SS, hold
at FF). They move by several picoseconds from one run to the next: the first
revision's grid, rebuilt once more from the same netlist, gave -2.2 ps of
setup. The worst paths are the same in every run, the port paths from
``u_issue.lk_tag`` and ``u_control`` registers to their outputs, and their
slack follows the clock skew between the launching flop and the reference
flop of the output budget. None of the grids changed those paths.

Every trial routed with no violation (``Number of violations = 0``, an
empty route_drc.rpt). On the committed grid the router used 7,844 um of M5
and 1,683 um of M6, against 8,382 and 1,843 um with the first revision.
Sign-off's own groups on that layout::

    PASS  grid         7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: power_mw=36.412
    figures: setup_slack_ns=0.014241 hold_slack_ns=0.008005

Not checked
-----------

No whole ``signoff run`` was made on the new grid, only the groups above.
The drop rests on the fakeregfile's Liberty power and the specification's
macro figure, so it is an estimate. The pin count on M6 doubled, so the
partition's abstract changes and the top's floorplan must be rebuilt from
new views.
