The slice's drop, extraction as sign-off reads it, and the top rebuilt
======================================================================

After runs/signoff_s7.rst the slice was open on its static drop alone, and
the top, built on the gated slice's views, missed setup by 21.4 ps and port
skew by 15 ps. This record covers the changes that followed, the runs that
decided them, and what they left open.

The slice's drop
----------------

The solver's resistor currents of the slice's whole run on the layout of
``d53f2de`` were walked from the worst cell to the M6 pins along the least
sum of current times resistance (a trial script outside the repository; its
sum overstates the solver's figure by about 20%, since it takes the rails'
current on M2 alone). At ``rebuffer6552`` (38.4, 86.1 um, solver 5.63 mV):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Drop (mV)
   * - M1 and M2 rails, 2.6 um to the nearest M5 pair
     - 2.83
   * - V2, V3 (the M2 to M5 stack)
     - 0.45
   * - V4 (one wide cut a crossing)
     - 0.75
   * - M5, 4.9 um to the M6 pin
     - 2.12
   * - V5
     - 0.68
   * - Least path (solver)
     - 6.83 (5.63)

The cell stood midway between two M5 pairs (5.4 um apart in the channels)
and midway between two M6 pins (11.33 um apart). The rails' part grows with
the square of the distance to a pair, and the M5 part with each pair's
current, so the channels' pairs were brought to at most 3.6 um apart
(``strap_pitch`` in flow/tl1_slice/settings.tcl); the pins stay, since M6
at half pitch had cost the lane clock 22 ps (runs/signoff_s7.rst).

A partial run (``signoff run signoff/tl1_slice.toml --only
slack,electrical,clocks,power,ir``) on that layout, before the timing ECO
below: power 75.6 mW, drop 0.57% on VDD (4.01 mV) and 0.54% on VSS
(3.79 mV) against 0.6%, electrical and clocks pass, setup -4.2 ps on one
endpoint (``dw_valid`` into ``write_valid_q``), hold +6.2 ps. The worst VDD
cell moved to the strip north of the last VDD pin (42.98, 146.61 um), where
M5 carries most of it (3.0 of the walk's 4.9 mV); the worst VSS cell
(``rebuffer1283``, 91.0, 96.7 um) splits 1.4 mV rails, 0.8 mV V2 to V4,
1.7 mV M5, 0.7 mV V5.

Why the top's route stage read 30 ps better than sign-off
---------------------------------------------------------

On the top's layout of ``946129d`` the route stage read the path from the
sequencer's ``commit_lane_en[2]`` into ``u_rsp_reg.written_poison[2]`` at
+8.8 ps, sign-off at -21.4 ps. The place-and-route tool's timer, given
sign-off's own SPEF of that layout, read -21.4 ps exactly, so the gap is in
the extraction:

* Via resistance was not it. The kit's technology LEF gives the cut layers
  none, and sign-off sets them, but extracting again with the kit's cut
  resistances set changed no net (``net14752``: 938 ohm either way).
* Both SPEFs carry the same resistance and capacitance on the path's nets
  within 2% (944 against 938 ohm, 14.6 against 14.3 fF on ``net14752``).
  The router's extractor spreads a net's coupling along its wire in 21
  segments; sign-off's, OpenROAD's, writes 7 resistors and puts most of the
  coupling on one node behind a 611 ohm segment. Each weak repeater on the
  path then reads up to 7 ps slower (``rebuffer14752``: 61.0 against
  67.7 ps).
* The router's extraction with ``-max_res 1000`` (one resistor) or
  ``-cc_model 10`` read the path as before.

So every level's route stage now ends with an extraction by OpenROAD's
extractor (flow/extract.tcl) and a timing ECO on it (flow/timing_eco.tcl):
the logic cells of each path that misses setup by less than 3 ps get their
SLVT twins, a path a round, which moves no wire; a cell through which hold
has less slack than a guard keeps its flavour. On the top's layout of
``946129d`` that took the sequencer's path from -21.4 to +3.4 ps with 59
cells, hold at FF unchanged at +8.4 ps (trial).

The slice's whole run
---------------------

``signoff run signoff/tl1_slice.toml --record`` on the slice's layout of
commit ``c99399d`` (M5 pairs every 3.6 um; the route stage's timing ECO
swapped two cells of the ``dw_valid`` input path to SLVT, setup there -4.0
to +4.3 ps on sign-off's extraction): **SIGNOFF PASS**, 28 checks passed.
Setup +5.2 ps, hold +6.2 ps (FF), drop 0.57% VDD and 0.54% VSS, power
75.6 mW, port skew 19.7 ps, clock skew 32.0 ps, DRC, LVS, equivalence,
gate-level runs, coverage and mutants pass (runs/signoff.csv). The slice's
pending row for its drop is gone.

The sequencer
-------------

The sequencer's route stage runs the timing ECO too, for its extraction by
sign-off's extractor, which the flat timing now reads. The ECO swapped
nothing (setup +8.2 ps, hold +7.7 ps on that extraction), and the rebuilt
GDS and DEF are byte-identical to those of its whole run on ``946129d``
(SIGNOFF PASS), whose inputs the top's levels check compares.

The top on the new slice
------------------------

Trials on the slice with M5 pairs every 3.6 um, before the slice's own
timing ECO, each on a copy of the build:

.. list-table::
   :header-rows: 1

   * - Trial
     - Route stage (its own extraction)
     - Sign-off's extraction, after the timing ECO
   * - common route stage as on ``946129d``
     - -89.1 ps; 2,427 hold buffers at global routing
     - not reached: the stage stopped on an error of a first port clock
       script (since replaced)
   * - no hold repair at global routing
     - -46.2 ps, hold -2.9 ps at FF
     - swaps only: -18.8 ps, hold -0.4 ps
   * - and every net priced exactly in the repair on extracted wires
     - -46.2 ps
     - swaps and two repair rounds: +3.0 ps, hold +9.4 ps

The global routes' estimate of the clock put the port registers 83 ps
apart where the routed tree had them within 20 to 50 ps, and its hold
repair added 2,427 buffers; the repair on extracted wires had read -23.4 ps
with its selective pricing where the whole extraction after it read
-46.2 ps. Both are now settings of the top (``global_route_hold_repair 0``,
``routed_repair_exact 1``), and its timing ECO has two rounds of setup and
hold repair on sign-off's extraction, each routed and extracted again.

The top built so on the slice of ``c99399d`` (its route stage: the repair
on extracted wires -71.5 to +7.9 ps on its own reading; the timing ECO on
sign-off's extraction setup -25.2 to +1.9 ps with 120 SLVT swaps and two
repair rounds, hold at FF -27.3 to -13.8 ps) was run partially
(``--only slack,clocks,electrical``): electrical passes; setup -1.0 ps on
13 endpoints (``m_axi_rdata[239]`` into ``u_fill.beat_data[239]``), hold
-12.5 ps at FF on 234 endpoints (``m_axi_rvalid`` into
``u_fill.beat_valid``), port skew 48.2 ps at SS against 35.45 ps
(``u_rsp_reg.data_q[784]`` at 634.7 ps, mean 586.5 ps), 41.5 at TT, 37.4 at
FF.

Read with the slow corner alone on sign-off's extraction, the port
registers of the fill unit came 41 ps and the response register's
south-east part up to 51 ps after their mean; the request register 20 ps
before it. The fill unit's branch has a hop of 116 um (``clkbuf_6_1_0`` to
``clkbuf_7_4_0``) that takes 95 ps of wire, and behind it the tree
builder's padding buffers. The flow's own sessions hold both corners, and
there the same port registers read within 26 ps of their mean: that
reading is not the one sign-off makes.

Port clock ECO, trial (branch ``s8-port-clock-eco``, not adopted)
-----------------------------------------------------------------

A session with the slow corner alone, between the route stage and the
timing ECO, took out padding buffers (a clock buffer beside the one that
drives it) on the late branches while every port register under them
stayed at or after the mean: five buffers in two passes, port registers
from 50.7 to 37.4 ps over their mean (by that reading, which sign-off's
matched within 2 ps on the layout before). The timing ECO after it then
ended at setup -14.7 ps and hold +0.6 ps on sign-off's extraction: the
fill unit's earlier clock takes setup from its fill-port inputs, whose
hold cells were sized for the late clock. Neither variant closes the top;
the adopted flow keeps the one whose sign-off run is recorded below.

The top's whole run
-------------------

``signoff run signoff/tl1_top.toml --record`` on the top's layout of commit
``3b12ebe`` (rebuilt by make from the committed files of ``c99399d``
byte-identical in GDS and DEF), after the slice's whole run: **SIGNOFF OPEN** (26 checks passed; open: drc,
slack, clocks; levels and goals pass).
Setup -1.0 ps on 13 endpoints and hold -12.5 ps at FF on 234 endpoints (the
fill-port inputs), port skew 48.2 ps at SS, 41.5 at TT and 37.4 at FF
against 35.45 ps; static drop 1.49% VDD (10.4 mV) and 1.61% VSS (11.3 mV)
against 2.4% at 396 mW; electrical, LVS, routing, equivalence, gate-level
runs, coverage, mutants and the rest pass. DRC (97 minutes) marks only rule
M4.W.3, 3,007 times; ``make drc-blackbox`` on the run finds every marker on
an M4 supply pin of an SRAM macro inside a partition, so the 'tool:' row
stands, tried again as the sign-off command's notes asked.

Flat timing
-----------

``make flat-timing`` on the layout of ``c99399d``, now with every level's
wires from sign-off's extractor (runs/flat_timing_routed.txt): setup
-32.4 ps on 37 endpoints at SS, hold -31.6 ps on 260 endpoints at FF (the
fill-port inputs), leaf skew 58.4 ps at SS and 66.6 ps at FF against 35 ps;
every R4 transfer met. The clock arrivals by group show the fill unit at
624.8 ps and the register file at 628.4 ps against 537.8 to 578.9 ps for
the slices, the crossbar, the request and response registers.

The late changes on the new bases
---------------------------------

``make eco1-slice``, ``make eco2-top`` (the sequencer's ECO 2 is unchanged,
its base byte-identical), ``make eco-equiv-final-slice`` and
``make eco-equiv-final-top``: both final netlists are equal to the patched
RTL. ``make eco-limits REV=eco2`` passes every rule: slice 10 of 63,421
instances added, sequencer 39 of 4,593 (32 resized), top 138 of 39,548 (22
resized to SLVT by its script), none moved, outlines, pins, macros and clock
trees as the statement fixes. No revision has a sign-off run on these bases.

What was read and what was not
------------------------------

* The extraction comparison read one net of the sequencer's path in both
  SPEFs and timed the one path on each; the other paths' differences were
  not read one by one (the seven endpoints that both readings listed as
  failing moved by -1.0 to +4.6 ps between the two).
* The two-corner reading of the port registers' arrivals (26 ps) against
  the one-corner reading (50.7 ps, sign-off 48.2 ps) was seen on one layout;
  its cause inside the place-and-route tool was not found. The flow's clock
  tree stage and route stage judge clocks in two-corner sessions.

CI
--

A fresh clone of commit ``626dae0`` (the last that changes code) with an
empty HOME ran ``.ci/run``: 42 of 42 steps passed in 5,968 s, beside the
top's whole run on the same machine. Its GDS of every level is
byte-identical to the development build's.

Sign-off verdicts, as printed
-----------------------------

The last lines of the whole runs of this record (figures shortened):

::

   SIGNOFF PASS tl1_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  slack        39 of 42 items passed, 399 s
   OPEN  clocks       13 of 16 items passed, 994 s
   OPEN  drc          3 of 4 items passed, 5841 s
   SIGNOFF OPEN tl1_top (not signed off): 26 passed; open: drc, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
           fail setup/func/SS: -0.000985 ns (at least 0), m_axi_rdata[239] to u_fill.beat_data[239]$_DFF_P_/D; 13 of 9803 endpoints miss, by 0.004827 ns in all
           fail hold/func/FF: -0.012461 ns (at least 0), m_axi_rvalid to u_fill.beat_valid$_DFF_P_/D; 234 of 9831 endpoints miss, by 1.062 ns in all
           fail hold/shift/FF: -0.012461 ns (at least 0), m_axi_rvalid to u_fill.beat_valid$_DFF_P_/D; 234 of 9831 endpoints miss, by 1.062 ns in all
           fail port_skew/func/SS/clk: 0.048203 ns (at most 0.03545), u_rsp_reg.data_q[784]$_DFFE_PP_/CLK at 0.6347, mean 0.5865; 561 of 1536 port registers over
           fail port_skew/func/TT/clk: 0.041466 ns (at most 0.03545), u_rsp_reg.data_q[784]$_DFFE_PP_/CLK at 0.5197, mean 0.4782; 336 of 1536 port registers over
           fail port_skew/func/FF/clk: 0.037399 ns (at most 0.03545), u_rsp_reg.data_q[784]$_DFFE_PP_/CLK at 0.4584, mean 0.421; 47 of 1536 port registers over
           fail rule/M4.W.3: 3007 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (8.22, 124.30) in tl1_top, (8.11, 124.30) in t

The top's run read signoff/pending as it stood when the run began, with the
rows of runs/signoff_s7.rst; the rows were brought to these figures after it.
