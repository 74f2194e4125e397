Slice: routing the macro channels
=================================

The second trial route of the slice (runs/slice_route_trial.rst) ended with
9,469 violations after six rounds, 3,429 of them shorts on M6 and 1,437 cut
spacings on V5, and the router named the wires over the data macros. Before
changing anything we ran global routing again on that trial's clock-tree
database and counted the wires that cross lines through the slice, by layer,
from the routing guides.

Cause
-----

Over a data macro only M5 (vertical) and M6 (horizontal) are free. A line
through one macro row (46.8 um) crosses 731 M6 tracks, and the supply straps
at 5.4 um take 12 tracks a pair, which leaves 627. Global routing put 530 and
543 wires there (85% and 87%) in the south row, at x = 70 and 130 um. Of the
488 wires over ``g_bank[0]`` macro 1, 334 were raw read data (``rd_out``) on
their way from one bank channel to the lane multiplexers of every lane. The
lane multiplexer took all eight macros in gates that mixed both channels
(an AO332 of two even banks and one odd bank, then an OR3), so most data bits
crossed the middle of the slice twice. Its selects were decoded after the
register from ``lane_bank_q`` and fanned out to 275 gates each, spread over
both channels, which is the path that lost 158 ps in one inverter on the
first route.

The bank channels were the second limit. The macros' pins all lie on M4 at
one edge: the 256 read pins on every M4 track of the bottom 12.3 um, the
write pins 7 um above them. Everything else in an 18.8 um channel runs on M3
and M5, 522 and 364 tracks. In the middle of the south row global routing
asked for 462 and 300 (88% and 82%). The tag stores also spilled into the
channels (about 800 um2 of tag flops between the rows), because the north
strip of 35.9 um held them at 80% density.

Fix
---

* The lane select is registered at edge 4 as one select per lane and macro
  (``source_select_q``, 32 flops in place of ``lane_read_q`` and the second
  stage of ``lane_bank_q`` and ``lane_macro_q``). Each select now drives the
  gates beside its own macro only. The cycle behaviour at the ports is
  unchanged.
* The word select is built in two halves, even and odd banks, which are the
  macros of the west and the east bank channel. The halves are kept as wires
  in synthesis, so each half's gates take only their own channel's pins and
  only the half crosses the slice.
* The macros' power grid has its own straps: M5 as before, M6 at 10.8 um in
  place of 5.4 um. Over a macro row that gives 679 M6 tracks in place of 627.
* The bank channels are at least 21 um wide (18.8 before), and the tag strip
  is 38 um (35.9). The core is sized for the placed cells, the netlist's and
  the 5% that placement adds, at 56%.

The new outline is 204.93 x 150.12 um (core 202.77 x 147.96 um), against
200.50 x 147.96 um before.

Global routing then asked for these counts (before on the second trial's
clock-tree database, after on the placement):

.. list-table::
   :header-rows: 1

   * - Line
     - Layer
     - Tracks
     - Before
     - After
   * - over bank 0 macro 1, south row
     - M6
     - 627, then 679
     - 530 (85%)
     - 518 (76%)
   * - over bank 1 macro 0, south row
     - M6
     - 627, then 679
     - 543 (87%)
     - 504 (74%)
   * - west bank channel, middle of the south row
     - M3 / M5
     - 522 / 364, then 583 / 406
     - 462 / 300
     - 447 / 297
   * - west bank channel, between the rows
     - M3 / M5
     - 522 / 364, then 583 / 406
     - 439 / 275
     - 477 / 319

Between the rows the bank channels stay full, because the raw read data of
the north row meet the south row's there and the write data pass on to the
south row. The wide channel takes the extra wires.

The routing check after global routing read::

    before: Tightest area (144.8, 39.9) (147.1, 42.2) um: 133% of what detailed routing can fill; 38.7% of the die is above 100%.
    after:  Tightest area (147.1, 42.2) (149.3, 44.5) um: 123% of what detailed routing can fill; 21.3% of the die is above 100%.
            The design will route. ... what passes 115% adds up to 644 tracks.

Attempts that did not hold
--------------------------

A cap of 40% on the cell density of all three channels pushed the half
selects into the south band, below the north row's pins, and the wires
asked for 1.63 million gcell tracks in place of 1.29 million, with 1,509
overflows. A cap on the check channel alone did the same (43.5% of the die
above 100%). A placement region for the lane registers in the south band was tried once
but added before the scan flops were swapped in; the swap makes each flop
again and drops it from its group, so that run says nothing about the idea.
A first route with the final settings, on another draw of the placer, fell
from 25,025 violations to about 200 in 22 minutes and was stopped. All that
was left were M6 shorts where both bank channels' halves of the two middle
lanes drop off the macros into the check channel. The run below, on a draw
whose global routing had 644 tracks over 115% in place of 915, closed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - Utilization
     - Tree: setup WNS / TNS, hold FF (ps)
     - Die above 100% at global route
     - Router violations
     - Routed WNS / TNS, hold FF (ps)
   * - Before (second trial)
     - -6.6 / -10.7
     - 58.8%
     - -18.4 / -2,145, -0.9
     - 38.7%
     - 9,469 after 6 rounds
     - none
   * - After
     - 0.0 / 0.0
     - 56.2%
     - -17.6 / -1,894, -0.5
     - 21.3%
     - 0 after 25 rounds
     - -56.9 / -3,897, -0.1

The router's count by round was 22,639, 6,275, 2,830, 1,601, 1,127, 269,
205, 140 and so on to 0 in 18 minutes, where the second trial stood at 9,469
after six. The routed slice has 64,169 cells besides taps and fillers. It has
54,658 cells after synthesis (53,463 before), 1,200 of them for the kept
halves of the word select, and a synthesised area of 8,117 um2 (8,012).
All slack is at the slow corner with 5% derates and 21/8 ps of uncertainty,
on extracted wires after routing and on the SRAMs' typical-only views, so
every figure is an estimate. The bench passes at 8, 4 and 2 ways, and the
synthesised netlist is proved equal to the RTL.

Open
----

Setup misses the placement target of -35 ps on four paths, all from the
write data register to the data macros of bank 3::

    write_data_q[133]$_DFF_P_/CLK -> g_bank[3]...g_macro[1].u_data.u_macro/wd_in[133]
     68.8  437.4 ^ rebuffer9738/Y (BUFx8_ASAP7_75t_L)
    438.8  876.2 ^ g_bank[3].u_bank.g_sram.g_macro[1].u_data.u_macro/wd_in[133]
            -56.9   slack (VIOLATED)

One flop drives the bit to all eight data macros, and the last wire of this
net takes 439 ps after routing. The next paths are the fill and tag write
inputs (``dw_data``, ``tw_tag``) at -32 to -26 ps against their port
budget. Hold at the fast corner misses by 0.1 ps. Neither repair after
routing nor a write data register for each bank channel has been tried.
The same channel mouths that held the first route are the tightest places
left, so another placement draw may not close without a fix there.

The sign-off's slack and electrical checks on this layout agree::

    fail setup/func/SS: -0.057661 ns ... 62 of 27996 endpoints miss, by 0.5139 ns in all
    fail hold/func/FF: -2.3e-05 ns (at least 0), dw_data[28] to write_data_q[28]$_DFF_P_/D
    fail slew/func/SS: 3 pins over; worst _073910_/A 0.3992 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], ...

The slew misses are on the same long write data wires. The scan outputs
have no buffer because repair leaves ports without a slew limit alone.

A whole sign-off run on commit ``dfabb04``
------------------------------------------

The flow of commit ``dfabb04`` adds port buffers after scan stitching and a
grid whose macro grids hold M5 alone (the earlier macro grid's own M6 was
cut from the core's, and left all 32 macro supply pins unconnected). The
slice routed clean again in 25 rounds (``router_violations 0``), and the
routed netlist is proved equal to the RTL (``make equiv-final-slice``). A
whole ``signoff run signoff/tl1_slice.toml --record`` passes every check but
three::

    fail setup/func/SS: -0.044474 ns (at least 0), g_lane[3].u_lane.word_q[126]$_DFF_P_/QN
         to g_lane[3].u_lane.data_q[56]$_DFF_P_/D; 138 of 27996 endpoints miss
    fail hold/func/FF: -0.002128 ns (at least 0), dw_data[227] to write_data_q[227]$_DFF_P_/D
    fail slew/func/SS: 9 pins over; worst _077264_/A 0.3938 ns (at most 0.32)
    fail drop/VDD: 2.1749 % (at most 0.6), 15.2 mV at rebuffer7269 (69.498, 112.05)

The worst setup path has moved from the write data to the ECC stage of the
lane path, and the slew misses are still on the write-data nets. The drop
sits at repair buffers at the row ends along the bank channels, which the
sequencer's grid cures with strap pairs at each channel end
(runs/seq_power_grid.rst); the slice does not have them yet. None of these
was tried in this revision.
