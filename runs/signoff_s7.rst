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

Open
----

* The slice's drop, 0.80% VDD and 0.69% VSS against 0.6%.
* The drop of the slice with half-pitch M6 pins was not measured.
