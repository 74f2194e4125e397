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
