Top: scan enable repaired on the routed wires, and a trial of the fill bus stage's place
==========================================================================================

The top's whole run on the layout of commit ``7140284`` left three timing
items open: 54 scan-enable pins over the slew limit, setup -24.5 ps from the
fill bus stage into slice 0, and three request-register paths of the flat run.
This revision closes the first. The other two are still open, and a trial
placement for them that made things worse is recorded below.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, so the timer gives every net
behind it a slew of zero. Design repair at global routing buffers those nets
because a router hook asks it to, but the repair on extracted wires sees no
violation there and resizes their cells for area. On the layout of commit
``7140284`` the scan enable reached 4,203 pins through a chain up to 31
buffers deep, and with the case analysis lifted, the flow's own extraction
found 87 pins over 320 ps (worst 444.9 ps, at the fill bus stage's SE pins
behind an INVx1).

The top's routing stage now ends with flow/tl1_top/scan_enable.tcl. It lifts
the case analysis, runs design repair on the extracted wires with a margin of
10% of the limit, locks every cell that repair left as it was, legalises the
new and resized cells, and routes again only the nets of those cells. On the
route of commit ``8182ff4`` that took 32 cells::

    scan enable: 4203 pins, 87 over 320 ps, worst 444.9 ps, before repair
    scan enable: 32 cells added or resized
    scan enable: 4215 pins, 0 over 320 ps, worst 287.5 ps, after repair
    route: router_violations 0

Sign-off then found no slew, capacitance or fanout miss in any mode or corner
(worst slew 280.5 ps at SS on ``u_xbar.lane_data[846]/SE``, 271.4 ps at TT).
Its electrical check still reports a failure, because the pending row
``tl1_top:electrical`` now covers nothing::

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row tl1_top:electrical: remove the row

The tree itself is still the one that repair builds at global routing, a chain
along the bands and not a planned tree from the west port to each partition's
pin. The stage only repairs it.

Trial: the fill bus stage and the request register placed together
--------------------------------------------------------------------

Every bit of the fill bus stage drives the same port of all four slices, and
because slices 2 and 3 are mirrored, each bit's loads lie symmetric about the
sequencer's centre (slice 0's fill pins at x 34 to 94 um, slice 3's at 790 to
850 um). The stage had a window of 160 um centred 55 um east of that point,
and its worst bits stood 400 to 470 um from slice 0. The flow's own timing on
the routed wires of commit ``7140284`` gave those paths +9.9 ps where sign-off
gave -24.5 ps, and the paths into the stage from the fill unit +56 ps.

The trial (not committed) placed the stage in the lowest 13 um of the north
band, 80 um wide about the sequencer's centre, and the request register with
the logic that feeds its flops and ``req_ready`` (1,395 cells) in the rows
above it, 100 um wide under the request pins. Placement improved from -3.0 ps
to +20.2 ps, but the route was far worse:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - Layout of ``7140284``
     - Trial
   * - Hold buffers at global routing
     - 1,437
     - 3,540
   * - Router violations after the first pass
     - 7,830
     - 20,563 (10 minutes to clear)
   * - Setup after routing
     - -6.4 ps
     - -124.6 ps
   * - Fill bus stage into slice 0
     - +9.9 ps
     - -56.0 ps at 394 um
   * - Request inputs into ``same_line_q``
     - -6.4 ps
     - -124.6 ps
   * - Hold at the fast corner
     - +7.7 ps
     - -17.2 ps

The fill bus paths show that distance is not what binds them. At 394 um the
worst path of the trial spent 318 ps in 5 repair buffers and 138 ps in wire,
where the router puts the best wires at 131 ps, so the buffers cost more than
twice the wire. On the layout of ``7140284`` the worst path at sign-off ran
through seven small repeaters (INVx2 to INVx4, BUFx2 and BUFx3) for 491 ps
from the stage's output to the slice pin. Moving or narrowing the stage does
not change that, so the next attempt should give these 342 nets repeaters
sized for the run on M6 and M7, or give the far slices a copy of the stage,
which is an RTL change.

The request paths lost their setup to hold buffers. The trial halved the
worst input path's length (80 um to 39 um), but hold repair at global
routing put 144 ps of delay cells on it, against 60 ps before, and setup
repair could not win that back. On both layouts the request register's
clock comes about 68 ps before the reference register's, which costs these
input paths more than their wire does.

The trial was dropped, and the committed floorplan is that of commit
``7140284``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``7140284`` (whole run)
     - Layout of ``8182ff4``
   * - Setup at SS (sign-off)
     - -24.5 ps, 12 endpoints
     - -24.5 ps, 12 endpoints (the same paths)
   * - Hold (sign-off)
     - +6.4 ps
     - +6.3 ps
   * - Slew at SS (sign-off)
     - 54 pins over, worst 408 ps
     - none over, worst 280.5 ps
   * - Slew at TT (sign-off)
     - 2 pins over, worst 320.2 ps
     - none over, worst 271.4 ps
   * - Flat setup at SS
     - -18.1 ps, 41 endpoints
     - -18.1 ps, 43 endpoints
   * - Flat request-register paths
     - -7.9, -4.6 and -2.4 ps
     - -9.5, -6.2 and -2.7 ps
   * - Flat hold at FF
     - +6.0 ps
     - +6.0 ps

The layout of ``8182ff4`` was built with ``make route-top final-top`` on the
partitions' views of commit ``7140284``, then timed with ``signoff run
signoff/tl1_top.toml --only slack,electrical -j 4`` and ``make flat-timing``.
Its floorplan, placement and tree repeat those of ``7140284`` exactly (the
same summaries at every stage), so the flat request paths moved by up to
1.6 ps through the rerouted scan-enable nets and their neighbours. The
min_period item of each slice's clock pin (-18.1 ps, from the slice's own
view) is unchanged.

What was not run
----------------

* No whole sign-off run: DRC, LVS, IR drop and the function checks were not
  run on this layout.
* The fill bus setup and the three flat request-register paths are open.
  Upper-layer routing of the fill nets was not tried.
* The scan enable is repaired, not planned as a tree.
