Glasgow-TL1 integration notes
=============================

Glasgow-TL1 is handed over as one hardened block, placed once for each texture
unit in the strip between the texture address unit (north) and the texture
filter (south). Signals use M1 to M7, and M8 and M9 carry power only.

Outline
-------

The block is a rectangle of 1,000.08 x 238.68 um, 4.19:1, which the LEF
gives exactly. The statement of work asks for about 5:1, and we depart from
that on purpose. The return crossbar brings 1,032 bits along the strip to the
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

Clocks and the phase input
--------------------------

``clk`` enters on the east edge at 1.41 GHz. The block makes its 705 MHz
register clock itself by gating every second ``clk`` pulse, and it needs the
phase from the GPU's clock controller on ``reg_clk_en``. That input is timed to
``clk`` and alternates 1, 0. The register clock rises on the ``clk`` edge that
ends a cycle in which ``reg_clk_en`` is 1, and the controller must drive it so
that those edges are the edges of the AXI4-Lite master's clock. ``reg_clk_en``
must toggle from before ``reg_rst_n`` is released and keep toggling while
``reg_rst_n`` is low.

Because the register clock is made inside, the block has one clock pin, and
its timing views refer every arc to ``clk``, the AXI4-Lite and ``irq`` arcs
included. The block's clock insertion delay is in its views, and the chip's
tree balances to the ``clk`` pin.

In scan shift, ``clk`` runs at 100 MHz with ``scan_en`` high, and the register
clock follows every pulse.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Also ARESETn of
   * - ``rst_n``
     - ``clk``
     - the AXI4 fill port and the L2 fabric behind it
   * - ``reg_rst_n``
     - register clock
     - the AXI4-Lite port and its master

Both are asynchronous and active low. Their minimum low times, and what each
clears, are in the Glasgow-TL1 interface, section Resets. The valid and ready
outputs fall as soon as a reset pin falls. After the pin rises the block needs
four clock edges of its domain before it takes the first transfer.

A ``clk`` reset loses the quads in flight, and the address unit cannot tell
which accepted quads were left unanswered. Reset the address unit and the
filter with ``rst_n``, or let the stream drain first.

A ``clk`` reset alone also drops the AXI4-Lite outputs, because the register
file's logic is on ``clk``. An ``s_axil_bvalid`` or ``s_axil_rvalid`` that was
high then falls before its handshake, which the master, not being in reset
itself, sees as a protocol fault. Assert ``reg_rst_n`` together with ``rst_n``,
or stop register traffic before a ``clk`` reset.

Hold both reset pins high while shifting, and reset the block after a scan test
before using it again.

Port budgets
------------

The budgets of each port group are in the Glasgow-TL1 specification, section
Timing, and the chip must meet the outside share. They assume a
BUFx2_ASAP7_75t_L driver and a 4 fF load at each signal port, and they assume
that the address unit and the filter register at their edge of the block. The
quad response has no ready, so the filter must take a response in every cycle
in which ``rsp_valid`` is high.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, centre
     - ``req_*``
   * - South, whole edge
     - ``rsp_*``
   * - East
     - ``m_axi_*``, ``s_axil_*``, ``irq``, ``clk``, ``reg_clk_en``, ``rst_n``,
       ``reg_rst_n``
   * - West, at the ends of the bands
     - ``scan_en``, ``scan_in``, ``scan_out``

The order along each edge is in the Glasgow-TL1 specification, section Layers
and pins. The south order is the filter's and the north order the address
unit's, and the pin-order files for both neighbours are kept with the
constraints in constraints/.

Power
-----

The supplies are VDD and VSS. The block is fed from bumps above it on a 50 um
array for each rail on M9, which the chip must provide. The static IR-drop
limit of 3% per rail counts from the bump, and inside the block it is shared
out as 2.4% for the top and 0.6% for each partition. The chip's drop above the
bumps is not part of it. The block's power is estimated at 280 to 340 mW, of
which the macros draw 95.2 mW. The measured power will come from the sign-off
runs recorded in runs/.

Scan
----

The block has 28 scan chains on ``scan_in[27:0]`` and ``scan_out[27:0]``, and
``scan_en`` selects shift. Bits 0 to 23 are the slices' chains (six each), 24
and 25 the sequencer's and 26 and 27 the top's. The longest chain is a slice's,
about 2,130 flops at 8 ways (an estimate), so a full load takes about 21 us at
100 MHz. The chain order, and the places where a chain inverts its data, come
from scan stitching and are written out with the netlist.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with its five partitions merged
   * - LEF
     - outline, pins and obstructions of the block
   * - Liberty
     - timing views at the slow, typical and fast corners
   * - Netlist
     - the final Verilog netlist with scan
   * - SPEF
     - extracted parasitics of the top and of each partition
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - Pin orders
     - the north and south orders for the two neighbours

The Makefile builds every view from a clean checkout into build/. None of them
is committed. The repository's README gives the targets against the measured
figures, and says so while the block is not yet signed off.
