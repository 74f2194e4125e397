Glasgow-TL1 interface
=====================

Glasgow-TL1 is a read-only texture L1 cache. The texture address unit sends it
one quad of four word requests per cycle, and the cache returns the four 256-bit
texel words to the texture filter in the order in which the quads were
accepted. Misses are filled from the L2 fabric over an AXI4 read port, and an
AXI4-Lite port gives software its counters, error injection and interrupt.
This document gives everything that can be seen at the ports. It is written so
that a testbench can be built from it alone.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every input and
output except ``rst_n``, ``reg_rst_n`` and the scan ports is timed to ``clk``,
or to ``reg_clk`` where the table says so.

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock, 1.41 GHz (709 ps).
   * - ``reg_clk_en``
     - in
     - 1
     - Phase of the 705 MHz register clock, from the GPU's clock controller.
       It is sampled on ``clk`` and alternates 1, 0. ``reg_clk`` rises on the
       ``clk`` edge that ends a cycle in which ``reg_clk_en`` is 1.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset of the ``clk`` domain, active low. It is also ARESETn
       of the AXI4 fill port.
   * - ``reg_rst_n``
     - in
     - 1
     - Asynchronous reset of the ``reg_clk`` domain, active low. It is also
       ARESETn of the AXI4-Lite port.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 28
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 28
     - Scan chain outputs.

.. list-table:: Quad request (north edge, ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - A quad is offered.
   * - ``req_ready``
     - out
     - 1
     - The cache takes the quad in this cycle if ``req_valid`` is high.
   * - ``req_lane_valid``
     - in
     - 4
     - Bit i is high when lane i carries a request.
   * - ``req_addr``
     - in
     - 160
     - Lane i is bits [40i+39:40i], the word address of a 32-byte texel word.

.. list-table:: Quad response (south edge, ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - The response of the oldest outstanding quad is on the other outputs.
       There is no ready, so the filter takes it in this cycle.
   * - ``rsp_lane_valid``
     - out
     - 4
     - Equal to the ``req_lane_valid`` of the quad.
   * - ``rsp_data``
     - out
     - 1024
     - Lane i is bits [256i+255:256i]. A lane whose ``rsp_lane_valid`` bit is
       low carries no defined value.
   * - ``rsp_err``
     - out
     - 4
     - Bit i is high when lane i's word had an uncorrectable error or was
       filled from a beat with an AXI error response. The data are then not to
       be trusted. It is low for lanes that are not valid.

.. list-table:: Fill port, AXI4 read master (east edge, ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - Read address valid.
   * - ``m_axi_arready``
     - in
     - 1
     - Read address ready.
   * - ``m_axi_araddr``
     - out
     - 45
     - Byte address of a 128-byte line, bits [6:0] always zero.
   * - ``m_axi_arlen``
     - out
     - 8
     - Always 3 (four beats).
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 5 (32 bytes a beat).
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``m_axi_arcache``
     - out
     - 4
     - Always 4'b0011 (normal, non-cacheable, bufferable, as the fabric expects of an L1 fill).
   * - ``m_axi_arprot``
     - out
     - 3
     - Always 3'b000 (data, secure, unprivileged).
   * - ``m_axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - 1
     - Read data ready.
   * - ``m_axi_rdata``
     - in
     - 256
     - One 32-byte word of the line. Beat k carries word k of the line.
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) mark a good beat. SLVERR (2) and DECERR (3) mark the
       word as poisoned.
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat. The cache counts beats itself and ignores this input.

.. list-table:: Register port, AXI4-Lite slave (east edge, ``reg_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - Write address channel.
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data channel.
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - Write response channel. ``s_axil_bresp`` is always OKAY.
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - Read address channel.
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data channel. ``s_axil_rresp`` is always OKAY.
   * - ``irq``
     - out
     - 1
     - Level interrupt: high while any bit of IRQ_STATUS is set and enabled in
       IRQ_MASK.

The AXI4-Lite port has no AxPROT inputs, because the block gives every
initiator the same access.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Word-address bits
     - Use
   * - A[1:0]
     - Word in the line, which is also the data bank
   * - A[3:2]
     - Slice
   * - A[7:4]
     - Set within the slice (16 sets)
   * - A[39:8]
     - Tag (32 bits)

The line address is A[39:2]. The byte address of a line on the fill port is
the line address times 128, so ``m_axi_araddr`` = {A[39:2], 7'b0}.
The cache has 64 sets of WAYS ways (WAYS is 8 in this implementation) of 128-byte
lines, 64 KB in all.

Requests and responses
----------------------

The cache accepts a quad in every cycle in which ``req_valid`` and ``req_ready``
are both high. Every accepted quad gets exactly one response, and responses
come in the order in which quads were accepted. A lane's data are the 32 bytes
that the L2 fabric returned for that word address when the line was filled.
The cache is read-only: it has no coherence with writes elsewhere, and a line
stays until it is replaced or invalidated after a fault.

A quad with no valid lane is accepted like any other, takes one pass and is
answered in order with ``rsp_lane_valid`` equal to 0.

Lanes can name any addresses. Lanes that name the same word are served by one
read and return the same data. Lanes that name the same line are looked up
once.

Passes
~~~~~~

The cache looks up at most two lines per cycle. The lanes of a quad are
therefore served in one or more passes, built as follows from the valid lanes
that are still to be served:

1. The first line of the pass is the line of the lowest such lane.
2. The second line is the line of the lowest remaining lane whose line is not
   the first line and has no bank conflict with it, which means that no
   remaining lane of the one line is in bank conflict with a remaining lane of
   the other. If there is none, the pass has one line.
3. The pass serves every remaining lane that lies in one of its lines.

Two lanes are in bank conflict when their words lie in the same slice and the
same bank (A[3:0] equal) and, at 8 ways, the same data macro (A[4] equal), but
in different lines. At 2 and 4 ways every bank has one macro, so A[4] does not
enter the rule.

A quad therefore takes one pass when it names at most two lines without a bank
conflict, and up to four passes otherwise.

``req_ready`` is low in a cycle in which any of these holds:

* the request register holds a quad that still needs a pass after the one
  issued in this cycle,
* issue is stopped (a miss is being filled, a replay is running, or a fault is
  being handled),
* the retry queue has no free entry,
* either domain is in reset, or has not yet finished leaving it.

So a quad waits outside the block, and a quad that has entered the request
register is never held there for longer than its own passes need, except
while issue is stopped.

Latency
~~~~~~~

A quad that hits in every lane is answered 9 cycles after it was captured in
the request register if it takes one pass, and 8 + n cycles after if it takes
n passes.
Captured here means the ``clk`` edge at which ``req_valid`` and ``req_ready``
were both high; answered means the edge after which ``rsp_valid`` is high. A
quad captured at edge 0 that takes one pass therefore has ``rsp_valid`` high in
the cycle that starts at edge 9. A stream of such quads is answered at one quad
per cycle, which is 1,024 bits per cycle.

Misses and fills
~~~~~~~~~~~~~~~~

When a lookup misses, the cache stops issue, waits until the missing lookup and
every older lookup have passed their re-check, and then requests the line on
the fill port. It has at most one fill outstanding. The line is placed in the
lowest-numbered invalid way of its set if there is one, and otherwise in the way named by the
set's round-robin pointer. The pointer advances by one on every fill of its
set, whichever way the fill took, and is zero after reset. After the fill the cache
replays, in order, the lanes not yet served of the quad that missed and then
all younger quads that had been issued. The response register keeps the lanes
of the oldest quad that were already served, so each fill brings that quad at
least one line nearer to completion.

A fill beat is accepted in every cycle (``m_axi_rready`` is high while a fill
is outstanding and the domain is out of reset). ``m_axi_rready`` also stays
high in the cycle after the last beat, when the port has no beat to give. ``m_axi_arvalid`` stays high
until ``m_axi_arready`` is seen, as AXI requires.

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes of one quad on one word
     - One read. Both lanes return the same data and error bit.
   * - Two lanes of one quad in one line
     - One lookup, one pass.
   * - Lanes of two quads in one missing line
     - One fill. The younger quad is replayed after it and hits.
   * - Two missing lines in one pass
     - The line of the lower lane is filled first. The other is filled when
       its replay misses again.
   * - A fill to the set of a hit between the hit's lookup and its re-check
     - The hit is replayed (fill race). It is not a fault.
   * - A re-check fault and an older miss
     - The older event is handled first. The miss's fill is requested only
       if the missing lookup and every older lookup passed their re-check.
   * - A fill race and a fault in one pass
     - The fault's set is invalidated and the raced lanes are replayed with
       it. CNT_RACE does not count that race.
   * - A race on port 0 and a miss on port 1
     - The pass is replayed, and the line is filled when it misses again.
   * - A register write and traffic
     - Independent. A control written on the register port takes effect on the
       ``clk`` side within four ``clk`` cycles after ``s_axil_bvalid`` rises.
   * - An error injection armed while a fill is in flight
     - Applied to the next fill that writes its first beat after the arming
       is seen on the ``clk`` side. Which fill that is between two that
       overlap the write is free.

Safety mechanisms
-----------------

Error correction
~~~~~~~~~~~~~~~~

Every stored word carries two SEC-DED codes: a (137,128) Hsiao code over data
bits 127:0, and a (138,129) Hsiao code over data bits 255:128 and the poison
bit. The poison bit is set when the fill beat had SLVERR or DECERR. A read
corrects one bit in each code. ``rsp_err`` of a lane is set when either code
sees a double error, or when the corrected poison bit is 1.

The 21-bit check word holds the nine check bits of the lower code in bits 8:0,
the nine check bits of the upper code in bits 17:9, the poison bit in bit 18,
and zeros in bits 20:19. An upset of the poison bit is corrected like an upset
of any data bit. An upset of bit 19 or 20 has no effect.

The check bits are those of the Hsiao matrix in the specification's section on
the ECC. A testbench checks behaviour, not the matrix: for every single-bit
upset of a stored word, the lane returns the filled data with ``rsp_err`` equal
to the poison bit, and for every upset of two bits inside one code it returns
``rsp_err`` high.

Tag re-check
~~~~~~~~~~~~

Each slice keeps a shadow copy of its tags that is written four cycles after
the primary copy. Every lookup is repeated on the shadow four cycles after the
primary lookup, and the two results (hit and way) must agree. A lookup that
matches more than one way in either copy fails the re-check too.

A failed re-check is a fault. The cache stops issue, invalidates the set of
the failing lookup in both copies, and replays the quad's unserved lanes and
all younger quads. The lanes then miss and are filled again, which rewrites
both copies.

When both lookups of one pass fail, the set of port 0's lookup is
invalidated, and port 1's slice joins in only when the two lookups have the
same set number. Otherwise port 1's line is left as it was. It fails its
re-check again on the replay, once port 0's line has been filled again, and
is invalidated then. CNT_FAULT counts each pass that fails once, so such a
quad adds 2 to it with different set numbers and 1 with equal ones. The data
of every lane are correct in both cases.

Fill race
~~~~~~~~~

Let a hit's lookup read the primary tags in cycle t, so that its re-check
reads the shadow tags in cycle t+4. A fill whose shadow write takes effect in
cycle t+1, t+2 or t+3 (offsets 1, 2 and 3 of the window) and writes the set of
the hit races the hit, and the hit is replayed. A write that takes effect in
cycle t or t+4 does not race it. The shadow write of a fill takes effect four
cycles after its primary write, and the first replayed lookup after a fill
reads the primary tags in the same cycle as the primary write takes effect.
That lookup, which is the oldest undone line of the quad that missed, is at
offset 4 and is not raced. The second, third and fourth replayed lookups fall
at offsets 3, 2 and 1 of the fill's window, and each of them that hits the
filled set is raced. So a hit on another way of the filled set, behind the
missed quad in the replay, is raced under this rule and would not be under
the late change, and the difference shows in CNT_RACE and in the order of
fills and responses.

The late change to this rule (a race only when the fill replaces the hit's own
way) is not part of this revision.

A raced hit that also fails its re-check is a fault, not a race.
Invalidations are not fills and race nothing.

Registers
---------

The registers are 32 bits wide at word addresses of the AXI4-Lite port.
Address bits 1:0 are ignored. Unlisted addresses read as zero and ignore writes. Reserved bits read as zero.
Writes honour ``s_axil_wstrb`` byte by byte. Every access is answered with
OKAY. The port takes one write (address and data, in either order or together)
and one read at a time, and answers a read in the second ``reg_clk`` cycle
after its address is taken at the earliest.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x544C_0008: bits 31:16 are 0x544C, bits 7:0 are WAYS.
   * - 0x004
     - CTRL
     - WO
     - Bit 0 CNT_CLEAR: writing 1 clears every counter. Reads as zero.
   * - 0x008
     - STATUS
     - RO
     - Bit 0 FILL_BUSY: a fill is outstanding, from ``m_axi_arvalid`` rising
       until the fill's last word is written. Bit 1 STOPPED: issue is stopped.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - Sticky event bits, each cleared by writing 1. Bit 0 UNCORRECTABLE: a
       lane was returned with a double error. Bit 1 POISON: a lane was returned
       poisoned without a double error. Bit 2 FAULT: a re-check failed. Bit 3 FILL_ERROR: a fill beat
       had SLVERR or DECERR. Bit 4 is reserved for the second-fault change.
   * - 0x014
     - IRQ_MASK
     - RW
     - Bit i enables bit i of IRQ_STATUS onto ``irq``. Bits 3:0 are
       implemented, reset 0. Bit 4 is reserved.
   * - 0x020
     - CNT_CORRECTED
     - RO
     - Corrected single errors, one for each code half of each returned lane.
   * - 0x024
     - CNT_UNCORRECTABLE
     - RO
     - Returned lanes with a double error.
   * - 0x028
     - CNT_POISON
     - RO
     - Returned lanes that were poisoned and had no double error.
   * - 0x02C
     - CNT_FAULT
     - RO
     - Failed re-checks that caused a replay.
   * - 0x030
     - CNT_RACE
     - RO
     - Fill races that caused a replay.
   * - 0x034
     - CNT_REPLAY
     - RO
     - Replays started (after fills, faults and races).
   * - 0x038
     - CNT_FILL
     - RO
     - Fills requested on the fill port.
   * - 0x040
     - INJ_DATA
     - RW
     - Data error injection. Bits 8:0 BIT_A and bits 17:9 BIT_B select bits of
       the stored 277-bit word: 0 to 255 are data bits, 256 to 276 are bits 0
       to 20 of the check word. Bit 18 DOUBLE also flips BIT_B. Bits 20:19 BANK
       select the beat (word of the line). Bit 31 ARM: writing 1 arms one
       injection, which flips the selected bits of that word of the next fill
       as it is stored. Reads return the fields and, in bit 31, whether an
       injection is still armed.
   * - 0x044
     - INJ_TAG
     - RW
     - Tag error injection. Bits 5:0 BIT select bit 0 to 31 of the tag or, at
       32, the valid bit. Bit 8 COPY selects the primary (0) or shadow (1)
       copy. Bit 31 ARM: writing 1 arms one injection, which flips the
       selected bit in the selected copy when the next fill writes its tag.
       Reads return the fields and, in bit 31, whether still armed.

Counters are 32 bits, wrap at 2^32 and count in the ``clk`` domain, so no event
is lost whatever the phase of ``reg_clk``. Up to eight corrected halves can be
counted in one cycle. A lane is counted, and sets IRQ_STATUS bits 0 and 1,
when it is written into the response register. For a quad of several passes,
or one that waits for a fill, that is before the quad is answered.

Each armed injection acts exactly once, whichever phase of ``reg_clk`` the
write came in. A fill uses the fields as they stand at its first beat.
Writing 0 to ARM changes nothing, and writing 1 while armed leaves one
injection armed. With DOUBLE and BIT_B equal to BIT_A the bit is flipped once.
A BIT_A or BIT_B above 276, or a BIT above 32, flips nothing, and the
injection is still used up.

Interrupt
~~~~~~~~~

``irq`` = OR over i of (IRQ_STATUS[i] AND IRQ_MASK[i]). It is a ``reg_clk``
output. An event sets its status bit within four ``clk`` cycles, and a write of
1 to a status bit clears it unless the event happens again in the same cycle,
in which case the bit stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Everything on ``clk``: tags (all lines invalid), retry queue, issue,
       fill port, response register, counters and IRQ_STATUS.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (16 ``clk`` cycles)
     - The AXI4-Lite port, IRQ_MASK, INJ_DATA and INJ_TAG, and any armed
       injection.

Both resets are asynchronous and leave reset on clock edges a few cycles after
the pin rises. ``reg_clk_en`` must keep toggling while either pin is low. At
power-up both pins must be low together, so that every valid and ready output
is low from the start.

Each reset is shared with the neighbours of some ports. ``rst_n`` must also
reset the texture address unit, the texture filter and the L2 fabric's port
(it is ARESETn of the fill port), because the quads and fills in flight are
lost. ``reg_rst_n`` is ARESETn of the AXI4-Lite port and resets its master. On
a port whose neighbour shares the reset, the valid and ready outputs go low
within the cycle in which the pin falls, without a clock edge. Under the other
reset the neighbour runs on, so the port closes on a ``reg_clk`` edge instead,
and every transfer that it took up to that edge is completed. That closing
edge is the second ``reg_clk`` edge after the pin falls, or the third when the
pin falls within a setup time of the first.

.. list-table:: Outputs when a reset pin falls
   :header-rows: 1

   * - Outputs
     - ``rst_n`` falls
     - ``reg_rst_n`` falls
   * - ``req_ready``
     - low at once
     - low from the closing edge; every quad taken up to it is answered
   * - ``rsp_valid``, ``m_axi_arvalid``, ``m_axi_rready``
     - low at once
     - unaffected
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - low from the closing edge; every address and data word taken up to it
       is answered
     - low at once
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - unaffected
     - low at once
   * - ``irq``
     - low from the second ``reg_clk`` edge after the closing edge, once
       IRQ_STATUS is cleared
     - low from the ``reg_clk`` edge after the closing edge, when IRQ_MASK
       is cleared

The first transfers after a reset are taken at fixed edges. Edge n is the
first ``clk`` edge after the pin rises, and edge m is the first ``clk`` edge
after it that is also a ``reg_clk`` edge (n or n+1). A transfer is taken at
an edge when its valid and ready are both high in the cycle that the edge
ends. The table holds for a transfer that is already offered when the ready
output rises, on a port that has nothing else to wait for.

.. list-table:: First transfer taken after a reset, in ``clk`` edges
   :header-rows: 1

   * - Reset
     - First quad
     - First AXI4-Lite address or data
   * - ``rst_n`` alone
     - n+5
     - m+6
   * - ``reg_rst_n`` alone
     - m+7
     - m+8
   * - Both
     - the later of the two edges, each counted from its own pin
     - the later of the two edges, each counted from its own pin

So ``req_ready`` is first high in the cycle that starts at edge n+4 after
``rst_n``, or at m+6 after ``reg_rst_n``. The AXI4-Lite ready outputs are
first high in the cycle that starts at m+4 after ``rst_n``, or at m+6 after
``reg_rst_n``. For example, if ``rst_n`` rises between ``clk`` edges 99 and
100, a quad waiting at the port is taken at edge 105. After ``rst_n`` nothing
else can hold ``req_ready`` low, because the cache is empty.
After ``reg_rst_n`` alone, a quad in progress or a fill can hold it low for
longer, as section Passes states.

While ``rst_n`` is low or its domain has not yet left reset, ``req_ready``,
``rsp_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are low, and so are the
AXI4-Lite ready outputs from the closing edge on, because the register file's
event and control logic is on ``clk``. That logic (counters, IRQ_STATUS and
armed injections) is cleared at the ``reg_clk`` edge after the closing edge,
so it is still running when the port takes its last address or data word.
Every transfer that the register port took before ``rst_n`` fell, or up to
the closing edge, is answered. A write taken so gets OKAY and its
``reg_clk`` fields take the written value. What it does to counters,
IRQ_STATUS or an injection is then cleared with them. A read taken up to the closing edge returns the
counters and IRQ_STATUS as they stood before the reset. A write or read
response that the port had already committed to (``s_axil_bvalid`` or
``s_axil_rvalid`` high) stays valid until the master takes it, as AXI
requires of a master that is not itself in reset. Every quad and fill in
flight is lost, with the neighbours that are reset with it.

While ``reg_rst_n`` alone is low, the AXI4-Lite port's valid and ready
outputs are low and the register fields that it clears return to their
reset values. ``req_ready`` is low from the closing edge until edge m+6
after the pin rises, so that no new quad enters while the registers that
report its errors are being reset. Every quad
taken up to the closing edge is answered. Quads already accepted, fills and
responses carry on, counters keep counting and IRQ_STATUS keeps its bits.
``irq`` does not fall with the AXI4-Lite outputs. It falls at the ``reg_clk``
edge after the closing edge, when IRQ_MASK is cleared, and stays low while
IRQ_MASK is zero. An AXI4-Lite transfer in flight is lost with the master.
An address or data word that the master still drove as the
pin fell can be taken in the first two ``reg_clk`` cycles of the reset, and a
write taken so can still be carried out, but it is never answered.
