Late-change scripts on the routed base
======================================

Both late changes are scripts on the base's routed databases of the layout
of commit ``7140284``. Each adds its gates beside the registers they join,
legalizes only the new cells (every other cell is locked), routes the touched
nets, extracts and times the result. New flops take the clock leaf, scan
enable and chain place of a register beside them. The RTL of each revision is
the frozen tree with the patches in eco/, built by ``make eco-tree``.

ECO 1 on the slice
------------------

The way compare (three XOR gates and a NOR3 or OR3 per port) first went in as
an AND in front of each race flop. That put it at the end of the shadow
re-check's fault path, which already had no slack::

   21.7  850.6 ^ remap9312/Y (AND2x4_ASAP7_75t_SL)
   21.3  871.9 ^ eco1_race_and_1/Y (AND2x2_ASAP7_75t_L)
        -23.3   slack (VIOLATED)

The script now joins the compare at the least critical input of the gate
that drives each race flop. Port 1's flop is driven by an AND2, which takes
the equality on its slacker input. Port 0's is driven by an AOI21, whose OR
input (B) takes the difference. The function is the same, and the fault path
is untouched.

ECO 2 on the sequencer
----------------------

The first version kept the second fault's invalidation and its count in
CNT_FAULT. That needs the fault split inside logic that synthesis merged, so
the RTL was changed to take the second fault out of the slices' fault inputs
(the interface's section Tag re-check states the result). The script gates
the eight ``sl_rc_fault`` inputs and adds the flag, the four override flops
and their pins beside ``commit_lane_en``. The gates first sat behind the
input buffers and cost the fault path 52 ps, into the queue's read address
(-34.1 ps). They now take the port directly in SLVT, and the buffers drive
only the second-fault logic. Dropping the mask of the pass's slices from the
second fault (a slice faults only on the pass's own lookups) took the change
from 52 to 40 cells.

ECO 2 at the top
----------------

The script (flow/eco/eco2_top.tcl) adds 41 cells and four flops. The top's
base is read from its DEF with the revisions' abstracts, because the
database holds the sequencer's old abstract. Detailed routing did not
finish in either try. The first held on the single run net that spanned the
four lanes of the response register. With a local copy of the run signal for
each lane, it held for four minutes on ``eco2_commit_lane_err_3`` with two of
its three parts joined, and the run was stopped. The top has no routed ECO
database, no equivalence result and no sign-off figure.

Results
-------

Slack is from the script's own extraction, in ps, slow corner for setup and
fast for hold. "Touched" is the worst path through the changed nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Cells moved
     - Router violations
     - Touched setup, before / after
     - WNS, base route / ECO
     - Hold, base route / ECO
     - Equivalence with the revision's RTL
   * - tl1_slice (eco1)
     - 10 of 133,293 instances
     - 0
     - 0
     - -2.1 / -2.5
     - -29.3 / -29.5
     - 4.2 / 4.2
     - equivalent
   * - tl1_seq (eco2)
     - 40 of 7,399 instances
     - 0
     - 0
     - +18.2 / +10.6
     - +0.6 / +0.5
     - 6.0 / 6.0
     - equivalent
   * - tl1_top (eco2)
     - 41 (placed, not routed)
     - 0
     - not finished
     - -
     - -
     - -
     - not run

The scripts are those of commit ``ca75a93`` (``make eco1-slice`` and ``make
eco2-seq``), and equivalence is ``make eco-equiv-final-slice`` and ``make
eco-equiv-final-seq``. The synthesized sequencer of eco2 is also proved equal
to its RTL (``make eco-equiv-seq REV=eco2``). Sign-off's slack check on the
sequencer's ECO database (``signoff run signoff/tl1_seq_eco2.toml --only
slack``) passed with setup +10.4 ps and hold +5.5 ps, against +9.6 and +5.5 on
the base. On the slice (``signoff run signoff/tl1_slice_eco1.toml --only
slack``) it fails as the base does, on the same paths::

   fail setup/func/SS: -0.020577 ns (at least 0), lk_tag[36] to look_tag[36]$_DFF_P_/D; 73 of 27996 endpoints miss, by 0.2014 ns in all
   fail output_setup/func/SS: -0.009428 ns (at least 0), rc_fault[1]$_DFF_P_/QN to rc_fault[1]; 4 of 1064 endpoints miss, by 0.03554 ns in all

The base's run gave -20.5 ps on 71 endpoints (194.6 ps in all) and -9.4 ps
on the same four outputs. The race flops that the change feeds meet setup by
+6.0 ps (port 1) and +33.7 ps (port 0) and hold by over 100 ps. Both
configurations were taken from the sign-off branch for these runs. No whole
sign-off run was made of either revision. The shift mode
was not timed by the scripts, so the hold of the new chain links rests on
sign-off.
