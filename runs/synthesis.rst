First synthesis of every level
==============================

We synthesised each level as soon as its RTL bodies were in, to count cells
before WAYS is fixed. The RTL was the working tree of 2026-12-23 at 08:56 UTC,
as first written and before any testbench run had passed (35 files in rtl/,
sha256 of their text in name order f7fff0fbb126). The command was
``make synth``, and ``make synth WAYS=4 BUILD=build/synth/ways4`` (and 2) for
the other sizes. Synthesis maps to the SS corner of the LVT and SLVT
libraries against the functional constraints, with the partitions as black
boxes at the top; the tools notes (Tools, section Synthesis) give the
settings.

Results
-------

Cells are kit cells, macros and black boxes aside. Area is standard-cell area.
The estimate slack is the one of the layout estimate that synthesis builds
for; the ideal slack is timed with ideal clocks and wires by fan-out alone,
before any repair.

.. list-table::
   :header-rows: 1

   * - Level
     - WAYS
     - Cells
     - Planned
     - Registers
     - Area (um2)
     - SLVT
     - Estimate slack (ps)
     - Ideal slack (ps)
   * - tl1_slice
     - 8
     - 53,373
     - 68,000
     - 12,810
     - 8,005
     - 3.5%
     - 2.4
     - -101.4
   * - tl1_slice
     - 4
     - 33,511
     - 
     - 8,541
     - 5,036
     - 5.7%
     - 4.2
     - -21.6
   * - tl1_slice
     - 2
     - 24,517
     - 
     - 6,406
     - 3,730
     - 6.4%
     - 0.7
     - -102.0
   * - tl1_seq
     - 8
     - 3,492
     - 25,000
     - 698
     - 475
     - 19.0%
     - 0.0
     - -17.4
   * - tl1_seq
     - 4 and 2
     - 3,402
     - 
     - 698
     - 468
     - 16.3%
     - 0.2
     - -21.7
   * - tl1_top
     - 8
     - 11,203
     - 30,000
     - 3,272
     - 1,658
     - 1.5%
     - 0.3
     - 5.9

The top at 4 and 2 ways differs from 8 ways by under 0.5%. The whole design
at 8 ways comes to 4 x 53,373 + 3,492 + 11,203 = 228,187 cells before the
scan, clock tree and repair, against the plan's 327,000. Every level is well
under the 110,000 synthesised cells that one sign-off run fits, and under the
size check's ceiling of 1.5 times the limits' ``cells`` (136,050 for the slice,
50,100 for the sequencer, 60,000 for the top). The sequencer is a seventh of
its plan: its retry queue is in the four macros, and its pass records and
control are small.

Every netlist was proved equal to its RTL by ``make equiv-slice``,
``equiv-seq`` and ``equiv-top``. The tools' log excerpts hold the top's
verdict, and the same job failing on a netlist with one gate changed.
``make early-LEVEL`` (the sign-off's early check of the constraints on each
netlist) passed lock, sdc, constrained and exceptions at every level.

What the first runs decided
---------------------------

Port budgets. The budgets count from the registers' mean clock arrival, but
synthesis counted them from the clock's source and took its estimate of the
tree off every output. The slice then missed by 104 ps on its registered
outputs, the worst from ``stage_hit[0]`` to ``lk_hit[0]``. A zero clock latency
in the synthesis script makes the clocks ideal at the registers, as the
budgets are, and the slice met with 8 ps to spare. The tools' log excerpts
hold the lines of both runs.

Results into the sequencer. The sequencer acts on the slices' results in the
cycle they arrive (a fault or race reads the retry queue at once). With the
generic 558 ps outside, the path from ``sl_rc_fault[0]`` to a retry-queue
macro's read enable missed by 118 ps. The slices' result pins face the
sequencer, so their wire gets 200 ps and the sequencer keeps 378 ps (the
partition budgets document gives the split). The sequencer then met.

SLVT share. At synthesis's default price the sequencer took 40.5% SLVT cells,
over the specification's 28%. We raised the price of an SLVT cell over its
LVT twin and kept 0.2 for every level:

.. list-table::
   :header-rows: 1

   * - SLVT price
     - Sequencer cells
     - SLVT
     - Estimate slack (ps)
   * - 0.04 (default)
     - 3,499
     - 40.5%
     - 1.4
   * - 0.1
     - 3,437
     - 29.2%
     - 0.3
   * - 0.2
     - 3,492
     - 19.0%
     - 0.0
   * - 0.4
     - 3,524
     - 13.0%
     - 0.7

Open
----

The ideal slack of the slice (about -100 ps, on the tag compare and the
re-check into ``rc_fault`` and ``read_valid_q``) and of the sequencer (about
-20 ps, from a retry-queue macro's read data to the issue register) is
negative, while the layout estimate meets. Placement will tell which holds.
Paths through the macros rest on their typical-only views with the 10% derate
and are estimates. No testbench run passed on this RTL yet, so the netlists
are not simulated.
