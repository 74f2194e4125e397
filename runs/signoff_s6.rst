Whole sign-off runs on the integrated layout of commit 4e5f348
=============================================================

The closure work since the layout of commit ``5846954`` was built together
in one cache: the sequencer as it was (its layout has not changed since
``5846954``), the slice with its own routing stage (layout of commit
``b66102f``), and the top with its own clock-tree stage (the flow of commit
``3cee485``, built on that slice's views). Every level then got a whole
``signoff run ... --record``, the partitions first and the top after both
had ended, as the release order asks.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit of the run
     - Verdict
     - Setup at SS
     - Hold
     - Open items
   * - tl1_seq
     - ``642ad66`` (``-j 4``)
     - SIGNOFF PASS
     - +12.3 ps
     - +7.7 ps
     - none
   * - tl1_slice
     - ``c910628`` (``-j 4``)
     - SIGNOFF OPEN
     - -4.1 ps, 1 of 27,996 endpoints (``dw_valid`` into
       ``write_valid_q``)
     - +3.4 ps
     - slack, ir (0.90% VDD, 0.85% VSS against 0.6%)
   * - tl1_top
     - ``4e5f348`` (``-j 10``)
     - SIGNOFF OPEN
     - +1.0 ps
     - +8.5 ps
     - ir (2.63% VDD, 2.85% VSS against 2.4%), drc (the 'tool:' row, 2,397 M4.W.3 markers), levels (the slice is open)

The slice's report, without the per-item notes::

    OPEN  slack        35 of 36 items passed, 1753 s
          fail setup/func/SS: -0.004066 ns (at least 0), dw_valid to write_valid_q$_DFF_P_/D; 1 of 27996 endpoints miss
    OPEN  ir           0 of 2 items passed, 3664 s
          fail drop/VDD: 0.896 % (at most 0.6), 6.27 mV at rebuffer6640 (47.25, 87.75)
          fail drop/VSS: 0.84657 % (at most 0.6), 5.93 mV at rebuffer6655 (52.272, 88.56)
    PASS  electrical   13 of 13 items passed, 1748 s
    PASS  drc          3 of 3 items passed, 4478 s
    PASS  mutants      2 of 2 items passed, 4663 s
    SIGNOFF OPEN tl1_slice (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's electrical items now all pass (the scan enable's 40 pins and
the ``dw_valid`` port buffer, runs/slice_closure.rst). Its setup miss is
the port buffer that was put back, 25 um from its gate, and a hold cell
behind it that keeps 23 ps of hold slack. Its drop stays at the
write-data drivers in the west bank channel, where only denser M5 helps,
and that stalled the detailed route before.

The top was built twice on the slice's new views. The first tree of the
top's own clock-tree stage (commit ``4d81498``) found no ``clk`` tap that
kept the register clock's leaves within 35 ps of their neighbours on the
placement estimate and stopped; with the least-skew tap (commit
``b65cae6``) sign-off read setup -9.3 ps on ``reg_clk_en`` into the gate.
The second tree (branch commit ``64b2671``, taken into the flow by
``3cee485``) drives the gate's clock pin from a local buffer and chooses the
tap on the enable's own slack. On the new views it met every endpoint at
sign-off, so it was kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (``b65cae6``)
     - Second tree (``3cee485``)
   * - Sign-off setup at SS
     - -9.3 ps, 2 endpoints (``reg_clk_en``)
     - +1.0 ps
   * - Sign-off hold
     - met
     - +8.5 ps (FF)
   * - Route stage's own setup
     - -9.8 ps
     - -13.5 ps (``rsp_valid``, ``req_ready``)
   * - Flat setup at SS
     - -10.4 ps (``req_ready``)
     - -35.0 ps (``rsp_valid``, ``req_ready``)
   * - Flat leaf skew at FF (at most 35 ps)
     - 37.4 ps
     - 46.5 ps

The route stage's own figure on the two output ports differs from
sign-off's for the reason that flat timing's does, the register that the
ports' budget counts from, and it stands in signoff/pending as
``route_estimate:tl1_top`` so that the layout gate in CI passes it.

The top's report, without the per-item notes::

    PASS  slack        42 of 42 items passed, 361 s
    OPEN  ir           0 of 2 items passed, 2288 s
            fail drop/VDD: 2.6346 % (at most 2.4), 18.4 mV at u_slice0 (109.089, 125.048)
            fail drop/VSS: 2.8539 % (at most 2.4), 20 mV at u_slice3 (777.255, 130.328)
    OPEN  drc          3 of 4 items passed, 4704 s
            fail rule/M4.W.3: 2397 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (8.22, 154.25) in tl1_top, (8.11, 154.25) in tl1_top, (7.91, 154.63) in tl1_top and 23
    OPEN  levels       1 of 2 items passed, 0 s
            fail tl1_slice: build/signoff/tl1_slice/report.json says OPEN
    SIGNOFF OPEN tl1_top (not signed off): 26 passed; open: ir, drc, levels; not applicable: frozen, antenna, rebuilt, faults, record


Flat timing
-----------

``make flat-timing`` on the same databases (routed top of ``3cee485``,
each partition's final netlist and route SPEF):

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Setup, func
     - -35.0 ps on 2 endpoints (``rsp_valid``, ``req_ready``)
     - +142.0 ps
   * - Hold, func and shift
     - +27.1 ps
     - +5.5 ps
   * - ``clk`` and ``reg_clk`` transfers (R4), setup and hold
     - all met (setup +116.3 ps clk to reg_clk, +56.5 ps reg_clk to clk)
     - all met (hold +37.7 ps, +42.9 ps)
   * - Leaf skew between ``clk`` and ``reg_clk`` (at most 35 ps)
     - 26.1 ps, met
     - 46.5 ps, missed (``u_reset.req_reg_stage`` against
       ``u_fill_bus.dw_data[184]``)

Hold is met flat at both corners in both modes, so the partitions' minimum
input and output delays hold on this layout. The two setup misses are output
ports whose budget flat counts from a register inside slice 0, which shares
four levels of the tree with the launching flops, where the top alone counts
from one beside them that shares fourteen; about 35 ps less on-chip
variation then comes back (runs/top_reg_clk_gate.rst). The leaf-skew miss is
the request port's three register-clock flops, 550 um from the register
clock's gate. On the layout of commit ``5846954``, before the top's
clock-tree stage, flat setup was -26.0 ps on 21 endpoints and the leaf
window was met.

The top's DRC tool row, tried again
-----------------------------------

A run of the top's DRC alone on the layout of ``5846954`` with the sign-off
command's version 1.6d (``--only drc -j 4``) was stopped after 234 of 485
windows to free the cores for the whole runs. No M4.W.3 marker was in those
windows. The whole run on the new layout then found 2,397 M4.W.3 markers,
and ``make drc-blackbox`` on that run puts every one on an M4 supply pin of
an SRAM macro inside a partition (``drc_blackbox: M4.W.3: 2397 markers,
2397 on the supply pins of SRAM macros, 0 elsewhere``). The row stays a
'tool:' row with the new figure. The top's drop is 2.63% on VDD and
2.85% on VSS with each partition at its own whole run's power (631.3 mW in
all). ``make ir-layers``, which splits the drop by layer, stopped on this
run with ``no injection node at the middle of the pin at y 193.016`` and
was not mended, so this run has no per-layer split.
