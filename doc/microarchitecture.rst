Glasgow-TL1 microarchitecture
=============================

This document fixes the partitions, their ports and the cycle-by-cycle
behaviour between them. The external behaviour is in the interface document,
and the sizes, floorplan and clocking are in the specification.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Holds
   * - tl1_slice
     - ``tl1_slice``
     - ``u_slice0`` to ``u_slice3``
     - Tag stores, lookup, re-check, data banks, ECC decode, lane outputs
   * - tl1_seq
     - ``tl1_seq``
     - ``u_seq``
     - Pass split, issue, retry queue, miss, fault and race handling, commit
   * - tl1_top
     - ``tl1_top``
     - top
     - Request register, fill unit, return crossbar, response register,
       register file, clock gate and reset synchronisers

The four slices are one hardened block placed four times. A slice does not
know its own number: the sequencer drives a separate lookup valid to each
slice, and the fill unit a separate write valid.

Package
-------

``rtl/tl1_pkg.sv`` holds the shared constants and types. WAYS is the
``TL1_WAYS`` macro (default 8, allowed 2, 4 and 8), so that the whole design,
hardened blocks included, is built at one size without parameter overrides.

Pipeline
--------

Edges are counted from the clk edge at which the request register takes a
quad. "Cycle n" is the cycle that starts at edge n.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - Request register
     - top, north band
   * - 1
     - Issue register (lookup bus out of the sequencer), retry-queue write
     - seq
   * - 2
     - Lookup register at the slice's inputs
     - slice, north
   * - 3
     - Hit, way, victim and bank addresses (primary lookup made in cycle 2)
     - slice, north
   * - 4
     - Data and check macros take their address
     - slice
   * - 5
     - Lane data selected from the macro outputs
     - slice
   * - 6
     - ECC syndromes, beside the word as read
     - slice
   * - 7
     - Lane output register with the corrected word, and re-check result (shadow lookup made in
       cycle 6)
     - slice, south and north
   * - 8
     - Crossbar stage, and the sequencer's commit (lane enables, valid)
     - top south band, seq
   * - 9
     - Response register
     - top, south band

A pass issued at edge e has its primary lookup in cycle e+1, its hit at edge
e+2, its re-check in cycle e+5 with the result at edge e+6, and its lanes in
the response register at edge e+8.

Top to sequencer: new quads
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rq_valid``
     - 1
     - The request register holds a quad with lanes still to issue (registered).
   * - ``rq_addr``
     - 160
     - The held quad's addresses (registered).
   * - ``rq_lane_valid``
     - 4
     - The held quad's lane valids (registered).
   * - ``rq_pending``
     - 4
     - Lanes of the held quad not yet issued (registered). Equal to
       ``rq_lane_valid`` until the first pass issues.

Both the top and the sequencer compute the next pass from these registers with
the same module, ``tl1_pass_split``. Its outputs are the lanes of the pass,
the two lines' lanes, and ``last`` (no lanes remain after this pass). The top
needs them for ``req_ready``, the sequencer to issue.

A pass issues in every cycle in which ``rq_valid`` is high and ``issue_stop``
is low. At the edge after such a cycle the top clears the issued lanes from
``rq_pending``, and on the last pass it frees the request register or loads
the next quad. When ``issue_flush`` is high and the held quad has already
issued a pass (``rq_pending`` differs from ``rq_lane_valid``), the top drops
it, because its remaining passes will come from the replay.

``req_ready`` = out of reset AND NOT ``issue_stop`` AND (NOT ``rq_valid`` OR
``last``).

Sequencer to top
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``issue_stop``
     - 1
     - No pass from the request register may issue in this cycle (registered).
       High in reset, while stopped for a miss, fault or race, while replaying,
       and when the retry queue has no free entry for a new quad.
   * - ``issue_flush``
     - 1
     - One-cycle pulse with the first cycle of a stop: drop a partly issued
       quad from the request register (registered).
   * - ``commit_lane_en``
     - 4
     - Lanes to write into the response register at the next edge (registered
       at edge 8).
   * - ``commit_valid``
     - 1
     - The quad is complete: ``rsp_valid`` at the next edge (registered at
       edge 8).
   * - ``commit_lane_valid``
     - 4
     - The quad's lane valids, for ``rsp_lane_valid`` (registered at edge 8).
   * - ``fill_req_valid``
     - 1
     - One-cycle pulse: request a fill (registered).
   * - ``fill_req_line``
     - 38
     - Line address A[39:2] of the fill.
   * - ``fill_req_way``
     - 3
     - Way that the fill replaces.
   * - ``event_fault``, ``event_race``, ``event_replay``
     - 1 each
     - One-cycle pulses for the counters and IRQ_STATUS (registered).
   * - ``stopped``
     - 1
     - STATUS.STOPPED (registered).

Top (fill unit) to sequencer
----------------------------

``fill_done`` is a one-cycle pulse, registered in the fill unit and again in
the fill bus stage, in the cycle before the fill bus stage drives the tag
write of a fill onto the tag write bus (cycle X). The tag write is on the bus in cycle X+1, the slice registers it at
edge X+2 and its primary tag flops take it at edge X+3, so the write takes
effect in cycle P = X+3. The sequencer registers ``fill_done`` at edge X+1 and
loads the first replayed pass into its issue register at edge X+2, so that
pass reads the primary tags in cycle P, together with the write and outside
its race window. The next three replayed passes read them in cycles P+1 to
P+3, at offsets 3, 2 and 1 of the window.

Sequencer to slices: lookup bus
-------------------------------

All registered at edge 1 in the sequencer, and registered again at the slice's
inputs at edge 2.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lk_valid``
     - 2
     - Port p of this slice has a lookup. The sequencer has one pair per slice
       (8 bits in all); every other signal is shared by all slices.
   * - ``lk_set``
     - 2 x 4
     - A[7:4] of each port's line.
   * - ``lk_tag``
     - 2 x 32
     - A[39:8] of each port's line.
   * - ``lk_lane_valid``
     - 4
     - Lane i is served by this pass.
   * - ``lk_lane_port``
     - 4
     - The port (line) that lane i belongs to.
   * - ``lk_lane_bank``
     - 4 x 2
     - A[1:0] of lane i.

A slice serves lane i when ``lk_lane_valid[i]`` and
``lk_valid[lk_lane_port[i]]`` are both high.

Sequencer to slices: invalidation
---------------------------------

``inv_valid`` (one per slice) and ``inv_set`` (4 bits, shared), registered in
the sequencer. The slice registers them at its input and clears every way of
the set in the primary copy at the next edge, and in the shadow copy four
edges later. An invalidation is never issued while a fill is outstanding.

Fill unit to slices
-------------------

Data write bus (registered in the fill unit, again in the fill bus stage
halfway along the north band, again at the slice's inputs, then written into
the macros):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``dw_valid``
     - 1
     - Write this slice's bank (one per slice).
   * - ``dw_bank``
     - 2
     - Word of the line.
   * - ``dw_set``
     - 4
     - Set.
   * - ``dw_way``
     - 3
     - Way.
   * - ``dw_data``
     - 256
     - Data, with any injected flips applied.
   * - ``dw_check``
     - 21
     - Check word, with any injected flips applied.

Tag write bus (driven by the fill bus stage's registers in cycle X+1, where X is
the cycle of ``fill_done``; registered again at the slice's inputs at edge
X+2, primary write at edge X+3, shadow write at edge X+7):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tw_valid``
     - 1
     - Write this slice's tags (one per slice).
   * - ``tw_set``, ``tw_way``, ``tw_tag``
     - 4, 3, 32
     - Entry and tag. The entry becomes valid.
   * - ``tw_flip``
     - 1
     - Flip one stored bit of this write (tag injection).
   * - ``tw_flip_copy``
     - 1
     - 0 primary, 1 shadow.
   * - ``tw_flip_bit``
     - 6
     - 0 to 31 tag bits, 32 the valid bit.

A fill writes its four beats on the data bus (one per cycle at most, in beat
order) before its tag write. Fill data writes happen only while issue is
stopped and every live pass has left the macros, so a data write never meets a
read of a live pass. The slice still gives the write priority at the macro
port.

Slice to sequencer
------------------

Per slice, registered in the slice.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Edge
     - Meaning
   * - ``lk_hit``
     - 2
     - 3
     - Port p hit in the primary copy (zero where the port had no lookup).
   * - ``lk_miss``
     - 2
     - 3
     - Port p missed (valid and no hit).
   * - ``lk_victim``
     - 2 x 3
     - 3
     - The way a fill of port p's line would replace.
   * - ``rc_fault``
     - 2
     - 7
     - Port p failed its re-check (hit or way differ between the copies, or a
       multiple hit in either).
   * - ``rc_race``
     - 2
     - 7
     - Port p hit and was raced by a fill (base rule).

Slice to crossbar
-----------------

Registered at edge 7 in the slice, for each lane i:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_valid``
     - 4
     - This slice served lane i in the pass.
   * - ``lane_data``
     - 4 x 256
     - Corrected data.
   * - ``lane_err``
     - 4
     - Double error in either code, or poison.
   * - ``lane_dbl``
     - 4
     - Double error in either code.
   * - ``lane_corr``
     - 4 x 2
     - Corrected single error in the lower (bit 0) and upper (bit 1) code.

A slice drives zeros on every lane that it did not serve, so the crossbar ORs
the four slices' lanes. It ORs slices 0 and 1, and slices 2 and 3, beside
them and then the two halves, so that each bit crosses the middle of the south
band on one wire. The crossbar stage registers the OR at edge 8, and the
response register takes lane i at edge 9 where ``commit_lane_en[i]`` is high.
``rsp_valid``, ``rsp_lane_valid`` and the response's error bits follow from
``commit_valid`` and ``commit_lane_valid`` at the same edge.

The counters of the register file count the lanes written into the response
register, from the status bits that travel with them.

Sequencer operation
-------------------

The retry queue has 32 entries of one quad each, in four ``fakeregfile_32x46``
macros, one per lane: 40 address bits and 6 state bits (lane valid, the
quad's first-pass flag of the lane, and four bits reserved, one of them for
the second-fault change). Done bits (one per lane and entry) and the entry
valid bits are flops. A new quad's entry is written when its first pass
issues.

The sequencer keeps a record of each pass in flight for the seven cycles from
issue to re-check: entry, lanes of each port, port valids, slice of each port,
and a squash bit. Results come back in issue order.

Each cycle, at the hit stage (edge 3 of a pass) and the re-check stage (edge 7),
the sequencer acts on the oldest live pass with an event:

* A miss on a live pass: stop issue (``issue_stop``, ``issue_flush``), squash
  every younger pass in flight, and squash port 1 of the same pass when port 0
  missed. Hold the fill request of the older missing port.
* At the re-check stage of a live pass, for each port: a hit with no fault
  and no race marks its lanes done. A fault or race on any port squashes every
  younger pass, drops a held fill request, stops issue and starts a replay
  from this pass's entry; a fault first invalidates the failing port's set.
* When the pass that holds the fill request passes the re-check stage with no
  fault or race on any port older than or equal to the missing one, the
  sequencer sends ``fill_req_valid`` and waits for ``fill_done``.
* A replay reads entries from the oldest unfinished one to the youngest issued
  one, issues passes over their valid lanes that are not done, and then lets
  issue from the request register resume. Misses, faults and races during a
  replay are handled in the same way.

A quad is complete when all its valid lanes are done. Completion happens in
entry order, and a complete quad's entry is freed at its commit.

Resets
------

Each domain's reset pin goes through a ``tl1_rst_sync`` in the top (two flops
with asynchronous clear, off the scan chains), whose output asserts at once and
releases on a clock edge. The top then retimes the clk reset by two ordinary
flops for its own logic, and passes the synchroniser's output to every
partition, which retimes it by the same two flops. So every clk flop of the
design leaves reset on the same edge. Ports take transfers under
take enables built from the retimed resets, so they rise only once the logic
behind them is out of reset. Under the reset that its neighbour shares, a
port's valid and ready outputs are also gated with the synchroniser's output,
so they fall at once. Under the other reset the port closes on a clock edge
and completes what it took. The AXI4-Lite port waits for both domains.
