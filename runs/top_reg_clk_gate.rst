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

Results
-------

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

Open
----

* The slice-to-sequencer result ``rc_fault[1]`` misses by 3.5 ps. It is a
  partition-to-partition wire of the top and was not looked at.
* The far flops' own window is not met once routed. Sign-off's clock arrivals
  put them 43 ps (SS) and 60 ps (FF) after the ``clk`` flops beside them,
  over the specification's 35 ps for leaves that exchange data, and the
  register file 24 ps before its neighbours at SS. Every transfer between
  them meets setup and hold at both corners (``req_reg_seen`` from the
  synchroniser +113 ps hold at FF, ``req_reg_stage`` from
  ``req_clk_seen`` +29 ps hold at FF), but the window itself is a miss. The
  stage judges the window on the placement's estimate at SS alone, and the
  chain's routed wires come out slower, more so at FF. No tap between
  ``clknet_8_2_0_clk`` and ``clknet_7_3_0_clk`` exists, so the next step up
  would cost the enable about 20 ps.
* The three flops' place is the cause. Moving them to ``clk`` or next to the
  register file is an RTL or floorplan change of the reset unit with its own
  request-port timing, and was not tried.
* Flat timing (``make flat-timing`` on this layout with the partitions of
  commit ``5846954``) fails 5 of 32 items. Setup at SS misses by 26.2 ps on
  one endpoint, ``u_req_reg.same_line_q[10]`` into ``req_ready``. Hold passes
  (+8.0 ps at FF), and so do setup and hold between ``clk`` and ``reg_clk`` in
  both directions (worst +37.5 ps, ``reg_clk`` to ``clk`` setup at SS). The
  leaf skew item fails in both modes at both corners: -39.8 ps at SS between
  ``u_regfile.u_cnt_fault.count[21]`` and ``u_regfile.u_port.s_axil_rdata[21]``
  (the register file's early side) and -41.6 ps at FF from
  ``u_reset.req_reg_stage`` to ``u_req_reg.rq_addr[141]`` (the far flops'
  late side), against 35 ps.
