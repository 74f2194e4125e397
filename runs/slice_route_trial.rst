Slice: first routes
===================

Two trial routes of the slice (``make route-slice``) went past the clock tree
to find what the floorplan must leave for the router. Neither is a result.

The first route ended with 16 violations. All lay where two macros stand one
above the other: the check macros, stacked 32 nm apart to keep each on the
M4 track pitch, and the two rows of data macros, which abutted::

    violation type: Metal Spacing
        srcs: inst:g_bank\[0\].u_bank.g_sram.g_macro\[0\].u_check.u_macro
              inst:g_bank\[0\].u_bank.g_sram.g_macro\[1\].u_check.u_macro
        bbox = (86.3910, 52.8160) - (91.9010, 52.8480) on Layer M4
    violation type: Metal Spacing
        srcs: net:_013919_ inst:g_bank\[0\].u_bank.g_sram.g_macro\[0\].u_data.u_macro
        bbox = (34.2940, 64.0800) - (34.3300, 64.1280) on Layer M4

A gap under the M4 spacing breaks the rule between the two obstructions, and
a pin at the edge of one macro cannot be reached past the obstruction of the
macro abutting it. Stacked macros now stand at least two M4 tracks apart
(96 nm between the data rows, 128 nm between check macros), still on the
track pitch. On extracted wires that route missed setup by 211.5 ps: the
select of the lane multiplexers at edge 5 (``lane_bank_q``, through an OR4
and a chain of inverters into 256 AO332 gates near all eight data macros)
had 158 ps in one inverter once its wires were real. At placement the same
path had met.

The second route, after the gap change, did not close: 9,469 violations
after six rounds (3,679 shorts, 2,202 end-of-line keep-outs, 1,509 cut
spacings). The router found the count falling too slowly and named the wires
over the data macros, most over ``g_bank[0].u_bank.g_sram.g_macro[1]``. Over
a macro only M5 and M6 are left, and the supply straps take a share of
both. Extraction then refused the layout (2,171 faults), so this run has no
timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Tree: setup / hold fast (ps)
     - Router violations
     - Routed WNS (ps)
   * - Macros 32 nm apart, rows abutting
     - -11.9
     - -34.1 / +0.6
     - 16
     - -211.5
   * - Macros two tracks apart
     - -6.6
     - -18.4 / -0.9
     - 9,469
     - none (extraction refused)

Open: the channels (18 um between the facing data macros) carry each bank's
read data to the lane multiplexers, and the multiplexers' select fans out
across the whole macro area. The slice needs either wider channels, fewer
supply straps over the macros, or the select registered per bank pair in the
RTL before it routes.
