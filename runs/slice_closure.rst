Slice: fill-data setup, the lost port buffer and the scan enable
================================================================

On the layout of commit ``5846954`` the slice missed setup by 6.7 ps on six
fill-data input registers, had 40 scan-enable pins over the 320 ps slew
limit, and its ``dw_valid`` port met logic with no buffer
(runs/integration_5846954.rst). This revision gives the slice a routing
stage of its own (flow/tl1_slice/route.tcl), which runs the common stage and
then three steps on the routed and extracted layout. Floorplan, placement
and the clock tree are those of ``5846954`` (same stage stamps), and the
common routing stage gave the same result as before, so every change below
comes from the three new steps.

Fill-data setup
---------------

The six failing paths run from ``dw_data`` and ``dw_check`` through the
port buffer and one or two hold cells into ``write_data_q``. Hold repair at
global routing put those cells in against estimated wires. On the extracted
wires they leave far more hold slack than the block needs, and no later
repair takes a hold cell out. For ``dw_data[66]`` at sign-off::

    FF hold   hold15146 HB1xp67 10.3 ps, hold15731 HB3xp67 25.4 ps   slack 20.2 ps
    SS setup  hold15146 HB1xp67 23.9 ps, hold15731 HB3xp67 57.3 ps   slack -6.7 ps

The write registers' clock arrives 35 ps before the reference register at
SS (early against late derate), which is what leaves these paths so little
setup, but the same registers need only about 16 ps of delay cells at FF.

The new step (flow/tl1_slice/hold_trim.tcl) takes every path from a lookup,
invalidation or fill input with less than the repair's 5 ps of setup slack,
and swaps its hold cells one size down, largest first, as long as hold at FF
keeps 7 ps (the 4 to 6 ps that flat timing reads worse, and a little for the
new extraction). The swaps keep every net, so the extracted wires still
apply, and only the swapped cells' nets are routed again. On this layout it
made 17 cells smaller, for example::

    hold trim: write_data_q[66]$_DFF_P_/D setup -7.4 hold 20.8, now setup 11.8 hold 12.4
    hold trim: write_check_q[18]$_DFF_P_/D setup -1.2 hold 17.9, now setup 18.8 hold 8.8

A path whose cells are already the smallest (HB1xp67) is left as it is.

Port buffer
-----------

Timing-driven global placement buffered the ``dw_valid`` net itself
(``rebuffer298``, a BUFx3). The port buffering that follows it then passed
over the port (``Skipping input port dw_valid buffering``), so the buffer
was not among those kept, and setup repair later took it out. The routing
stage now puts a BUFx2 back at the pin of any input that switches and meets
logic with no buffer, and keeps it. Here that was ``dw_valid`` alone.

Buffering every input at the floorplan, before placement, was tried first.
Placement then moved the buffers inward with their loads, and the detailed
route of that layout, with M6 shorts most of its violations, went from 246
violations at the ninth iteration to 65 at the fourteenth, about 38 minutes
in, and was stopped (the layout of 5846954 reaches none by the ninth).

Scan enable
-----------

The step of the top (flow/tl1_top/scan_enable.tcl) now ends the slice's
routing too::

    scan enable: 13139 pins, 49 over 320 ps, worst 347.8 ps, before repair
    scan enable: 19 cells added or resized
    scan enable: 13146 pins, 0 over 320 ps, worst 283.5 ps, after repair
    route: router_violations 0

Results
-------

Built with ``make final-slice`` from commit ``b66102f`` and measured with
``signoff run signoff/tl1_slice.toml --only slack,electrical,ir -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 5846954
     - Layout of b66102f
   * - Setup at SS (sign-off)
     - -6.7 ps, 6 endpoints, -15.0 ps in all
     - -4.1 ps, 1 endpoint (``dw_valid`` into ``write_valid_q``); every
       other input register passes (next +0.9 ps, ``tw_set[1]``)
   * - Hold (sign-off)
     - +3.6 ps
     - +3.4 ps (``dw_way[0]`` into ``write_way_q[0]``, as before)
   * - Electrical (sign-off)
     - 40 scan-enable pins over 320 ps (worst 343.5 ps), ``dw_valid``
       without a port buffer
     - every item passes: worst slew 312.2 ps at SS (``load_slew15744/A``)
       in both modes, and ``dw_valid`` meets ``port_buffer15736``
   * - Flow's own figures after routing
     - setup -7.4 ps, hold +5.3 ps (FF)
     - setup -4.7 ps (``dw_valid``), hold +5.2 ps (FF), no scan-enable pin
       over the limit
   * - Router violations
     - 0
     - 0
   * - IR drop (sign-off)
     - 0.98% VDD, 0.86% VSS (layout of 7140284)
     - 0.90% VDD (6.27 mV at ``rebuffer6640``, 47.3, 87.8 um), 0.85% VSS
       (5.93 mV at ``rebuffer6655``, 52.3, 88.6 um)

The restored port buffer costs the ``dw_valid`` path 35 ps at SS in the
flow's figures, since it stands at the pin, 25 um from the AND gate that
it feeds, and a HB1xp67 hold cell with 23 ps of hold slack at FF stays
behind it. The trim step only swaps cells for smaller ones and never takes
one out, so it left this cell.

IR drop
-------

The drop of the layout of ``7140284`` peaks at ``rebuffer6737`` (52.6,
88.8 um) in the west bank channel's north row. That row holds a cluster of
BUFx6f write-data drivers, each of which drives one ``wd_in`` bit of all
eight data macros, so they switch large loads at the fill rate. Along the
row the drop rises from 4.0 mV at the M5 pair at x = 49.6 um to 6.8 mV at
the cluster and falls to 4.9 mV at the next pair (x = 54.2 um), so about
2.8 mV accrues on the rails between two M5 pairs. On the M5 pair itself
the drop rises from 0.2 mV at the M6 pin (y = 81.3 um) to 5.0 mV at
y = 88.3 um, so the rest accrues along M5 between two M6 pins.

Grid changes were compared with the router's own drop analysis on the
placed layout of the floorplan-buffer trial above, with every cell at an
activity of 0.2, the macros at the specification's powers and the sources
on the M6 pins. These estimates do not find the sign-off's peak (on the
placed layout of ``7140284`` they put the west bank channel's worst cell at
2.85 mV, 43.4 um), so they only rank the changes. At the west bank
channel's worst cell:

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimated drop
   * - As built
     - 2.93 mV
   * - M6 pairs also midway between the pins
     - 2.81 mV
   * - M2 to M5 vias at a cut pitch of 0.08 um
     - 3.14 mV
   * - M5 pairs at 2.7 um where they are 5.4 um apart
     - 1.76 mV

Only denser M5 helps much, and that is the change whose detailed route
stalled before (runs/slice_budgets.rst). Extra M6 pins would also halve the
pitch from which the top sets its M8 straps. No grid change was built.

On the layout of ``b66102f`` the drop is 0.90% (VDD) and 0.85% (VSS) at the
same place, and its worst cells are again write-data drivers
(``rebuffer6640``, a BUFx5 on ``wd_in[83]``, and ``rebuffer6655``, a BUFx10
on ``wd_in[98]`` of all eight data macros). Spreading these drivers, or
driving each bit through a small tree nearer the macros, would lower the
current where the drop accrues without a denser grid. That was not tried.

Open
----

* Setup on ``dw_valid``: the trim step should also take out a HB1xp67 that
  leaves more than the kept hold slack. Not built, since a new routing stage
  takes about 35 minutes.
* Hold +3.4 ps on ``dw_way[0]`` is below the 4 to 6 ps that flat timing
  reads worse. Its hold cell stands ahead of the port buffer, and repair
  reported that it could not bring every hold path to its 10 ps margin
  (RSZ-0064). The same step could grow hold cells where hold is under 7 ps
  and setup has room (this path has 25 ps).
* The IR drop, as above.

What was not run
----------------

* No whole sign-off run, DRC, LVS or flat timing on this layout.
* The top was not rebuilt on this slice.
