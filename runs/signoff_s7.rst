Macro clock gating, the slice's drop and the top on the gated slices
===================================================================

The whole runs of runs/signoff_s6.rst left the slice and the top open on
static IR drop. The top's drop is set by the partitions' current, since M8
and M9 over the slices are already at the deck's densest, and the slice's
counted power was more than half macro clock power that the Liberty views
charge on every edge. So each data and check macro pair of a slice is now
clocked through a clock gate enabled by the pair's chip enable (RTL freeze
list of the specification), and the slice's layout was changed at its hot
spot.

Cause of the top's drop
-----------------------

``make ir-layers`` had stopped on the top's run of commit ``4e5f348``
because the new M7 straps put no solver node at a pin's middle. Starting
the walk at the pin's node nearest its middle with the most drop (a trial
copy of the script, not committed) split the worst pins so:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - ``u_slice0`` VDD (mV)
     - ``u_slice3`` VSS (mV)
   * - M6 pin
     - 0.26
     - 0.00
   * - V6
     - 2.98
     - 2.51
   * - M7
     - 1.99
     - 2.85
   * - V7
     - 0.48
     - 0.32
   * - M8, to the M9 straps under a pad
     - 8.93
     - 12.95
   * - V8, M9
     - 0.95
     - 0.13
   * - Least path (solver)
     - 15.6 (18.4)
     - 18.8 (20.0)

Most of the drop accrues along M8, up to 16 um sideways to the M9 straps
that lie under a bump pad, at about 3.3 mA a strap. M8 is at the deck's
densest (1.832 um every 5.664 um a net), so the current itself had to come
down.

The slice
---------

Three changes were built into the slice together: the macro clock gates,
16 sites of placement padding on each side of every driver of a macro's
write-data pin (297 cells), and in the routing stage the hold trim may take
out a smallest hold cell (``dw_valid``) and grows hold on input paths
under 7 ps. Its whole run on the layout of commit ``b6ba454`` (``signoff
run signoff/tl1_slice.toml -j 6 --record``) met every timing endpoint
(+4.8 ps setup, +7.2 ps hold) and gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``b66102f``
     - Layout of ``b6ba454``
   * - Power (typical, workload)
     - 134.4 mW
     - 75.9 mW
   * - Macros' Liberty power
     - 63.1 mW
     - 5.8 mW
   * - Drop, VDD
     - 0.90% (6.27 mV)
     - 0.80% (5.63 mV at ``rebuffer6552``, 38.4, 86.1 um)
   * - Drop, VSS
     - 0.85%
     - 0.69% (4.83 mV)
   * - Setup, hold
     - -4.1 ps, +3.4 ps
     - +4.8 ps, +7.2 ps
   * - Electrical
     - pass
     - 1 pin over (a half-select net of lane 0, 323.1 ps against 320)

The drop still peaks midway between two M6 pins in the west bank channel's
north row, now at the routing stage's slew buffers on the write-data nets
and the clock leaf buffers there, and along the strip north of the last VDD
pin (5.2 mV), which only M5 feeds.

M6 pins at half the check macros' pitch (commit ``b35c0cc``) routed clean,
but the lane registers' clock came about 22 ps later (spread 42 ps against
21 to 31 ps, ``make clock-report-slice``), and the routing stage ended at
-7.8 ps on 40 ``lane_data`` outputs. Repeating the scan enable's design
repair for the last slew pin then put two BUFx2 on a lane path (-29.7 ps).
That trial was not signed off and was taken back (commit ``d53f2de``).
The layout of ``d53f2de`` is that of ``b6ba454`` with one BUFx4f halfway
along each net left over its slew limit on the final wires.

The top on the gated slices
---------------------------

The top was built twice on the slice's views of the layout of commit
``d53f2de``, with the same synthesized netlist as before. Its timing-driven
placement came out 53 ps worse than on the earlier views (-41.6 ps against
+11.9 ps, on paths inside the top such as ``rq_addr`` into
``rq_pending``), and the cause was not found.

The first build kept the layout flow's 22 ps margin on the quad outputs,
which had met flat timing on the earlier views. Its whole run (``signoff
run signoff/tl1_top.toml -j 10 --record`` on commit ``cb6c6ac``) was
stopped once slack, electrical and clocks had failed, before its drop and
DRC checks::

    FAIL  electrical   12 of 13 items passed, 440 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: req_addr[101], ...
    OPEN  slack        41 of 42 items passed, 442 s
            fail setup/func/SS: -0.042487 ns (at least 0), u_fill_bus.dw_check[4]$_DFF_P_/QN to u_slice0/dw_check[4]; 175 of 9803 endpoints miss
    FAIL  clocks       13 of 16 items passed, 1018 s
            fail port_skew/func/SS/clk: 0.053147 ns (at most 0.03545), u_rsp_reg.data_q[925]$_DFFE_PP_/CLK at 0.6094, mean 0.5563

Without the margin (commit ``946129d``, the flow of ``3f61912`` for the top)
the route stage ended at -7.5 ps (-13.9 ps in all) against -33.2 ps
(-1,621 ps), so the margin was taken out. A partial run of that layout
(``--only slack,electrical,clocks,power,ir,levels,grid -j 10``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - With the margin (``cb6c6ac``)
     - Without (``946129d``)
   * - Route stage's own setup
     - -33.2 ps, 14 register groups
     - -7.5 ps
   * - Sign-off setup at SS
     - -42.5 ps, 175 endpoints
     - -21.4 ps, 10 endpoints (``u_seq/commit_lane_en[2]`` into
       ``u_rsp_reg.written_poison[2]``)
   * - Electrical
     - 5 request-address ports without a buffer
     - pass
   * - Port skew of the response register (at most 35.5 ps)
     - 53.1 ps
     - 50.9 ps
   * - Static drop, VDD and VSS (at most 2.4%)
     - not reached
     - 1.49% VDD (10.4 mV), 1.62% VSS (11.3 mV), pass, at 397.2 mW in
       all (631.3 mW on the layout of ``3cee485``)
   * - Flat timing
     - setup -34.5 ps on 153 endpoints, hold -0.1 ps at FF, leaf skew
       51.7 ps
     - setup -18.2 ps on 4 endpoints (``req_ready``, ``m_axi_rready``,
       ``m_axi_arvalid``), hold -1.3 ps on 7 fill inputs at FF, leaf skew
       53.1 ps at SS and 48.9 ps at FF

The flat figures come from ``make flat-timing`` on each build. The leaf
skew pair is now the register file's event counters against its read
port, both on ``reg_clk`` and ``clk`` leaves about 50 ps apart.

Open
----

* The slice's drop, 0.80% VDD and 0.69% VSS against 0.6%.
* The drop of the slice with half-pitch M6 pins was not measured.
* The top on the gated slice's views: setup -21.4 ps on 10 endpoints and
  the response register's port skew at 50.9 ps. The top's tree allows for
  the latency that the partitions' views give, and the gated slice's
  registers sit about 13 ps later on their own tree (mean 207.2 ps against
  194.4 ps, ``make clock-report-slice``); whether that moved the response
  register was not checked.
* No whole run of the top on this layout, so its DRC was not run again.
* The late-change databases were rebuilt on the new bases (``make
  eco1-slice`` and ``make eco2-top`` on the top of ``946129d``). Their
  final netlists are equal to the patched RTL (``make
  eco-equiv-final-slice``, ``make eco-equiv-final-top``), and ``make
  eco-limits REV=eco2`` passes (slice 10 of 63,655 instances added, top 135
  of 36,840, none moved). No revision was signed off again.
* The sequencer's whole run of ``642ad66`` no longer counts at the top,
  since its bench files include ``rtl/tl1_bank.sv``, which changed. Its whole run again on commit ``946129d`` (``signoff run
  signoff/tl1_seq.toml -j 5 --record``, same layout) gives SIGNOFF PASS
  (setup +12.3 ps, hold +7.7 ps, drop 0.38%, 36.4 mW).
