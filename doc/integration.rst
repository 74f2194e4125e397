Glasgow-TL1 integration notes
=============================

Glasgow-TL1 is handed over as one hardened block, placed once for each texture
unit in the strip between the texture address unit (north) and the texture
filter (south). Inside it are four slice partitions and the sequencer, all
hardened, and the top's own logic in two bands and at the east end. The chip
sees the block through its top-level pins, its abstract and its timing views
only. This note gives what the chip must provide and what it can rely on, for
the base revision and for the revisions with the late changes.

Outline
-------

The die is 1,000.08 x 238.68 um with its origin at the south-west corner. From
north to south it holds a 32.4 um band for the request register, the lookup and
fill buses and the clock trunk, a row of five partitions (slices 0 and 1, the
sequencer, slices 2 and 3, then the fill unit and register file at the east
end), and a 54 um band for the return crossbar and the response register.
Signals use M1 to M7, and M8 and M9 carry power only. The LEF in the hand-off
gives the exact outline, pins and obstructions.

The strip is 4.19:1. The statement of work asks for about 5:1, and we
depart from that on purpose. The return crossbar brings 1,032 bits along the strip to the
south edge, where each lane takes its own quarter in the filter's order, so a
lane's bits run for up to three quarters of the strip. The block has no
horizontal layer over its partitions, so those wires run in a band of 54 um
along the south edge, with up to about 1,500 of them at one cut. A 5:1 strip
1,000 um long would be 200 um high and leave that band about 15 um, room for
about 520 wires. A 5:1 strip at our height would be 1,193 um long and
lengthen the crossbar's one pipeline stage by about 145 um. The
specification's section Floorplan gives the derivation.

For the chip's floorplan this means the texture unit's column must give the
block 238.68 um between the address unit and the filter, and 1,000.08 um
along them. The request pins are in one group near the middle of the north
edge, and the response pins fill the whole south edge.

Pins
----

The neighbours' pin orders are two files, generated from the outline by
``tclsh flow/pin_order/generate.tcl`` and delivered as they stand. Each line
gives the order from west to east, the port, the x of the pin's centre from
the die's west edge in um, and the layer. Every north and south pin is on M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where
   * - North
     - ``req_*``, 166 pins in flow/pin_order/north.pins
     - one group from x = 427.356 to 459.036 um, above the sequencer:
       ``req_addr[0]`` to ``req_addr[159]`` (lane 0 to lane 3), then
       ``req_valid``, ``req_lane_valid[0]`` to ``[3]`` and ``req_ready``
   * - South
     - ``rsp_*``, 1,033 pins in flow/pin_order/south.pins
     - a quarter of the edge for each lane, lane 0 at the west end: the lane's
       256 ``rsp_data`` bits ascending, then its ``rsp_err`` and
       ``rsp_lane_valid`` bits. ``rsp_valid`` is at x = 500.028 um, between
       lanes 1 and 2
   * - East, on M4
     - ``s_axil_*`` and ``irq``
     - y = 67 to 115 um
   * - East, on M4
     - ``m_axi_*``
     - y = 124 to 210 um
   * - East, on M4
     - ``reg_rst_n``, ``rst_n``, ``reg_clk_en``, ``clk``
     - y = 221.4, 224.9, 228.5 and 232.1 um
   * - West, on M4
     - ``scan_en``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - y = 84 to 155 um

The address unit and the filter must place their pins in the same order
opposite ours, since both abut the block and register at their edge. If the
outline ever changes, the files are written again and must be sent again.

Clocks
------

``clk`` is the only clock pin, at 1.41 GHz (709 ps) in the functional mode.
The block makes its 705 MHz register clock itself by gating every second
``clk`` pulse, and it needs the phase of the AXI4-Lite master's clock on
``reg_clk_en``. That input is timed to ``clk`` and alternates 1, 0. The
register clock rises on the ``clk`` edge that ends a cycle in which
``reg_clk_en`` is 1, and the GPU's clock controller must drive it so that
those edges are the rising edges of the master's clock. ``reg_clk_en`` must
toggle from before ``reg_rst_n`` is released and keep toggling while
``reg_rst_n`` is low, or the register domain sees no edges.

Because the register clock is made inside, the timing views refer every arc
to ``clk``, the AXI4-Lite and ``irq`` arcs included. The block's clock
insertion delay is in its views, and the chip's tree balances to the ``clk``
pin.

In scan shift ``clk`` runs at 100 MHz with ``scan_en`` high, and the register
clock follows every pulse.

Resets
------

Both resets are asynchronous and active low. At power-up both must be low
together. A port's valid and ready outputs fall within the cycle in which the
pin of the reset that its neighbour shares falls. Under the other reset the
port closes on a register-clock edge and completes every transfer that it
took up to it. After ``rst_n`` rises, the
first quad is taken at the sixth ``clk`` edge (edge n+5 in the specification,
section Resets) and the first register address at m+6. After ``reg_rst_n`` rises, the first quad is taken at edge
m+7 and the first register address at m+8, where m is the first ``reg_clk``
edge after the pin, because ``req_ready`` is held low while the register
domain resets.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - Also ARESETn of
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - the AXI4 fill port and the L2 fabric behind it, and must reset the
       texture address unit and the filter
   * - ``reg_rst_n``
     - register clock
     - 8 register-clock cycles (16 ``clk`` cycles)
     - the AXI4-Lite port and its master

What each reset clears, and what a reset of one domain alone does, is in the
Glasgow-TL1 interface, section Resets. A ``clk`` reset loses the quads in
flight, and the address unit cannot tell which accepted quads were left
unanswered, so the address unit and the filter must be reset with ``rst_n``.
The AXI4-Lite master and the address unit need not be reset with the other
domain: a ``clk`` reset alone closes the register port at its second
register-clock edge and answers what the port took, and a register-clock
reset alone closes the request port the same way and answers every quad it
took.

Hold both reset pins high while shifting, and reset the block after a scan
test before using it again.

Port budgets
------------

The chip must meet the outside share of each budget. Every budget counts from
the mean clock arrival at the block's registers and assumes a
BUFx2_ASAP7_75t_L driver and a 4 fF load at each signal port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, each way
   * - ``req_*``
     - ``clk``
     - 285 ps
   * - ``rsp_*``
     - ``clk``
     - 285 ps
   * - ``m_axi_*``
     - ``clk``
     - 390 ps
   * - ``s_axil_*``, ``irq``
     - register clock
     - 709 ps
   * - ``reg_clk_en``
     - ``clk``
     - 355 ps
   * - ``scan_in``, ``scan_out`` in the functional mode
     - ``clk``
     - 70 ps (4 ns in shift)

The quad response has no ready, so the filter must take a response in every
cycle in which ``rsp_valid`` is high.

Power
-----

The supplies are VDD and VSS. The block is fed from bumps above it on a 50 um
array for each rail on M9, which the chip must provide, each on a 16 um pad.
Measured from the die's south-west corner, the VDD bumps are at x = 25 + 50i
and y = 25 + 50j um (100 bumps) and the VSS bumps at x = 50 + 50i and
y = 50 + 50j um (76 bumps). Sign-off models each bump as ten points on the M9
straps under its pad.

The static IR-drop limit of 3% per rail counts from the bump. Inside the block
it is divided into 2.4% for the top and 0.6% for each partition, because the
drops of the two levels add. The chip's drop above the bumps is not part of it.

.. list-table:: Power and drop, whole sign-off runs of runs/signoff_s8.rst (slice layout of commit c99399d, top of 3b12ebe, sequencer of 5846954)
   :header-rows: 1

   * - Level
     - Power
     - Drop on VDD
     - Drop on VSS
     - Limit
   * - Top, with every partition
     - 396 mW
     - 1.49%
     - 1.61%
     - 2.4%
   * - Slice, each
     - 75.6 mW
     - 0.57%
     - 0.54%
     - 0.6%
   * - Sequencer
     - 36.4 mW
     - 0.38%
     - at most 0.38%
     - 0.6%

These rest on the bench's workload at the typical corner and on fixed macro
powers (2.5 mW a 64x256, 0.4 mW a 64x21, 0.6 mW a 32x46), so they are
estimates. Every level now meets its share: the slice with M5 pairs every
3.6 um in its channels (0.80% and 0.69% at 5.4 um), the top with 0.8% to
spare. The split stays 2.4% and 0.6% (runs/signoff_s8.rst,
runs/top_ir.rst).

Scan
----

The block has 28 scan chains on ``scan_in[27:0]`` and ``scan_out[27:0]``, and
``scan_en`` high selects shift. Bits 0 to 23 are the slices' chains (six each,
slice 0 first), 24 and 25 the sequencer's and 26 and 27 the top's. The chain
order comes from scan stitching and is in the netlist. Note that the kit's scan
flop has only an inverting output, so a chain may invert its data.

Revisions
---------

Two late changes come after netlist freeze. Each is a script on the routed
database of the base, made from RTL patches in eco/ and signed off with its
own configuration. We keep three revisions: the base, eco1 with the first
change alone, and eco2 with both, which is the one delivered. Neither change
adds, moves or removes a pin of the block.

.. list-table::
   :header-rows: 1

   * - Revision
     - Changes
     - Partitions changed
     - Awaits
   * - base
     - none
     -
     -
   * - eco1
     - a hit is replayed for a fill race only when the fill replaces the hit's
       own way, not any way of its set
     - the slices (a 3-bit way compare on each port)
     - the customer's safety assessment
   * - eco2
     - eco1, and a quad that fails its tag re-check a second time is answered
       with error-marked lanes and raises an interrupt bit
     - the slices as in eco1, the sequencer and the top
     - the filter team's acceptance of error-marked lanes

What eco1 changes at the ports is the timing of traffic only. Fewer hits are
replayed, so CNT_RACE and CNT_REPLAY count less and fills and responses can
come in a different order of cycles, but the data returned are the same.

What eco2 changes at the ports and registers:

.. list-table::
   :header-rows: 1

   * - Where
     - Base and eco1
     - eco2
   * - ``rsp_err[i]``
     - uncorrectable error or poison
     - also high when lane i's lookup failed its re-check a second time. Its
       data are then undefined, and the quad is not replayed for it
   * - IRQ_STATUS bit 4
     - reserved, reads 0
     - SECOND_FAULT, RW1C
   * - IRQ_MASK bit 4
     - reserved, reads 0
     - enables SECOND_FAULT onto ``irq``, reset 0
   * - CNT_FAULT
     - failed re-checks that caused a replay
     - failed re-checks that caused a replay. Second faults are not counted.
   * - Sequencer partition
     -
     - gains the output ``commit_lane_err[3:0]`` to the top's response register

With eco2 the filter must accept a lane that comes back with ``rsp_err`` high
after a second fault, as it does for an uncorrectable error. The Glasgow-TL1
interface of each revision is its own tree's doc/interface.rst, built by
``make eco-tree REV=eco2``.

The statement holds each change to 1% of a partition's instances added or
moved, with outlines, top-level pins, SRAM placement and the clock tree
unchanged. ``make eco-limits REV=eco2`` measures that on the final DEFs
against the base's. On the bases that commit ``79c3b4e`` builds (the slice
of ``c99399d`` and the sequencer of ``5846954``, byte-identical since, and the
top of ``79c3b4e``) it counts 63,421 instances in a slice, 4,593 in the
sequencer and 37,378 in the top, fill, decap and taps aside, so 634, 45 and
373 may change. The changes add 10, 39 and 110 cells and move none, and
every rule passes for both revisions (runs/eco_scripts.rst for the scripts).

.. list-table:: Late changes on the bases of commit 79c3b4e
   :header-rows: 1

   * - Level
     - Cells added
     - Other cells changed
     - New ports
     - New clock sinks
   * - Slice (eco1)
     - 10
     - none
     - none
     - none
   * - Sequencer (eco2)
     - 39
     - 32 resized to their SLVT twins in place
     - ``commit_lane_err[3:0]``
     - 5
   * - Top (eco2)
     - 110
     - 16 resized to their SLVT twins in place
     - none
     - 4

Hand-off views
--------------

``make handoff`` writes the base's views into build/handoff/base/, and
``make handoff REV=eco2`` those of the delivered revision into
build/handoff/eco2/. Each folder holds, for tl1_top, tl1_slice and tl1_seq:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with its partitions merged
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, written from the routed database with
       its extracted wires, one corner to a session
   * - ``LEVEL.v``
     - final netlist with scan, without fill and tap cells
   * - ``LEVEL.spef``
     - the layout flow's extraction of the routed level
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and shift modes
   * - ``north.pins``, ``south.pins``
     - the neighbours' pin orders

manifest.tsv lists every file with its SHA-256, the build file it was copied
from, the make target and input stamp that made it, and the sign-off runs
that judged the same file. The partitions' Liberty leaves out paths inside
them, so timing across the levels should be done flat from the netlists and
SPEF files, as ``make flat-timing`` does.

Both folders were last written from the layouts that commit ``b69ba8c``
builds (runs/signoff_s9.rst), and their manifests name the whole sign-off
runs that judged each file. The top's own LEF and Liberty are written from
its routed database (``make views-top``, or from the ECO database for
eco2), and no run judges them, nor the partitions' Liberty and SPEF. The
revision's files keep no input stamp, so its manifest gives the make target
and the time each was written.

What is not signed off
----------------------

The block is not signed off. On the layouts that commit ``79c3b4e`` builds,
the whole runs of the slice and the sequencer give SIGNOFF PASS, and so do
those of both revisions' slice and sequencer. The top's whole run, and those
of both revisions' tops, meet every timing, electrical and drop item and
leave these items on the pending list (signoff/pending,
runs/top_setup_s10.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
   * - Top
     - DRC
     - M4.W.3 markers only on the SRAM macros' supply pins inside the
       partitions (3,007 in the base's run), a fault of the check (``make drc-blackbox``
       stands in)
   * - Flat
     - setup at SS, hold at FF, leaf skew
     - -16.1 ps on 7 endpoints (the fill port's address outputs and
       ``req_ready``), -9.8 ps on 17 request and fill-port inputs, leaf skew
       49.3 ps (SS) and 43.9 ps (FF) against 35 ps (``make flat-timing``,
       every level's wires from sign-off's extractor)

Every slack rests on the SRAMs' typical-only views with a 10% derate, so it is
an estimate.

The revisions have sign-off configurations of their own at every level
(signoff/tl1_LEVEL_eco1.toml and tl1_LEVEL_eco2.toml) and design files whose
sources are the revision's patched tree. Their databases are equal to their
patched RTL and meet the late-change limits. The base's open items carry
over to both revisions' tops, since the late changes do not touch their
causes.
