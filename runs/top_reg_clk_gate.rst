Top: the register clock's gated tree
====================================

On the layout of commit ``5846954`` the top's worst setup path was the
register-clock phase ``reg_clk_en`` into the clock gate
``u_reg_clk_gate.u_cell``, -48.7 ps at SS. Its data path was short, and the
miss came from the gate's clock pin, which saw ``clk`` 255 ps before the
registers' mean::

    0.5985  clock network delay                 reference register, late
    0.3550  input external delay
    0.0806  pin, input buffer, two inverters     gate 208 um from its pin
    0.3444  gate's clock pin (capture, early)    clkbuf_leaf_4_clk, level 10 of 17
   -0.0470  library setup time                   ICGx1_ASAP7_75t_L
   -0.0487  slack (VIOLATED)

Cause
-----

Of the 139 ``reg_clk`` flops, 136 stand at the east end with the register
file. The other three are the request port's ``reg_rst_n`` synchroniser and
its copy of the register domain's last retiming stage
(``u_reset.u_req_reg_sync.*``, ``u_reset.req_reg_stage``). The floorplan keeps
them beside the request register at x 426 to 462 um, because their outputs
gate ``req_ready`` and the request port's take enable in the same cycle. The
tree builder balanced the whole gated net over 560 um, so it built a
six-level tree under the gate, with a branch of five buffers running west
along the north band, moved the gate 185 um west of where placement had put
it by its pin, and tapped ``clk`` early to balance the branch. Our scratch
runs on the placed design gave the wire to the gate about 0.7 ps a micron
once repaired, against about 0.5 ps in a clock branch, so moving the gate
towards the far flops only moves the loss into the enable's path (a gate at
x 700 um missed by 173 ps at the tree stage).

Fix
---

The top has its own clock-tree stage now (flow/tl1_top/cts.tcl). It swaps the
gate for ICGx4_ASAP7_75t_SL (stronger drive, 38 against 47 ps of setup), keeps
it where placement put it by the pin, and leaves the three far flops off the
gated net while the tree is built. It then gives them a chain of BUFx16f
buffers from the gate along the north band, puts delay buffers at the root
of the register file's tree until the two groups differ by at most 60 ps, and
moves the gate's clock pin up the ``clk`` tree to the latest tap that holds
both groups within 35 ps of their ``clk`` neighbours on the placement's wire
estimate. The stage's log for commit ``4d81498``::

    gated leaves after the clk flops beside them by 93.6 ps (far) and 4.5 ps (register file)
    ... two delay buffers at the register file's root
    gated leaves after the clk flops beside them by 90.0 ps (far) and 48.4 ps (register file)
    ... five taps up
    the register clock's gate moves to clknet_7_3_0_clk
    gated leaves after the clk flops beside them by 34.8 ps (far) and -23.4 ps (register file)

The gate's lead on the mean stays about the same (257 ps), but its enable now
arrives 20 ps after the pin instead of 81::

    0.5949  clock network delay                 reference register, late
    0.3550  input external delay
    0.0197  pin, input buffer                    BUFx3, gate by the pin
    0.3376  gate's clock pin (capture, early)    clkbuf_7_3_0_clk, 114 ps slew
   -0.0540  library setup time                   ICGx4_ASAP7_75t_SL
    0.0020  slack (MET)

The ``reg_clk_en`` budget stays at 355 ps outside, which the constraints had
and the integration notes state. The specification's table had 390 ps; it now
has 355 ps with its derivation (the specification, section Clocks), so no
budget was loosened to reach this figure.

Results of the first tree
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``5846954``
     - Layout of ``4d81498``
   * - Setup at SS (sign-off)
     - -48.7 ps, 53 of 9,803 endpoints, -318.7 ps in all
     - -3.5 ps, 1 endpoint (``u_slice0/rc_fault[1]`` into
       ``u_seq/sl_rc_fault[1]``)
   * - ``reg_clk_en`` into the gate
     - -48.7 ps
     - +2.0 ps
   * - Fill bus stage into slice 0
     - -28.7 ps
     - +22.1 ps
   * - Request register (``same_line_q``), fill data (``beat_data``)
     - -9.9 ps, -10.7 ps
     - +10.2 ps, +1.1 ps
   * - Hold (sign-off, FF)
     - met
     - +5.6 ps (``m_axi_rdata[154]`` into ``beat_data``)
   * - Electrical, clocks (sign-off)
     - electrical passes
     - both pass; ``reg_clk`` port registers within 44.6 ps of their mean
       (limit 70.9), ``clk`` within 29.5 ps (limit 35.5)
   * - Flow's own figures at routing
     - -46.1 ps setup, +12.2 ps hold (FF)
     - +1.1 ps setup, +9.3 ps hold (FF), 0 router violations

Runs: ``make final-top`` at 8 threads, then ``signoff run
signoff/tl1_top.toml --only slack,electrical -j 4`` and ``--only clocks``,
with the partitions' views of the layout of commit ``5846954``. A rebuild of
the top at commit ``b03ed96`` gave a byte-identical final DEF. The other
stages' settings did not change, so the fill bus, request register and fill
data paths gained through the new tree and repair alone, not through a fix
of their own. The fill bus stage keeps its place.

The window once routed
---------------------

That layout missed the specification's 35 ps window between ``clk`` and
``reg_clk`` leaves that exchange data, on both sides. Flat timing put the
register file 39.8 ps before the fill unit's ``clk`` flops at SS, and the
request port's three far flops 41.6 ps after the request register at FF.
The stage had judged the window on group means, at SS alone, and against
the reset unit's ``clk`` flops without the request register, while the
flat check takes the worst pair at each corner.

The stage now judges each group on its extremes at both corners (the slow
corner's late arrivals and the fast corner's early ones), with the request
register counted among the far flops' neighbours. A BUFx4f beside the gate
drives its clock pin, so the pin sees a 15 ps edge in place of the tap
wire's 114 ps, and the phase input's buffer is a BUFx4f. The driver then
walks up the ``clk`` tree and keeps the tap that brings the far flops
closest to the window less 8 ps for routing while ``reg_clk_en`` keeps
5 ps of slack. The register file's tree is centred afterwards, with delay
buffers at its root, which do not move the far flops.

The walk showed that the far flops and the enable trade one for one. At
every tap on the gate's line of the tree, the far flops' late side at SS
is the enable's slack plus about 27 ps (placement estimate, commit
``64b2671``)::

    tap                  far flops late (SS)   reg_clk_en slack
    clknet_9_3_0_clk     94.5 ps               67.2 ps
    clknet_8_2_0_clk     72.6 ps               44.4 ps
    clknet_7_3_0_clk     55.4 ps               28.3 ps
    clknet_6_3_0_clk     54.7 ps               26.6 ps
    clknet_3_0_0_clk     -39.2 ps              -54.8 ps

The driver stayed on ``clknet_7_3_0_clk``. The stage reported the far
flops 28.7 ps outside the window less its margin, that is 55.4 ps late on
the estimate, but routed they came out well inside: 33.7 ps at FF on the
worst pair, about 20 ps earlier than the estimate. We think the estimate's
clock wire values (those of M5) are the reason, since the router puts
these nets on M6 and M7, but this was not checked.

The request port's flat path
----------------------------

Flat timing had ``u_req_reg.same_line_q[10]`` into ``req_ready`` at
-26.2 ps, while the top's own timing of the same routed layout gave +9.5 ps
(the route stage's database and extracted wires of commit ``4d81498``,
timed with the functional constraints at SS) and sign-off +25.5 ps. The data path and the launch were identical in both
(564.2 ps clock, 384 ps of logic). The difference lies in the output
budget's reference register, which is the register whose clock arrival is
nearest the mean. In the top's own timing that is a fill-bus register
(``u_fill_bus.dw_data[201]``), which shares 14 levels of the tree with the
request register, so 58.2 ps of on-chip variation is credited back. Flat
timing sees the 55,801 registers of every level, and the one nearest the
mean lies inside slice 0 (``u_slice0/u_shadow.tag[2453]``), whose clock
path leaves the request register's at level 4. Only 23.2 ps comes back, so
the flat budget is 35 ps tighter on this port. The request register is not
late (529.9 ps mean against 531.7 for every register at SS), so the cause is
not in the top's clock or placement. The top's repair stopped at its 5 ps
margin on the view it has.

On the new layout the path is no longer among the 20 worst endpoints in
flat timing (all at least +12.4 ps behind the worst). That came from the
repair at the clock tree, which saw -57.1 ps on ``rq_pending[1]`` into
``req_ready`` and sized that cone, not from a change aimed at the cause.

Results of the second tree
--------------------------

Layout of commit ``64b2671`` against that of ``4d81498`` (both with the
partitions of ``5846954``). Flat figures come from ``make flat-timing``,
the flow's own from the route stage's summary, sign-off's from ``signoff
run signoff/tl1_top.toml --only slack,electrical,clocks -j 4``. The clock
tree stage of commit ``343022b``, which only drops an unused helper, gives
a byte-identical DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4d81498``
     - ``64b2671``
   * - Flat leaf skew, SS (limit 35 ps)
     - -39.8 ps, fails
     - -26.2 ps (``u_regfile.u_cnt_fault.count[21]`` to
       ``u_regfile.u_port.s_axil_rdata[21]``), passes
   * - Flat leaf skew, FF
     - -41.6 ps, fails
     - -33.7 ps (``u_reset.req_reg_stage`` to ``u_req_reg.rq_addr[141]``),
       passes
   * - Flat setup, SS
     - -26.2 ps (``same_line_q[10]`` into ``req_ready``)
     - -2.4 ps, 1 endpoint (``u_slice0`` lane 0 into
       ``u_xbar.lane_data[6]``)
   * - Flat hold, FF
     - +8.0 ps
     - +8.0 ps
   * - Flat ``reg_clk`` to ``clk`` setup (SS), hold (FF)
     - +37.5 ps, +83.7 ps
     - +62.9 ps, +58.3 ps
   * - Flat ``clk`` to ``reg_clk`` setup (SS), hold (FF)
     - +90.8 ps, +33.2 ps
     - +88.5 ps, +33.8 ps
   * - Flow at routing: setup, hold (FF), router violations
     - +1.1 ps, +9.3 ps, 0
     - -2.7 ps (``u_slice0`` into ``u_xbar.lane_data[6]``), +8.0 ps, 0
   * - Flow at the clock tree: setup
     - -31.8 ps
     - -57.1 ps
   * - Sign-off setup at SS
     - -3.5 ps, 1 of 9,803 endpoints
     - -16.7 ps, 18 endpoints, -101.7 ps in all (slice 3's lanes into the
       crossbar, the fill bus into slice 0, slice 3's ``rc_fault`` into the
       sequencer)
   * - ``reg_clk_en`` into the gate (sign-off)
     - +2.0 ps
     - +24.6 ps
   * - Sign-off hold at FF
     - +5.6 ps
     - +0.5 ps (``m_axi_rdata[87]`` into ``u_fill.beat_data[87]``)
   * - Sign-off electrical, clocks
     - both pass
     - both pass; ``reg_clk`` port registers within 40.5 ps of their mean
       (FF, limit 70.9), ``clk`` within 21.3 ps (limit 35.5)

Flat timing now fails on one item, setup at SS, in the functional mode
only. Sign-off's setup got worse, on wires between the partitions and the
top that the clock change does not touch. The tree itself is the same as
before apart from the gate's driver and the phase input's buffer, so we
put this down to the repair's course, which we did not confirm.

Open
----

* Setup between the partitions and the top misses in sign-off by up to
  16.7 ps on 18 endpoints, and flat by 2.4 ps on ``u_slice0`` lane 0 into
  ``u_xbar.lane_data[6]`` (2.7 ps in the route stage). The repair at global
  routing ended at -82.1 ps on another path between partitions
  (``rc_fault[1]``) and came back in the routed rounds. The repairs do not
  follow the same course from one tree to the next (the clock tree stage's
  repair ended at -57.1 ps here and -31.8 ps before, from nearly the same
  start), so these small misses move between partition-to-top wires from
  run to run.
* The far flops' margin at FF is 1.3 ps. The stage judges them on the
  placement estimate, which came out about 20 ps pessimistic at FF once
  routed, and its own verdict said they missed. A routed measure of the
  window in the route stage would be the better judge.
* The enable has 24.6 ps of slack in sign-off. The taps above
  ``clknet_7_3_0_clk`` do not bring the far flops earlier (table above),
  so spending it needs a finer step than the gate's line of the tree gives.
* The flat budget on ``req_ready`` stays 35 ps tighter than the top's own,
  since the reference registers differ. Any repair against it has to come
  from a margin on that port in the top's flow.
* The three far flops' place is the deeper cause of the trade between the
  far flops and ``reg_clk_en``. Moving them is an RTL or floorplan change
  of the reset unit and was not tried.

Third round: the flat run's port budgets and leaf window
--------------------------------------------------------

On the integrated layout of commit ``3cee485`` the top's whole sign-off met
setup and hold, but flat timing missed on two items. Setup at SS failed on
``rsp_valid`` (-35.0 ps) and ``req_ready`` (-28.4 ps), and the ``clk`` to
``reg_clk`` window failed at FF (46.5 ps on ``u_reset.req_reg_stage``
against ``u_fill_bus.dw_data[184]``).

The two output ports
~~~~~~~~~~~~~~~~~~~~

Neither launching flop was late in the flat run. The miss is in the output
budget's reference register. Flat timing picks one inside a slice
(``u_slice3/u_primary.tag[96]``), which shares only the first levels of the
tree with the launching flop, so only 24.3 ps of the derates come back::

    574.2  clock network delay       u_reset.u_rsp_sync.rst_out_n, late
    376.2  flop, OR3, inverters      wire to the south pin (about 310 um)
    488.0  reference register        u_slice3/u_primary.tag[96], early
     24.3  clock reconvergence pessimism
    -35.0  slack (VIOLATED)

The top's flow now times ``rsp_*`` and ``req_ready`` with a margin on top
of 285 ps outside (``quad_output_margin`` in the top's settings, read by the
functional constraints from the clock-tree stage on). Sign-off and flat
timing do not define it and keep 285 ps. Its size is derived with the
partition budgets (section Ports).

The first build took 35 ps, the difference in derates on the layout of
``4d81498``, and applied it at placement as well. Placement then came out
different, the clock tree grew from 18 to 20 levels, and the top's registers
ended 31 ps after the slices' mean, so flat timing failed the fill port by
60.7 ps (``m_axi_rready``, 83 endpoints) and hold by 19.2 ps at FF (270
endpoints). With ideal clocks the two references do not differ, so the
margin now applies from the clock-tree stage on, and placement and the tree
are those of ``3cee485``. At 35 ps from the tree on, the repair met
``rsp_valid`` and left ``req_ready`` at -9.0 ps against 320 ps, which flat
timing met (+1.4 ps). But the request register's input paths ended 13.2 ps
short in sign-off (``req_addr[76]`` into ``same_line_q[7]``, 10 endpoints,
with a 24.5 ps hold buffer in the path), and flat setup failed by 6.3 ps
inside the request register (``rq_addr[94]`` into ``rq_pending[3]``). That
build's sign-off run is therefore not the final one.

The margin is now 22 ps, the difference that flat timing showed on both
ports of ``3cee485`` (21.5 and 21.7 ps). The repair does not quite reach it,
ending at -8.9 ps (``rsp_valid``) and -10.3 ps (``req_ready``) against
307 ps in the route stage. On ``rsp_valid`` it replaced the two weak
inverters over the slice (an INVx3, then an INVx1 at 104 ps slew) with an
INVx8 and a BUFx4f, which brings the flat arrival from 950.4 to 927.7 ps.
The port's own buffer is now an HB1xp67 (82.6 ps at 79.6 ps slew), the
slowest stage left on that path. On ``req_ready`` it rebuilt the three
AO331 after ``same_line_q`` as smaller gates (929.4 against 943.7 ps). In
flat timing the two ports now meet with +3.8 and +2.1 ps, because the gap
between flat timing and the route stage on ``req_ready`` fell from 21.7 to
9.6 ps on the new layout. They keep no margin there.

The leaf window
~~~~~~~~~~~~~~~

The worst pair of ``3cee485`` is a scan link. The chain goes from
``u_reset.req_reg_stage`` to a fill-bus flop, 90 um east of the far flops,
whose clock arrives 4.7 ps before the request register's earliest at FF.
The clock-tree stage judged the far flops against the request register and
the request port's reset flops alone, found by name, so it never saw that
flop. The far flops themselves came out about 8 ps later against the request
register than on ``64b2671`` (41.8 against 33.7 ps). Their clock at FF on the
route stage's database of ``3cee485``::

    200.6  clkbuf_7_4_0_clk          tap, x 801 um
     41.4  BUFx4f at the gate        196 um of tap wire before it
     11.0  ICGx4_ASAP7_75t_SL        x 997 um
    132.8  six BUFx16f               550 um west to x 426 um
    385.8  u_reset.req_reg_stage     early at FF

The tree's taps above ``clknet_7_4_0_clk`` lie farther west, so the wire
back to the gate takes what a level gains, and the stage's walk found no
earlier arrival at the gate. On the placement estimate the far flops read
62.8 ps late at FF against 41.8 once routed, so the estimate's M5 wire
values also made the stage see the window worse than it was.

We tried three changes to the stage, none of which is kept:

* The far flops' neighbours were traced through the netlist (fan-out and
  fan-in, scan links included), which gives 198 ``clk`` flops in place of
  the named groups. The first version compared the timer's names with the
  database's, which escape brackets, and kept only 3 of them.
* The gate's clock came through a run of BUFx16f from a tap up to the
  trunk, with delay buffers beside the gate to give ``reg_clk_en`` back its
  margin in steps of about 20 ps. The walk chose ``clknet_2_0_0_clk`` with
  seven delay buffers. Flat timing then held the window at 15.0 ps (SS) and
  21.4 ps (FF), and setup at +4.1 ps. But the run's first buffer, 125 um from
  the trunk buffer, loaded it with 20 fF (47.4 against 37.5 ps at SS), every
  leaf below it came 10 ps later, and sign-off failed setup by 12.5 ps (fill
  bus into slice 0, 5 endpoints) and hold by 2.7 ps (``m_axi_rdata`` into
  ``beat_data``, 10 endpoints).
* The phase input drove the gate without its port buffer, for 18 ps more
  enable slack. Sign-off's electrical check fails on this
  (``port_buffers``: ``reg_clk_en`` meets logic with no buffer).

With the run's last buffer beside the trunk buffer instead, the route
stage's repair at global routing started from -182.6 ps (the fill bus into
slice 0) and padded the input paths for hold by up to 300 ps, ending at
-99.3 ps. We did not find why. The clock-tree stage of ``3cee485`` is
therefore unchanged, and the window stays open. On the new layout it reads
52.2 ps at FF and 32.2 ps at SS, both on ``u_fill_bus.dw_data[0]`` against
``u_reset.req_reg_stage``. The tree and the gate's tap are the same as on
``3cee485``, so we put the 5.7 ps more at FF down to the routes of the
repaired design, which we did not check.

Results
~~~~~~~

Layout of the top built by this branch (the clock-tree stage of
``3cee485``, the margin from the clock-tree stage on) against that of
``3cee485``, both on the slice of ``b66102f`` and the sequencer of
``5846954``. Flat figures come from ``make flat-timing``, the route stage's
from its summary, sign-off's from ``signoff run signoff/tl1_top.toml --only
slack,electrical,clocks -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3cee485``
     - This branch (commit ``e5f0bb1``)
   * - Flat setup, SS
     - -35.0 ps, 2 endpoints (``rsp_valid``, ``req_ready`` -28.4 ps)
     - +2.1 ps (``req_ready``), ``rsp_valid`` +3.8 ps
   * - Flat hold, FF
     - +5.5 ps
     - +7.8 ps
   * - Flat leaf window, SS (limit 35 ps)
     - 26.1 ps
     - 32.2 ps
   * - Flat leaf window, FF
     - 46.5 ps, fails
     - 52.2 ps, fails
   * - Route stage setup (the flow's own budgets)
     - -13.5 ps (``rsp_valid``), -6.7 ps (``req_ready``)
     - -10.3 ps (``req_ready``), -8.9 ps (``rsp_valid``), both against
       307 ps
   * - Route stage hold at FF, router violations
     - not recorded, 0
     - +12.8 ps, 0
   * - ``reg_clk_en`` into the gate (route stage's database, extracted, SS)
     - +26.3 ps
     - +28.7 ps
   * - Sign-off setup at SS
     - +1.0 ps (whole run)
     - -21.0 ps, 4 of 9,803 endpoints, -46.2 ps in all (slice 3's lane 0
       into ``u_xbar.lane_data``)
   * - Sign-off hold at FF
     - +8.5 ps (whole run)
     - +10.2 ps (``m_axi_rdata[201]`` into ``beat_data``)
   * - Sign-off electrical, clocks
     - both pass
     - both pass

The new layout misses sign-off's setup on four crossbar endpoints from
slice 3, which neither the margin nor its repair touches. The route stage's
own timing did not report them. Flat timing, which times the same wires
with the slice's netlist, meets them. The earlier record saw such misses
move between the partitions' wires to the top from one repair to the next,
and we did not look further into this one.

Open
~~~~

* Sign-off setup misses by 21.0 ps on 4 crossbar endpoints on this
  layout, so the top's sign-off does not pass here. The top is rebuilt on
  new slice views next, where the repair takes another course.
* The leaf window at FF (52.2 ps) is open. The far flops hang 550 um of
  buffered wire from the gate by ``reg_clk_en``, and no tap of the tree
  reaches the gate early enough. The trunk tap with delay buffers closes it
  but needs a run from the trunk that does not load it, and the cause of
  the second variant's failure at global routing is not known. Moving the
  three far flops, or giving them a gate of their own by the request port,
  is an RTL or floorplan change and was not tried.
* The clock-tree stage's own verdict on the window still judges the far
  flops against named groups, which miss the fill-bus flops on the scan
  chain.
* The flat margin on the two ports is small (+2.1 and +3.8 ps), and the
  gap it covers moved from 21.7 to 9.6 ps between two layouts of the same
  tree. On the new slice views it has to be measured again.
