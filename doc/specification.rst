Glasgow-TL1 specification
=========================

Glasgow-TL1 is the texture L1 cache of an automotive safety GPU, which has four
of them, one per texture unit. In each cycle it can take a quad of four word
requests from the texture address unit on its north side and return four
256-bit texel words to the texture filter on its south side. It holds 64 KB in
128-byte lines, 64 sets of WAYS ways. Each stored word carries two SEC-DED
codes, and each tag lookup is repeated on a shadow copy of the tags four cycles
later. Misses are filled over an AXI4 read port, and software sees counters,
error injection and an interrupt through an AXI4-Lite port.

We build it in ASAP7 at 1.41 GHz as one hardened slice partition placed four
times, a sequencer partition and a top level. What the ports and registers show
is fixed in the Glasgow-TL1 interface, and the partitions' ports and the cycle
timing between them in the Glasgow-TL1 microarchitecture. This document holds
the sizes, memories, clocking, floorplan and budgets behind them. Figures
marked as estimates rest on the typical-only SRAM views or on cell areas that
synthesis has not measured yet.

.. list-table:: Main figures (8 ways)
   :header-rows: 1

   * - Item
     - Value
   * - Main clock
     - 1.41 GHz (709 ps), register clock 705 MHz
   * - Capacity
     - 64 sets x 8 ways x 128 bytes = 64 KB
   * - Peak rate
     - one quad a cycle, 1,024 bits (1.44 Tb/s)
   * - Hit latency
     - 9 cycles (one pass), 10 cycles (two passes)
   * - Cells, planned
     - 327,000
   * - SRAM macros
     - 68
   * - Die
     - 1,000.08 x 238.68 um


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - Request register
     - top, north band
     - Takes the quad at the north pins and holds it until its last pass
       issues.
   * - Sequencer
     - ``tl1_seq``
     - Splits a quad into passes of at most two lines, issues them in order,
       keeps each issued quad in the retry queue, handles misses, faults and
       races, and commits complete quads.
   * - Slice (four copies)
     - ``tl1_slice``
     - Primary and shadow tag stores, lookup and re-check, four data banks, ECC
       correction, lane outputs. A slice serves the sets with its value of
       A[3:2].
   * - Fill unit
     - top, east end
     - AXI4 read master, check-word encoder and error injection, data and tag
       write buses to the slices.
   * - Return crossbar
     - top, south band
     - ORs the four slices' lanes, one pipeline stage, then the response
       register at the south pins.
   * - Register file
     - top, east end, ``reg_clk``
     - AXI4-Lite slave, control, counters, injection, interrupt status and
       mask.

A quad that hits in at most two lines with no bank conflict goes through in one
pass. A quad of three or four lines, or one with a bank conflict, takes more
passes. ``req_ready`` stays low until its last pass issues, and the quad waits
in the request register, not inside the block.

On a miss the sequencer stops issue and squashes the younger passes in flight.
It holds one fill request at a time and releases it only when the missing
lookup and all older lookups have passed their re-check. A fault or race seen
before that drops the held request and restarts from the oldest unfinished
quad. This release rule is what keeps a replay from filling one line into two
ways, and it also lets a quad of three lines in one set complete at 2 ways,
because the third line is filled only once the first two are done and held in
the response register. A lookup that matches two ways in either copy is a
re-check fault. The cycle-by-cycle rules are in the Glasgow-TL1
microarchitecture, section Sequencer operation.

Pipeline
~~~~~~~~

A one-pass quad captured at edge 0 is issued at edge 1, looks up its tags in
cycle 2, reads the macros at edge 4, has its syndromes by edge 6, leaves the
slice corrected at edge 7, crosses the crossbar stage at edge 8 and is in the
response register at edge 9. The shadow re-check of the same lookup is made
in cycle 6, four cycles after the primary one. The register placement of each edge is in the
Glasgow-TL1 microarchitecture, section Pipeline.

The spine from the request register to the response register cannot gain a
stage, because two-pass quads already use the one spare cycle within the
10-cycle limit (see Throughput and latency). Long wires therefore get a whole
cycle each and no more. The longest are the lookup bus from the sequencer to
the far slices and the crossbar from slice 3 to lane 0's quarter of the south
edge, which the crossbar stage splits in two.

The fill path is off the spine and may take more stages. The fill unit takes
each beat into a register at the pins and encodes it in the next cycle, and
the fill write buses, which run about 850 um from the east end to slice 0,
are registered once more halfway along the north band (``tl1_fill_bus``). A
fill reaches the slices two cycles later than with one stage, which is small
against a refill of tens of cycles.


Memories
--------

The address fields are in the Glasgow-TL1 interface, section Address map.
A[1:0] picks the bank, A[3:2] the slice and A[7:4] the set within the slice. A
bank holds the words of its slice that share A[1:0], 16 sets x WAYS of them.

.. list-table:: Bank macros by WAYS
   :header-rows: 1

   * - WAYS
     - Macros in each bank
     - Macro index
     - Macros per slice
     - Macros in all
   * - 8
     - two ``fakeram7_64x256`` and two ``fakeram7_64x21``, macro chosen by A[4]
     - {A[7:5], way}
     - 16
     - 64 + 4 = 68
   * - 4
     - one ``fakeram7_64x256`` and one ``fakeram7_64x21``
     - {A[7:4], way[1:0]}
     - 8
     - 32 + 4 = 36
   * - 2
     - six ``fakeregfile_32x46`` side by side
     - {A[7:4], way[0]}
     - 24
     - 96 + 4 = 100

At 8 and 4 ways a data word and its 21-bit check word lie at the same index in
the two macros of a pair. At 2 ways the six macros hold 276 bits. They store
the 256 data bits and check-word bits 18:0, and the sixth macro's top bit is
spare. Check-word bits 20:19 are always zero and are not stored. The four extra macros in the last column are the retry queue.

Each macro has one port. Fill writes reach the macros only while issue is
stopped and no live pass is still reading them, and the slice gives a write
priority at the port all the same.

Tag stores
~~~~~~~~~~

Both tag copies are flops, 16 sets x WAYS entries of a 32-bit tag and a valid
bit, each copy with two read ports for the two lookups of a pass. That is 8,448
flops in a slice at 8 ways, 4,224 at 4 and 2,112 at 2. Each set has a
round-robin victim pointer of log2(WAYS) bits beside the primary copy. A fill
takes an invalid way when its set has one and the pointer's way otherwise.

Retry queue
~~~~~~~~~~~

The queue has 32 entries of one quad, in four ``fakeregfile_32x46`` macros, one
per lane. Both ports of each macro run on ``clk``.

.. list-table:: Queue word of one lane
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Word address of the lane
   * - 40
     - Lane valid
   * - 41
     - First pass: the lane was served by the quad's first pass
   * - 42
     - Reserved for the second-fault change (replayed after a fault), written 0
   * - 45:43
     - Reserved, written 0

Done bits and entry valid bits are flops. A quad holds its entry from its first
issue (edge 1) until its commit (edge 8). A stream of one-pass quads therefore
keeps about eight entries live. The 32 entries are simply the macro's depth,
and a full queue only stops issue.


Error correction
----------------

A stored word has two Hsiao SEC-DED codes, a (137,128) code over data bits
127:0 and a (138,129) code over data bits 255:128 and the poison bit. The
check-word layout and the behaviour seen at the ports are in the Glasgow-TL1
interface, section Error correction. This section gives the matrix.

Each code has nine check bits, and check bit r has the unit column with bit r
set. The data columns are nine-bit values, taken in this order:

1. The 84 values of weight three in ascending order (0x007 first, 0x1C0 last).
2. The nine left rotations of each of the first five rotation classes of weight
   five, taking the classes in ascending order of their smallest member (0x01F,
   0x02F, 0x037, 0x03B and 0x03D). Each class starts at its smallest member and
   is then rotated left one bit at a time.

That gives 129 columns. The lower code uses columns 0 to 127 for data bits 0 to
127. The upper code uses columns 0 to 127 for data bits 128 to 255 and column
128 (0x11E) for the poison bit. Check bit r of a code is the XOR of the data
bits whose column has bit r set. Because the weight-five columns come in whole
rotation classes, each row of the upper code has 53 ones.

The decoder forms each code's syndrome from the stored check bits and the check
bits recomputed from the stored data. A zero syndrome means no error. A
syndrome equal to a data column flips that bit, and a syndrome of weight one
marks a flipped check bit and leaves the data alone. Both count as one
corrected error of that code. Any other syndrome is uncorrectable and sets the
lane's double-error and error bits. For example, a flip of data bit 0 gives a
lower syndrome of 0x007, and a flip of the poison bit gives an upper syndrome
of 0x11E. The poison bit is restored before it sets ``rsp_err``.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - port ``clk``, east edge
     - 709 ps in ``func``, 10 ns in ``shift``
     - the rest of the design, counters and sticky status included
   * - ``reg_clk``
     - clock gate ``tl1_icg`` on ``clk``, enabled by ``reg_clk_en``
     - 1,418 ps in ``func``, every ``clk`` pulse in ``shift``
     - AXI4-Lite port, register file, ``irq``

The register clock is ``clk`` divided by two inside the block. The GPU's clock
controller makes the 705 MHz clock of the AXI4-Lite master and gives us its
phase on ``reg_clk_en``, which alternates 1, 0 in the ``clk`` domain. The gate
passes the ``clk`` edge that ends a cycle with ``reg_clk_en`` high, and our
``reg_clk`` then rises on the same edges as the master's clock. The SDCs
declare ``reg_clk`` as a generated clock on the gate's output. In ``shift`` the
gate's test enable (``scan_en``) passes all pulses.

Because ``reg_clk`` is a gated branch of the ``clk`` tree, the tree builder
balances the two, and transfers between them are ordinary single-cycle paths
with no synchroniser. Such a path is timed over one ``clk`` period (709 ps) in
either direction, because the capturing edge can be the next ``clk`` edge.
One-cycle ``clk`` events for the register file (error, fault, race and replay
counts, sticky status) are counted and latched in ``clk`` flops and read from
``reg_clk``. A one-shot control written on ``reg_clk`` flips a toggle, and a
detector on ``clk`` turns each flip into a single pulse. The detectors are held
off while either domain is in reset, because a register-domain reset alone
clears the toggles, and that change must not fire a clear or an injection.

``clk`` enters on the east edge and runs west along the north band as a
balanced trunk to each partition's clock pin and to the top's leaves, the
register clock's gate among them. The top allows for each partition's internal
latency from its timing views. The skew between ``clk`` and ``reg_clk`` leaves
that exchange data must stay within 35 ps (5% of the period), and the whole
tree is checked flat.

The gate latches ``reg_clk_en`` while ``clk`` is low. The enable is therefore
timed to the gate's clock pin, which sees the clock earlier than the
``reg_clk`` leaves by the delay of the gated branch. Of the 139 ``reg_clk``
flops, 136 (the register file, the register port and the register domain's
reset logic) stand at the east end beside the gate. The other three stand at
the request register, about 550 um west, because they gate ``req_ready`` and
the request port's take enable in the same cycle: the request port's
``reg_rst_n`` synchroniser (two flops) and its copy of the register domain's
last retiming stage. One balanced tree over both groups is six levels deep.

The top's clock-tree stage therefore builds the gated tree for the east group
alone and gives the three far flops a chain of buffers from the gate along
the north band. The chain is slower than the east group's tree, so that tree
gets delay buffers at its root, and the gate takes the latest ``clk`` tap
that keeps both groups within 35 ps of their ``clk`` neighbours on the
placement's wire estimate. The gate (an ICGx4 SLVT cell, for its drive and
its shorter setup) stays by its phase pin, because the repaired wire to it
costs about 0.7 ps a micron against 0.5 in a clock branch.

The phase comes from the GPU's clock controller, whose place in the GPU the
plan leaves open, so we split the cycle evenly and give 355 ps (half of 709,
rounded up) to the outside. The table below shows how the 354 ps inside are
spent on the layout of commit ``4d81498`` at SS (sign-off's timing).

.. list-table:: ``reg_clk_en`` inside the block at SS
   :header-rows: 1

   * - Item
     - ps
   * - Uncertainty
     - 21
   * - Input buffer to the gate's enable
     - 20
   * - The gate's setup (its clock pin's slew is 114 ps)
     - 54
   * - Lead of the gate's clock pin on the registers' mean, derates included
     - 257
   * - Slack
     - 2

The lead is the gated branch's depth (about 210 ps) and about 45 ps of
derates, which the timer takes in full here because the budget's reference
register and the gate share no clock path that it can credit.


Resets
------

``rst_n`` resets the ``clk`` domain and is ARESETn of the fill port.
``reg_rst_n`` resets the ``reg_clk`` domain and is ARESETn of the AXI4-Lite
port. Both are asynchronous and active low. Their minimum low times are in the
Glasgow-TL1 interface, section Resets.

Each pin goes through a ``tl1_rst_sync`` in the top. Its two flops have an
asynchronous clear and stay off the scan chains. Its output falls at once and
rises on the second clock edge after the pin rises. That output then goes
through RESET_STAGES (two) ordinary flops at each level before any logic uses
it. The top retimes the ``clk`` reset for its own logic, and passes the
synchroniser's output to each partition, which retimes it by the same two
stages. So all ``clk`` flops of the design leave reset on the same edge, and no
partition is still in reset when the top starts to drive it. Logic flops use
the retimed reset synchronously, because no ASAP7 scan flop has an asynchronous
reset.

The retiming is there because the synchroniser's output falls asynchronously.
Used directly as synchronous reset data, it could go metastable in a flop, or
reach two flops on different edges. The retimed reset changes only on clock
edges in both directions.

Each port takes transfers under a take enable built from retimed resets only,
so it changes on clock edges. A synchroniser's output, which falls with its
pin, reaches no flop but a first retiming stage, because a flop that took it
as data could see it fall inside its setup window.

A port's valid and ready outputs are gated differently by the reset that its
neighbour shares and by the other one. ``rst_n`` is shared with the texture
address unit, the filter and the L2 fabric, and ``reg_rst_n`` with the
AXI4-Lite master. Under the shared reset the outputs are gated with the
synchroniser's output as well as the take enable, so they fall at once with
the pin, as AXI requires. A transfer that the port still takes inside is then
lost together with the neighbour's own state. Under the other reset the
neighbour runs on, and at the next edge it decides on the ready that it saw
through an input path that can take most of a cycle. An output falling at
once would leave the two sides to decide on paths of different lengths, which
no constraint can make agree. So under that reset the outputs follow the take
enable alone and the port closes on a clock edge, and every transfer taken up
to that edge is completed.

The request port closes under ``reg_rst_n`` with its own ``reg_clk`` copy of
the register domain's last retiming stage, placed at the north pins like the
``clk`` copy. It falls on the same edge as the register domain's retimed
reset, so no new quad enters while the registers that report its errors are
being reset. The register port closes under ``rst_n`` with a ``reg_clk`` flop
of the ``clk`` domain's retimed reset, so its enable changes only on
``reg_clk`` edges and leaves the port its whole 709 ps budget. The register
file's ``clk`` logic takes its reset from a ``clk`` flop behind that one
(``regfile_run``). It is therefore still running at the ``reg_clk`` edge after
the port closed, and carries out every write taken before. The rest of the
``clk`` domain is in reset by then, which does not matter to a register
transfer: a write reaches only the register file, and the partitions' events
are idle in reset.

We count the release in ``clk`` edges. Edge n is the first ``clk`` edge after
the pin rises, and edge m is the first ``reg_clk`` edge after it, which is n
or n+1. Every second ``clk`` edge from m is a ``reg_clk`` edge.

.. list-table:: Release after a reset pin rises, in ``clk`` edges
   :header-rows: 1

   * - Step
     - ``rst_n``
     - ``reg_rst_n``
   * - First synchroniser flop high
     - n
     - m
   * - Synchroniser output high
     - n+1
     - m+2
   * - First retiming stage high
     - n+2
     - m+4
   * - Retimed reset high, port gating opens
     - n+3
     - m+6
   * - First edge at which the logic acts
     - n+4
     - m+8
   * - ``req_ready`` high in the cycle after this edge
     - n+4
     - m+6
   * - First quad taken
     - n+5
     - m+7
   * - First AXI4-Lite address or data taken
     - m+6
     - m+8

After ``rst_n`` the request port's gating opens at n+3, but ``req_ready``
also needs the sequencer's ``issue_stop`` low. That flop is 1 in reset and
takes its first computed value at n+4, the first edge at which the sequencer
acts. So ``req_ready`` rises one cycle after the gating opens, and the first
quad is taken at n+5. The fill port has no transfer to take before the
first miss, and the response port has no ready.

After ``reg_rst_n`` the sequencer runs on, so ``req_ready`` rises with the
request port's copy of the register domain's retimed reset at m+6, and the
first quad is taken at the next ``clk`` edge, m+7, which is not a ``reg_clk``
edge. No ``reg_clk`` flop is clocked between m+6 and m+7, so the register
domain has left reset by then. The register port opens at m+6 and takes its
first address or data at the next ``reg_clk`` edge, m+8.

After ``rst_n`` the register port waits for the ``clk`` domain. The
``reg_clk`` flop that takes the ``clk`` domain's retimed reset rises at the
first ``reg_clk`` edge after n+3, which is m+4. So the port opens at m+4 and
takes its first address or data at m+6. The register file's ``clk`` logic
leaves reset at m+5 and acts from m+6.

When both pins were low, each port takes its first transfer at the later of
the two edges, each counted from its own pin. For example, if ``reg_rst_n``
rises between edges 99 and 100 and ``rst_n`` four cycles later, the first
quad is taken at edge 109 by the ``rst_n`` rule, and not at 107 or 108 by the
``reg_rst_n`` rule.

On assertion the outputs of a port whose neighbour shares the reset fall at
once, and the other ports close at the closing edge of the Glasgow-TL1
interface, section Resets. The retimed reset falls at edge 2 after the pin
falls, or edge 3 when the first retiming stage resolves late, and the logic
flops hold their reset values after the next edge. The minimum low times of 8
``clk`` and 8 ``reg_clk`` cycles are twice those four edges. The margin covers
a first stage that resolves late, the register file's ``clk`` logic, which
under ``rst_n`` holds its reset values from ``clk`` edge 7 at the latest, and
the peers that take the same pin as their ARESETn. ``reg_clk_en`` must keep
toggling while either pin is low, or the register domain sees no edges.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - State
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Tags, retry queue, issue
     - cleared, all lines invalid
     - kept, traffic goes on
   * - Quad request port
     - ``req_ready`` low at once, quads in flight lost
     - ``req_ready`` low from the closing edge until m+6, every quad taken
       up to the closing edge answered
   * - Response and fill ports
     - outputs low, responses and fills in flight lost
     - unaffected
   * - AXI4-Lite outputs
     - ready outputs low from the closing edge, every transfer taken up to it
       answered, a response already valid stays valid
     - low at once
   * - Counters and IRQ_STATUS
     - cleared at the ``reg_clk`` edge after the closing edge
     - kept, still counting
   * - IRQ_MASK, INJ_DATA, INJ_TAG
     - kept
     - cleared
   * - An armed injection
     - dropped
     - dropped
   * - ``irq``
     - low, because IRQ_STATUS is cleared
     - low, because IRQ_MASK is cleared

``rst_n`` clears an armed injection because its armed state is a ``clk`` flop.
The ``clk`` side clears it too while the register domain's retimed reset is
low, which is an ordinary timed path between the two clocks.


Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``reg_clk``
   * - ``func``
     - 0
     - 709 ps
     - 1,418 ps
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - every ``clk`` pulse

Both SDCs name the clocks ``clk`` and ``reg_clk``. ``scan_en`` is constant in
each mode.

All logic flops are scan flops except the ten flops of the top's five reset
synchronisers.
The design has 28 chains, six in each slice, two in the sequencer and two in
the top. The chain lengths below come from flop counts that synthesis has not
measured yet.

.. list-table:: Flops and chains at 8 ways (estimates)
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Flops per chain
   * - Slice, each
     - 12,800
     - 6
     - about 2,130
   * - Sequencer
     - 750
     - 2
     - about 380
   * - Top
     - 3,300
     - 2
     - about 1,650
   * - All
     - 55,250
     - 28
     - longest about 2,130

A slice's flops are 8,448 in the tags, about 3,200 in the data registers at
edges 5, 6 and 7 (four lanes of 277, 260 and 261 bits), about 560 in the fill
input and shadow-write delay registers, and about 600 in lookup, re-check and
control. At 4 and 2 ways a slice has about 8,600 and 6,500 flops, and its
chains shrink to about 1,430 and 1,080. The top's flops are mostly the crossbar
stage (1,044) and the response register (about 1,050). Six chains per slice
keep the slices' chains close to the top's, and the longest chain sets a scan
load of about 21 us at 100 MHz.

.. list-table:: Chain ports
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 0 to 5
     - ``u_slice0``, chains 0 to 5
   * - 6 to 11
     - ``u_slice1``, chains 0 to 5
   * - 12 to 17
     - ``u_slice2``, chains 0 to 5
   * - 18 to 23
     - ``u_slice3``, chains 0 to 5
   * - 24, 25
     - ``u_seq``, chains 0 and 1
   * - 26, 27
     - top, chains 0 and 1

Chains are stitched by location after the first global placement. The top's
``reg_clk`` flops sit at the end of top chain 1, behind a lockup latch, because
the gated branch can arrive later than the ``clk`` leaves in ``shift``. No
chain ends on a reset retiming flop. New flops of a late change join existing
chains.


Floorplan
---------

::

    north edge: request pins, centre
    +--------------------------------------------------------------------------+
    | north band, 20 um: request register, lookup and fill buses, clock trunk  |
    | [slice0][slice1][ seq ][slice2][slice3][ fill unit, register file ]      |
    | south band, 45 um: return crossbar and response register                 |
    +--------------------------------------------------------------------------+
    south edge: response pins, lane 0 west to lane 3 east

The outline is a strip between the address unit and the filter. Its height
comes from the slice's column and the two bands, and its length from the five
partitions side by side. All sizes below are first estimates, and we recompute
them from the cell areas of the first synthesis. The measured cell areas will
come from the trial synthesis recorded in runs/.

Utilization is the standard-cell area over the core area less the macro area.
Standard cells here are the placed cells other than macros, filler and decap,
taps included. It is measured on the placed design before the clock tree. The
targets are 56% in the slices and 60% in the sequencer. Note that sign-off
reports utilisation with macros and taps over the whole core, which reads
higher (about 75% for a slice).

Slice
~~~~~

The slice's column, from south to north, holds its ECC and lane rows, two macro
rows and the tag strip.

.. list-table:: Slice column
   :header-rows: 1

   * - Part
     - Height
     - Basis
   * - South rows (ECC, lane assembly, lane outputs)
     - 16.2 um
     - 60 rows, above the 14 um that rows beside a macro need to get taps
   * - Two macro rows
     - 93.6 um
     - 2 x 46.8 um (``fakeram7_64x256``), abutting
   * - Tag strip
     - 36.0 um
     - the rest of the core
   * - Core
     - 145.8 um
     - 540 rows of 0.27 um
   * - Outline
     - 148.0 um
     - core and a margin of 1.08 um (four rows) at each side

The tag strip holds 8,448 scan flops (8,448 x 0.365 = 3,080 um2) and their read
muxes and compares (about 1,150 um2), 4,230 um2 in all (estimate). At 56% over
the slice's width that needs 4,230 / 0.56 / 207 = 36.5 um, so the 36.0 um strip
is placed at about 57%, which is within the accuracy of the estimate. ECO 1
adds a few cells there, and room for 10% more cells would take the strip to
about 62% locally.

The slice's width follows from its area at 56%. Its cells are about 12,800 scan
flops at 0.365 um2 and about 55,000 other cells at an average of 0.09 um2,
about 9,600 um2 (estimate). Its macros are 8 x 33.25 x 46.8 + 8 x 5.51 x 11.2 =
12,940 um2. So::

    core width = (9,600 / 0.56 + 12,940) / 145.8 = 206.4 um, rounded up to 207 um

Each macro row holds two banks. The two data macros of a bank face each other
across a channel that takes their read mux, one of them mirrored, because all
signal pins of these macros lie on one long edge (M4). The check macros of the
two banks on one side stand in a column of four across the boundary of the
rows, back to back with their neighbours around a third, narrow channel. A
row's macros then take 4 x 33.25 + 2 x 5.51 = 144.0 um, and three channels of
at least 16.7 um (14 um of rows and the macro halos) set a least width of about
194 um, below the 207 um that the area needs. Macros sit flush with a core edge
or leave at least 14 um of rows.

The lookup and result pins lie at the end of the north edge that faces the
sequencer, the fill buses in the middle of that edge above the macros and the
scan pins at its far end. The lane outputs leave on the south edge. Slices 2
and 3 are mirrored so that their lookup ends face the sequencer too.

Sequencer
~~~~~~~~~

Synthesis gives the sequencer 3,462 cells, 524.5 um2 once every flop is
counted as its scan flop. Placement, the clock tree and hold repair add about
a fifth to that, most of it hold buffers on the port paths, so we size the
outline for the routed cells: the layout of commit ``7140284`` routed
642.7 um2, a growth of 1.22. Its four queue macros are 4 x 6.08 x 16.8 =
408.6 um2.

The queue macros stand in two columns of two against the north edge, the west
column mirrored, so that all their pins face one channel under the north
pins, where the issue logic sits. The height is the two macros (33.6 um) and
40 rows under them for the issue control and the commit outputs (10.8 um),
44.55 um in whole rows. The width then follows from 60% of the routed cells::

    core width = (524.5 x 1.22 / 0.60 + 408.6) / 44.55 = 33.1 um, rounded up to 33.156 um

That is more than the two columns with a channel of 16.7 um need (28.9 um),
and more than the 381 north pins need at 72 nm apart (28.6 um). With the
margin of 1.08 um the outline is 35.316 x 46.710 um, 1,649.6 um2, within the
die-area goal of 1,650 um2. If the cells grew past that goal, the floorplan
would cut the width to the goal and say so in its log.

We keep the height and widen the core, because most of the sequencer's
ports are on its north edge. A core of the old width made 51.3 um tall put
the issue control in the south rows, 41 um below the slices' result pins,
and missed setup at sign-off by 1.5 ps on ``sl_rc_race`` into
``issue_stop``. The pins are spread over the wider edge and each still sits
on a track of its layer.

.. list-table:: Sequencer outline (``make final-seq``, sign-off's placement and slack checks)
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die area (um2)
     - Utilization, routed
     - Utilization, placed
     - Setup / hold (ps)
   * - Commit ``7140284``
     - 28.89 x 44.55
     - 1,450.3
     - 73.2%
     - 66.8%
     - +9.6 / +5.5
   * - Taller, same width
     - 28.89 x 50.76
     - 1,643.2
     - 59.6%
     - 55.0%
     - -1.5 / +9.0
   * - Wider, same height
     - 33.156 x 44.55
     - 1,649.6
     - 59.6%
     - 54.7%
     - +14.1 / +8.2

Utilization here counts the cells as routed, taps and filler aside. Measured
on the placed design, before the clock tree, the same outline reads 54.7%.

Die
~~~

.. list-table:: Die height, south to north
   :header-rows: 1

   * - Part
     - Height
   * - Die edge to core
     - 1.08 um
   * - South band
     - 54 um
   * - Partitions
     - 150.12 um
   * - North band
     - 32.4 um
   * - Core to die edge
     - 1.08 um
   * - Die
     - 238.68 um

.. list-table:: Die length, west to east
   :header-rows: 1

   * - Part
     - Length
   * - Die edge to core
     - 2 um
   * - Four slices
     - 4 x 209.2 = 836.8 um
   * - Sequencer
     - 35.3 um
   * - Five channels
     - 5 x 5 = 25 um
   * - East region (fill unit, register file, clock entry)
     - 98.9 um
   * - Core to die edge
     - 2 um
   * - Die
     - 1,000 um

The plan's first estimate was 217 um high, with bands of 45 and 20 um. The
layout runs raised the north band to 32.4 um for the fill buses and the south
band to 54 um for the crossbar (section Bands), and the slice's column came
to 150.12 um. The die is 1,000.08 x 238.68 um, 4.19:1 against the statement's
"about 5:1". The east region gets what is left. Its logic needs far less than
its area, but its east edge carries 439 pins.

Channels between partitions are 5 um wide, against the limit of 12 um. The
channels carry no buses, since the east-west top-level buses run in the bands.
They hold the partitions' halos and a column of the top's tap and repeater
cells.

Bands
~~~~~

The top has only M7 over a partition, and M7 is vertical, so the bands are
sized by their east-west wiring on M4 and M6. M2 is left to the cells.
The table is the plan's first sizing. The band heights that the layout
runs settled on are given after it.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Tracks on M4 + M6
     - Bits at the worst cut
     - Share of the tracks
   * - North
     - 20 um
     - 416 + 312 = 728
     - about 540
     - 74%
   * - South
     - 45 um
     - 937 + 703 = 1,640
     - about 1,060
     - 65%

The north band's worst cut is just east of the sequencer. It carries the fill
data write bus (290 bits), the tag write bus (51), the lookup bus to slices 2
and 3 (92), their results (28), invalidation (6), the fill request and its done
(43), the event pulses (4) and the scan wires of slices 2 and 3 and of the top
(28), which reach the slices' scan pins on their north edge. The south band
carries the crossbar's 1,044 bits at each cut (four lanes of 256 data bits and
valid, error, double-error and two corrected bits) and the counters' inputs.
The north band is the denser one, and the first global route of the top must
confirm it. If it overflows there, the slices' scan pins can move to their
south edge.

The first global routes of the top found the south band the denser one. With
one merge gate a bit over all four slices, both far slices' wires of a bit
crossed the middle of the strip, about 2,000 in all. The crossbar therefore
merges the two slices of each half of the strip first and then the halves,
which leaves 1,032 bits at the middle. Each lane of the crossbar stage
stands in a stripe of the band of its own, which spreads its east-west wires
over the band's height. The run record of the top's first route gives the
figures.

The south band's height follows from the crossbar's east-west tracks. Every
lane leaves the die in its own quarter of the south edge, and every slice
drives all four lanes, so a lane's bits run along the band for up to three
quarters of the strip (lane 0 from slice 3, for example). Each cut of the
band carries 1,032 crossbar bits, and over slice 2 about 1,500 wires, because
the mirrored slices give their lanes in the reverse order. Over the
partitions the top has only M7, which is vertical, so all of these run in the
band on M4 (pitch 48 nm, 20.8 tracks a micron) and M6 (pitch 64 nm, 15.6
tracks a micron). M2 is left to the cells, and the power straps take about 6%
of the M4 and M6 tracks, which leaves about 34.3 tracks a micron. The top
routes without overflow with 81% of them used there::

    south band = 1,500 / 0.81 / 34.3 = 54 um

A band of 1,032 wires at the worst cut would still need 37 um, and even at
every track used, 30 um.

The statement asks for a strip of about 5:1. At a length of 1,000 um that is
a die 200 um high, which leaves the south band 15.3 um beside the slices'
150.12 um and the north band's 32.4 um, room for about 520 wires. At the
height of 238.68 um, 5:1 is a strip 1,193 um long. The crossbar's longest run
would then grow from about 750 to about 895 um, and the crossbar has one
stage that cannot be split (section Throughput and latency), so we keep the
strip at 1,000 um and 4.19:1. The integration notes state this for the
chip's floorplan.


Layers and pins
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - Partitions
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - Top
     - M1 to M7, only M7 over a partition
     - adds M7, M8 and M9

M8 and M9 carry power only. Top-level pins lie on the north and south edges on
M5 and on the east and west edges on M4.

.. list-table:: Pin edges and order
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - North
     - ``req_*``
     - one group at the centre, above the sequencer: ``req_addr`` lanes 0 to 3
       from west to east, then ``req_valid``, ``req_lane_valid``, ``req_ready``
   * - South
     - ``rsp_*``
     - lane-major from west to east, each lane's 256 ``rsp_data`` bits
       ascending, then its ``rsp_err`` and ``rsp_lane_valid`` bits, so that
       each lane takes a quarter of the edge. ``rsp_valid`` follows lane 3 at
       the east end.
   * - East
     - ``m_axi_*``, ``s_axil_*``, ``irq``, ``clk``, ``reg_clk_en``, ``rst_n``,
       ``reg_rst_n``
     - grouped by interface
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - at the west ends of the two bands, since the top has no horizontal layer
       over slice 0

The south order is the filter's and the north order the address unit's. Their
pin-order files are deliverables.


Power grid and IR drop
----------------------

The supply nets are VDD and VSS. Each partition has M1 and M2 rails under its
cells and M5 and M6 straps over them, and its supply pins are its M6 straps.
The macros' M4 supply stripes are joined from the M5 straps.

In the slice, the M6 pins of each net are 11.33 um apart, one pair over the
middle of each check macro, and vertical M5 pairs carry the current from the
rails up to them. In the channels between the macro columns the M5 pairs
stand at most 3.6 um apart, and over the macro columns at most 2.7 um. At
5.4 um in the channels the slice's drop peaked at 0.80% (VDD) midway between
two pairs and two pins in the west bank channel. About 40% of it accrued on
the M1 and M2 rails to the pair and 30% on M5 to the pin. With pairs every
3.6 um a partial sign-off run read 0.57% on VDD and 0.54% on VSS. The worst
VDD cell is now in the strip north of the last VDD pin, where M5 carries
most of the drop (runs/signoff_s8.rst). The top has the
same rails and straps in its bands and east region, and adds M7, M8 and M9 over
the whole die. Its M7 straps reach the partitions' M6 pins.

The block is fed at the bumps above it, on a 50 um array for each rail on M9.
The array is an integration assumption. We model each bump as points on the M9
straps under its 16 um pad, not as one point, because M9 is thin (about 0.4 ohm
a square) and a single point overstates the drop near it.

.. list-table:: Static IR-drop budget, at 0.7 V
   :header-rows: 1

   * - Level
     - Path
     - Share
     - Drop
   * - Top
     - bump, M9, M8, M7 to the partitions' pins and the top's cells
     - 2.4%
     - 16.8 mV
   * - Partition
     - M6 pins, M5, rails to the cells
     - 0.6%
     - 4.2 mV
   * - Sum
     -
     - 3.0%
     - 21 mV

The drops of the two levels add, so the limit of 3% per rail is shared between
them. The top takes the larger share because its drop from the bumps through
M9, M8 and M7 dominates. At an estimated 1.3 to 1.6 W/mm2 (280 to 340 mW on the
die), one feed point per bump would read about 2.2 to 2.7% at the top, and
points under the pad about 1.1 to 1.3%, while a partition's drop is about 0.2%
(all estimates). An even split of 2.0% and 1.0% would leave the top without
margin.

The top's grid over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition is a black box to the top's drop analysis, which draws the
partition's current, at the power of its own sign-off run, from the middle of
each of its M6 supply pins. A slice at 134.4 mW takes 192 mA, so each of its
13 VDD pins takes about 15 mA at one point on its centre line, and each of its
14 VSS pins about 14 mA. That current has to get into the top's M7 straps right
there, because the pin is only 0.288 um wide (1.32 ohm per um). From M7 it
goes up to M8, along M8 to the M9 straps, and along M9 to the bumps. M8 is the
only horizontal layer above a partition, so it carries all of the current
from the bump columns to each partition's centre line.

The grid is built from that path:

* M7 over each partition has two VSS and two VDD straps of 0.544 um (the
  widest M7 that the kit allows) side by side across the pins' centre line,
  0.072 um apart, so that each net has a strap edge 0.036 um from the point
  where the current enters and a second one 0.65 um away. Each crossing with a
  pin has a V6 array of 4 by 7 cuts at 0.078 um pitch. Further out, a VDD and
  VSS pair every 10.8 um covers the rest of the pins. Top signals do not use
  M7 over the slices, so these straps take no routing from them.
* M8 straps are 1.832 um wide every 5.664 um a net, which is the most metal
  that the deck's 1 um spacing between long M8 shapes allows (32% of the area
  for each net). The pitch is half the slices' pin pitch (11.328 um), and each
  VDD strap starts 0.3 um above a slice VDD pin. The VSS strap below it then
  ends 0.316 um below the VSS pin of the pair, so both pins reach M8 through
  about 0.3 um of M7.
* M9 straps are 1.76 um wide, nine sets to the 50 um bump pitch. Each VDD
  strap column is centred on a VDD bump column, so every pad covers three
  straps of its own net, and the same holds for VSS.
* M8 to M9 vias use a 0.114 um cut pitch and M6 to M7 vias 0.078 um, since
  the default arrays break the deck's cut spacing.

.. list-table:: The top's share of the drop along the worst slice pin, at 15 mA a pin
   :header-rows: 1

   * - Part of the path
     - Budget
   * - M6 pin and V6, from the pin's middle into the two nearest M7 straps
     - 5.5 mV (0.8%)
   * - M7 from the pin to the M8 strap, and V7
     - 3.5 mV (0.5%)
   * - M8 from the partition's centre line to the M9 straps, V8, M9 to the
       bumps
     - 7.8 mV (1.1%)
   * - Top, in all
     - 16.8 mV (2.4%)

The first two rows are worked from the resistances that the analysis uses
(8.2 ohm a V6 or V7 cut, 0.401 ohm a square on M7, M8 and M9) and are
nearly fixed by the kit. The third is what is left for the array, and it is
the one at risk: the current of a slice has to travel up to 25 um along M8
to the nearest bump columns, while the neighbouring slices draw on the same
bumps. The measured split of each grid is in the run record Top: power grid
and static IR drop.

For the drop analysis each macro draws a fixed power: 2.5 mW for a 64x256, 0.4
mW for a 64x21 and 0.6 mW for a 32x46. That is 23.2 mW a slice and 95.2 mW for
the block at 8 ways. The measured power and drop come from the sign-off runs
recorded in runs/. A partition's own sign-off run adds its cells' power from
the workload, and the top counts every partition at that figure.

Counted power
~~~~~~~~~~~~~

Sign-off counts each level's power at the typical corner with the activity of
the bench's workload run (8,188.6 ns). It adds three parts: the standard cells,
the macros' own power from their Liberty views, and the fixed macro figures
above on top of those. The top counts each partition at its own run's total.
The table splits the whole runs of every level on the layout of commit
``7140284`` (``signoff run signoff/tl1_LEVEL.toml``, runs/signoff_whole.rst),
from each run's report and its power/instances.tsv.

.. list-table:: Counted power in mW, layout of commit 7140284
   :header-rows: 1

   * - Level
     - Standard cells
     - Macros, Liberty
     - Macros, fixed figures
     - Total
   * - Slice (one)
     - 48.2
     - 63.1 (8 x 3.96 for 64x256, 8 x 3.93 for 64x21)
     - 23.2
     - 134.4
   * - Sequencer
     - 3.1
     - 30.9 (4 x 7.73 for 32x46)
     - 2.4
     - 36.4
   * - Top's own cells
     - 56.6
     -
     -
     - 56.6
   * - Whole design
     - 252.3
     - 283.2
     - 95.2
     - 630.7

The macros' Liberty power is almost all internal power on their clock pins,
1.345 pJ for each clock edge with no condition on an enable. So a macro is
charged in every cycle whether it is read, written or idle, and the register
files twice, once for each of their two clock pins. The kit's macros are
abstract models, so these figures are estimates.

We looked for macros that are enabled in cycles in which they are neither read
nor written. In the workload run the slice's macros have their chip enable
high in 5.5% to 5.8% of the time, and only for a read or a fill write. The
retry queue's register files have ``ren`` high 95.6% of the time, because the
queue reads its head entry in every cycle in which it holds one, so that a
replay can issue in the cycle after the event. Gating ``ren`` further would
change no counted figure, because the Liberty views charge the clock pins and
not the enables, and it would cost the replay a cycle, so we left it.
The counted waste was in the clocks. Each data and check macro pair of a
slice is now clocked through a clock gate enabled by the pair's chip enable
(RTL freeze list). In the slice's whole sign-off run on the layout of commit
``b6ba454`` the macros' Liberty power fell from 63.1 mW to 5.8 mW, and the
slice from 134.4 mW to 75.9 mW (46.9 mW of standard cells, 5.8 mW of
Liberty macro power and the 23.2 mW of fixed figures). The sequencer's
register files would save about 1.4 mW each on their write clock by the
same views. The sequencer meets its share of the drop, so it was left as
it is.


Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup
     - SS, 0.63 V, 100 C
   * - Hold
     - SS and FF
   * - Uncertainty
     - 21 ps setup, 8 ps hold
   * - Derates
     - 5% early and late on cells and nets, 10% on the macros, whose views are
       typical only
   * - Placement target
     - worst slack at least -35 ps (5% of the period), with scan flops, clock
       gates, derates and uncertainty in
   * - ``clk`` to ``reg_clk`` skew
     - at most 35 ps between leaves that exchange data

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside
     - Left inside
   * - Quad request
     - ``req_valid``, ``req_lane_valid``, ``req_addr`` in, ``req_ready`` out
     - ``clk``
     - 285 ps
     - 424 ps
   * - Quad response
     - ``rsp_*``
     - ``clk``
     - 285 ps
     - 424 ps
   * - Fill
     - ``m_axi_*``
     - ``clk``
     - 390 ps
     - 319 ps
   * - Registers
     - ``s_axil_*``
     - ``reg_clk``
     - 709 ps
     - 709 ps
   * - Interrupt
     - ``irq``
     - ``reg_clk``
     - 709 ps
     - 709 ps
   * - Register-clock phase
     - ``reg_clk_en``
     - ``clk``
     - 355 ps
     - 354 ps

Each budget applies in both directions where a port group has inputs and
outputs, and counts from the mean clock arrival at the registers. The inside
figure still loses the uncertainty and the register's setup or clock to output.
Drivers are taken as BUFx2_ASAP7_75t_L and loads as 4 fF at each signal port.
In ``shift``, every port on ``clk`` has 4 ns outside in each direction of the
10 ns period, and the register port keeps ``reg_clk``. ``scan_en`` is constant
in each mode. ``rst_n`` and ``reg_rst_n`` are asynchronous and reach only the
synchronisers.

These paths need care:

* The tag lookup reads WAYS entries on each port, compares 32-bit tags, selects
  the way and forms the bank addresses between edges 2 and 3. The statement of
  work fixes it at one cycle.
* ``req_ready`` is formed from the request register through the pass split
  (pairwise line compares of the held quad) and must reach the north pin within
  424 ps less the uncertainty.
* A replayed pass goes from a retry-queue macro's output (218 ps typical, 240
  ps with the derate, an estimate) through the pass split into the issue
  register in one cycle.
* A 64x256's read data (the same 240 ps, an estimate) go through the select
  between the bank's macros into the registers of edge 5.
* ``reg_clk_en`` drives the gate's enable, which is timed to the gate's clock
  pin.
* The macros' inputs need 50 ps of hold in their views.

Macro timing rests on the typical-only views with the 10% derate. Any figure
that goes through a macro is an estimate until views for the corners exist.


Threshold voltages
------------------

LVT is the base library and gives the flops. Clock trees are built of SLVT
buffers for their shorter latency. The route stage's timing ECO gives the
cells on paths that still miss their SLVT twins, and at the top also the
registers that launch those paths. SLVT cells may take at most 28% of the
cells of every level and of the whole design, and ``make slvt-share`` counts
them on the newest layouts.


Cell counts
-----------

.. list-table:: Cells by level at 8 ways
   :header-rows: 1

   * - Level
     - Planned cells (measured synthesis)
     - Limits' ``cells`` (4/3 of the plan)
     - Size-check ceiling (1.5 x ``cells``)
   * - ``tl1_slice``, each
     - 54,000
     - 72,000
     - 108,000
   * - ``tl1_seq``
     - 3,500
     - 4,700
     - 7,050
   * - ``tl1_top``, own logic
     - 15,000
     - 20,000
     - 30,000
   * - Whole design
     - 234,500
     -
     -

The size check allows 1.5 times the limits' ``cells``, so ``cells`` is set at
4/3 of the plan to put the ceiling at twice the plan (review finding R11). The
size check counts the synthesized cells without buffers and ties.

The statement's estimates were 68,000 cells a slice, 25,000 for the sequencer
and 30,000 for the top's own logic. Synthesis at 8 ways gives 53,692, 3,462
and 14,808 (sign-off's size check on the layout of commit 7140284), and about
291,000 cells are placed with scan, trees and repair. No function is missing
for the difference: the sequencer keeps its retry queue in the register files,
and the top's crossbar and fill unit are mostly flops and 4:1 selects. The
planned counts are therefore the measured ones, rounded up.

Sign-off fits about 110,000 synthesized cells in one ASAP7 level on our
machine, so a slice fits at 8 ways, the top of the WAYS range.

The WAYS setting of this implementation, and the measured cell count of each
level, will come from the trial synthesis recorded in runs/. The planned counts
in this section are then corrected to the measured ones.


Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Quad
     - Issued at
     - Response register at
     - Latency
   * - One pass, all lanes hit
     - edge 1
     - edge 9
     - 9 cycles
   * - Two passes, all lanes hit
     - edges 1 and 2
     - edge 10
     - 10 cycles
   * - Limit
     -
     -
     - 10 cycles

Latency counts from the edge that captures the quad in the request register to
the edge that loads the response register, without bank conflicts or misses. A
stream of one-pass hits is answered at one quad per cycle, 4 x 256 = 1,024 bits
a cycle, which is 1.44 Tb/s at 1.41 GHz.

A two-pass quad issues its second pass at edge 2, and with one crossbar stage
that pass reaches the response register at edge 10. A second crossbar stage
would make it 11 (review finding R7). So the crossbar has one stage, and no
stage can be added to the spine without taking one out elsewhere. Because
``req_ready`` is low while the held quad needs another pass, a quad behind a
two-pass quad waits outside the block and its latency is not stretched.

The workload run of the testbench prints two figures:

* ``hit_quads_per_kcycle``, responses per 1,000 cycles in steady state on a
  conflict-free stream of quads in at most two lines. The goal is 1,000.
* ``hit_latency_cycles``, the largest latency over every quad that hits with no
  bank conflict and no miss, one- and two-pass quads included. The goal is at
  most 10.


RTL freeze
----------

The RTL is frozen at the content of ``rtl/`` in commit ``2aa732a``. The first
routed runs of every level called for no further RTL change. The top's worst
setup misses on the route of commit ``08e09d8`` (-191.8 ps) came from the
layout: hold repair had counted the port budgets from a register whose
routed clock came 42 ps early at the fast corner, the request port's
synchroniser stood 230 um from the request register, and the crossbar's
flops stood up to 660 um from a slice. With those mended in the layout
scripts, the top misses by 24.5 ps on the fill bus stage's wires into slice
0, and the slice by 20.5 ps on input registers whose setup and hold limits
leave no common window under the partition budgets (runs/signoff_whole.rst).
Neither is a fault of the logic.

Every later RTL change needs a reason from a report, a review finding or a
failing test, and is listed here with it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 25 45 30

   * - Files
     - Change
     - Reason
   * - ``tl1_reset``, ``tl1_req_reg``, ``tl1_fill``, ``tl1_axil_port``,
       ``tl1_regfile``, ``tl1_top``
     - The ports take transfers under enables built from clocked flops, so no
       flop but a retiming stage takes a synchroniser's output as data.
     - Review finding S3, which was still open. The check of section Project
       checks listed 246 such flops in the frozen top's netlist (the request
       register, the register port and the fill beat register) and none after
       the change.
   * - ``tl1_reset``, ``tl1_req_reg``, ``tl1_axil_port``, ``tl1_regfile``,
       ``tl1_top``
     - Under the reset that a port's neighbour does not share (``reg_rst_n``
       at the request port, ``rst_n`` at the register port) the port closes on
       a clock edge, from a retimed reset, and completes every transfer taken
       up to that edge. The one-flop copies of the synchroniser outputs, the
       step that dropped a transfer taken at the edge after a pin fell, and
       the two synchronisers that closed these ports at once are gone. The register
       file's ``clk`` logic leaves and enters ``rst_n``'s reset one ``clk``
       flop behind the register port.
     - A neighbour that is not reset decides on the ready that it saw through
       its input path. So a quad or register transfer taken at the edge after
       the pin fell was counted as taken by the neighbour and dropped by the
       block, and the neighbour waited for ever (runs/reset_neighbour.rst).
       The one-flop copies also fed logic in the same cycle from an
       asynchronous fall, the hazard of review finding S3.
   * - ``tl1_bank``
     - Each pair of a data macro and its check macro is clocked through a
       clock gate (``tl1_icg``) whose enable is the pair's chip enable, so
       the pair sees a clock edge only in a cycle that reads or writes it.
       The macros keep their chip enable, and see the same enabled edges as
       before.
     - The counted power (section Counted power): the macros' Liberty power
       is charged on every clock edge whatever the enable, 63.1 mW of a
       slice's 134.4 mW, while the workload enables them in under 6% of
       cycles. The slice's and the top's static drop missed their shares
       (runs/signoff_s6.rst), and the top's drop is set by the partitions'
       current.

The slices' ``lane_valid`` outputs are read by nothing at the top, because the
crossbar ORs lanes that a slice drives to zero when it did not serve them, and
the response register takes its lanes under the sequencer's
``commit_lane_en``. Their mutants (lane valid stuck at 1) survive at the slice
for that reason. We keep the port in this revision. The interface has no
counter or status bit for a lane that a slice served against the sequencer's
lane mask (IRQ_STATUS bit 4 is reserved for the second-fault change), so a
check at the top would need a new register. Removing the port would change the
slice's pins and the top's floorplan and rebuild every level, which is the
larger change. The port goes at the next change that reopens the slice's pins.

Late changes designed in
------------------------

Two changes may come after netlist freeze, each as an ECO script on the routed
database. Each may add or move at most 1% of a partition's instances (about 680
in a slice, 250 in the sequencer and 300 in the top at the planned counts), is
proved equivalent to the changed RTL and is signed off again. Outlines,
top-level pins, SRAM placement and the clock tree stay fixed. Partitions may
gain a few ports. New flops join existing clock leaves and scan chains by
script.

ECO 1 narrows the fill-race rule from any fill to the hit's set to a fill that
replaces the hit's own way. The slice already keeps the fill's way and each
hit's way in registers beside the race compare. The change adds a 3-bit compare
on each port. The tag strip keeps room for 10% more cells.

ECO 2 returns a quad that faults again on its replay with its lanes' error bits
set, and sets a sticky, maskable interrupt bit. The bits it needs are reserved
now.

.. list-table:: Reserved bits
   :header-rows: 1

   * - Place
     - Bits
     - Use
   * - Retry-queue word
     - 42
     - replayed after a fault (ECO 2)
   * - Retry-queue word
     - 45:43
     - spare
   * - IRQ_STATUS, IRQ_MASK
     - 4
     - second fault (ECO 2)
   * - Response register
     - error bits, one per lane
     - ECO 2 ORs in an override from a new sequencer output
   * - Check word
     - 20:19
     - always zero

No input is built for the response override now, because synthesis would sweep
away a tied-low input. The ECO adds the OR gates and the sequencer's port.


Verification
------------

The specification and a reference model come before the RTL. The results of
the runs below are in the testbench's README and in runs/.

Reference model
~~~~~~~~~~~~~~~

The reference model in model/ is written from the Glasgow-TL1 interface. From
the accepted quads, the fill port's beats and the register accesses, it
predicts each response's data and error bits, the counters, IRQ_STATUS and
``irq``. The testbench's scoreboard checks against the same rules.

Model checking
~~~~~~~~~~~~~~

The retry queue, miss blocking, fill release, fill race and shadow re-check are
model-checked in Murphi before the sequencer's RTL, at the smallest size at
which requests collide (one set, two ways and three lines). We keep two models:

* A message model of the sequencer, the slices and the fill unit, in which a
  message that a state does not expect is an error.
* A pipeline model, cycle by cycle, with the primary and shadow tags, the
  four-cycle shadow delay, the pass records and the retry queue, and only the
  stalls and bypasses that the Glasgow-TL1 microarchitecture states.

Both check ownership (no line in two ways, no fill of a line already present),
data (a lane returns the filled word), order (responses in acceptance order)
and deadlock (each quad is answered). ``make model`` runs them outside CI. A
model that runs past five minutes is cut down, and this section then says what
it leaves out. Each counterexample becomes a check of the testbench's
counterexamples run, and a one-line break of the sequencer that the check
catches is kept in tests/cases/. The models' findings, and the choices their
writer had to make, are in the record Replay and ordering models.

Testbench
~~~~~~~~~

The self-checking testbench drives the top's ports only, and its scoreboard is
written from the Glasgow-TL1 interface by someone other than the RTL's author.
It has at most twelve runs, under 40 s together, each with a watchdog and
ending in ``BENCH PASS``. The same testbench tests the partitions where they
stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - workload
     - Sustained conflict-free hits, with three- and four-line quads inserted.
       Prints the throughput and latency figures and gives the activity for
       power.
   * - random
     - Random quads over few lines, so that lanes, lines and banks collide,
       with random fill delays and error responses.
   * - ecc
     - A flip of each of the 277 stored bits on clean and poisoned words, and
       double flips in each code.
   * - recheck
     - Tag upsets in either copy of a resident line, multiple hits, and two
       faults in one pass in two slices. The data are right after the refills
       and the watchdog stays quiet.
   * - race
     - Shadow writes at offsets 0 to 4 of a hit's window, same way and other
       way, and a replay that overlaps a younger quad's miss.
   * - livelock
     - Three- and four-line quads in one set.
   * - counterexamples
     - The models' counterexamples, each from an empty cache, with their fill
       order, counters and answer order.
   * - registers
     - The register map, byte strobes, injections on both ``reg_clk`` phases
       and back to back, counters and sticky bits against the scoreboard.
   * - resets
     - Each reset alone, both together, at the minimum length, in mid-traffic,
       in each cycle of a transfer on each port and between the clocks, from a
       random start, and an access in the first cycle after each reset ends.
   * - reset_transfer
     - Each reset asserted in each cycle of a register transfer. Transfers
       survive ``rst_n``, and a counter clear or an injection cut by
       ``reg_rst_n`` takes effect whole or not at all.

The testbench is also built at the two other WAYS settings (make with WAYS set
to 2 or 4), where the livelock and random runs are repeated.

Gate level and scan
~~~~~~~~~~~~~~~~~~~

Sign-off repeats the testbench runs on the synthesized and the final netlist
from random start states. A short four-state simulation checks that no control
output is unknown after reset. A scan simulation shifts a pattern through every
chain of the stitched netlist.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check runs from the first landing whose testbench passes, and
its coverage check from RTL freeze. A surviving mutant is answered with a
better test.

Equivalence
~~~~~~~~~~~

CI proves the last netlist of its flow equal to the RTL with the equivalence
checker, and sign-off compares the final netlist with the synthesized one and
with the RTL. Each ECO is proved equal to its changed RTL.

Project checks
~~~~~~~~~~~~~~

Short scripts of the project cover what sign-off does not measure: the scan
simulation, the four-state simulation, flat timing across the hierarchy
(including the ``clk`` to ``reg_clk`` skew), the SLVT share, and the placed
design against the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers). Each is seen to fail once
on a bad input before it is trusted.

Three more checks hold rules of the logic that the testbench cannot show.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it shows
     - Bad input
   * - ``make reset-fanout``
     - On each level's synthesized netlist, no flop but a retiming stage takes
       a reset synchroniser's output (at a partition, its ``rst_n`` input) as
       data. Frozen top: 246 such flops. After the S3 change: none at any
       level.
     - tests/cases/reset_fanout, a flop behind an AND gate
   * - ``make pass-last-equiv``
     - The request register's last-pass flag (``tl1_pass_last``, from the
       registered lane matches) equals the pass split's own for every address
       and pending mask. A formal proof, not bounded.
     - tests/cases/pass_last_no_clash.patch
   * - ``make queue-full``
     - The retry queue's full flag stays low. A bounded proof on the
       sequencer with the request register in front of it, free request
       ports, a hit or a miss for every lookup and free faults, races and
       fill completions, 44 cycles from reset. It is not an unbounded
       proof.
     - tests/cases/seq_queue_full_at_four.patch, full at four entries

A proof that ends undecided or in an error fails its target, and each bad input
must end in a failed proof, not an error.

The queue-full bound holds for this reason. New quads take entries only while
issue runs, and issue stops on every miss, fault and race. A replay reissues
every queued entry before issue runs again, and its first pass is judged at
its re-check six cycles after it issues. So each stop can add at most about six
entries, and once six or more are queued the replay alone outlasts the
re-check. A stream of hits commits each quad seven cycles after its first
issue, which keeps about eight entries live. The proof checks these steps
for the first 44 cycles, which covers every way to fill the queue without one
commit. Longer runs are covered by this argument, not by a proof.
