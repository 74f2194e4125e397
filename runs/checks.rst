Four-state and scan shift checks
================================

Two checks of our own cover what the sign-off does not: a four-state
simulation in which no control output may be unknown after reset, and a scan
shift through every chain of every level. Both ran on the committed RTL of
2026-12-23 (commit 5622575), on the synthesized netlists of that day and on
the layouts that placement had stitched. Each also ran on a bad input and
failed as it should.

Four-state check
----------------

``make xcheck`` runs the testbench in ``scripts/xcheck.sv`` in the simulator,
in four states, with every register and memory starting unknown. Every input
except the clocks, the resets and ``scan_en`` is unknown until the reset pins
rise after 24 clk cycles. From then on the testbench drives known values only:
quads over a small pool of lines (hits, misses, evictions, three- and
four-line quads), a fill port that answers with random gaps and about one
SLVERR beat in sixteen, and random register accesses that arm data and tag
injections, clear counters and set the interrupt mask. At cycle 1500 ``rst_n``
alone is pulled low for 10 cycles, and at cycle 2500 ``reg_rst_n`` alone for
20, both in mid-traffic and close to their minimum lengths. Just before every
clk edge from the first release on, 105 control bits must be known: the
twelve control outputs of the top, and at their ports those of the four
slices (``lk_hit``, ``lk_miss``, ``rc_fault``, ``rc_race``, ``lane_valid``,
``lane_err``) and of the sequencer (``issue_stop``, ``issue_flush``,
``lk_valid``, ``inv_valid``, ``fill_req_valid``, ``commit_valid``,
``commit_lane_en`` and the three event pulses).

Kit cells are simulated from models that Yosys writes from the slow Liberty
files at run time. The clock gate has a statetable there and no model, so it
takes its view from ``tb/macros``, like the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - rtl
     - RTL of every level
     - pass, 4,000 cycles
   * - slice
     - slice netlist (53,284 cells) four times, the rest RTL
     - pass
   * - seq
     - sequencer netlist (3,492 cells), the rest RTL
     - pass
   * - top
     - top netlist (11,142 cells), partitions as RTL
     - pass
   * - netlists
     - all three netlists together
     - pass
   * - bad
     - sequencer netlist with the reset of ``u_control.mode[1]`` removed
     - fails, as it must

Every run gave the same traffic, which also shows that the netlists behave as
the RTL does at the ports that steer it::

    traffic: 497 responses (41 with error lanes), 156 fills, 8 faults, 16 races, 180 replays
    traffic: 309 register writes, 450 register reads

The bad input is made by ``tests/cases/xcheck_no_reset.py``. The reset is
merged into the logic in front of each flop, so the script copies the D cone
of one register (894 gates for the sequencer's mode register) with the reset
net tied inactive and leaves the rest of the netlist alone. The check then
reports::

    bad       XCHECK FAIL: 7933 unknown control bit samples, the first at cycle 5
    bad       unknown: req_ready[0] in 3950 cycles from cycle 8
    bad       unknown: u_seq.issue_stop[0] in 3983 cycles from cycle 5

A first run of the top netlist gave other traffic counts than the RTL. That
netlist was older than a change in the fill unit, and after synthesis had run
again the counts agreed. Five more seeds (2 to 5) passed on the RTL and on all
three netlists.

Scan shift
----------

The flow stitches the chains after the first global placement and writes DEF
only, so ``make scan-shift`` writes each level's newest layout (here
``2_place.def`` at every level) out as Verilog in an OpenROAD session of its
own. ``scripts/scan_shift.py`` then traces each chain from ``scan_in[k]``
through buffers, inverters and the SI to QN path of each scan flop to
``scan_out[k]``, and through the partitions' chains at the top. It fails on a
chain that breaks or forks, a flop that is on no chain or on two, and an SE
pin that does not come from ``scan_en`` through buffers. The lengths and
inversions it finds go to the testbench in ``scripts/scan_shift.sv``, which
holds ``scan_en`` high, the resets off and ``reg_clk_en`` low, clocks at
100 MHz, and shifts five segments as long as the longest chain: zeros, ones,
random bits, 0011 repeated and random bits again. Every bit of the first four
must come back at ``scan_out`` after the chain's length, complemented where
the chain inverts. Each SDFH flop has only QN, so each flop inverts, and every
chain here has an odd count of flops and no inverter between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Result
   * - tl1_slice
     - 6 of 2,135
     - 12,810
     - pass
   * - tl1_seq
     - 2 of 349
     - 698
     - pass
   * - tl1_top, with the partitions' netlists
     - 24 of 2,135, 2 of 349, 2 of 1,633
     - 55,204
     - pass
   * - tl1_seq with one chain cut
     - 1 of 349 left
     - 349
     - fails, as it must

The top's own register-file flops run on ``reg_clk``, so their shift also
shows that the clock gate's test enable passes every pulse. The six reset
synchroniser flops of the top are on no chain, as intended, and are listed as
a note.

The broken chain comes from ``tests/cases/scan_break.py``, which ties the SI
pin of one flop low. Its trace fails, and the shift, run against the chains
of the good netlist, fails too::

    broken error: tl1_seq: chain 0 after flop 139 (_0153_) reaches nothing
    broken error: tl1_seq: 210 scan flops on no chain, such as reset_retime[0]$_DFF_P_, ...
    broken SCAN chain 0 (349 flops): 664 of 1397 bits wrong, the first at shift 349

What is not checked
-------------------

The four-state check reads the synthesized netlists, not the layouts, whose
buffers and scan flops it does not see. It runs one seed by default
(``XCHECK_SEED`` picks another). The scan shift has no delays, so it shows
the stitch and the shift path but not hold on the scan hops, which is left to
the timing of the shift mode. It shifts only and never captures.
