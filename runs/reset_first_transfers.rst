First transfers after a reset
=============================

The specification's release table said that a transfer can complete at edge
n+4 after ``rst_n`` rises, and its table of a reset of one domain alone said
that ``reg_rst_n`` leaves the quad port unaffected. The RTL does neither, and
the bench did not state what it does. Its near-edge ``rst_n`` cases took any
first quad from n+4 to n+11, and its ``reg_rst_n`` cases did not look at the
quad port at all.

Cause
-----

After ``rst_n`` the request port's gating opens at n+3, but ``req_ready``
also needs the sequencer's ``issue_stop`` low. That flop is 1 in reset and
loads its first computed value at n+4, so ``req_ready`` rises one cycle later
than the gating and the first quad is taken at n+5. The RTL is right and the
table was wrong. The logic behind the port acts from n+4, so the port opens
one edge later than it has to, which is allowed.

The request port's take enable in ``tl1_reset`` is built from both domains'
retimed resets, as the change for review finding S3 built every port's take
enable. It includes ``req_reg_stage``, a ``reg_clk`` copy of the register
domain's last retiming stage. The port's gating already included the register
domain's reset before that change, to keep new quads out while the registers
that report their errors are reset. ``req_ready`` therefore falls with
``reg_rst_n`` and rises only with that copy, at ``clk`` edge m+6, where m is
the first ``reg_clk`` edge after the pin rises. The first quad is taken at
m+7. The sequencer is not reset by ``reg_rst_n``, so nothing else waits. At
m+7 the register domain's retimed reset has been high since m+6, and no
``reg_clk`` flop is clocked in between. The register file's ``clk``-side
one-shot detectors, which wait for a ``clk`` flop of that reset, still hold
off at m+7 and act from m+8. A quad taken at m+7 reaches the register file
only through the events of its lookup, several cycles later, so no
requirement is broken.

Fix
---

The RTL is unchanged. The specification's release table now counts both pins
in ``clk`` edges and gives the first quad and register transfer with the
reason for each. Its table of one reset alone gives ``req_ready`` low until
m+6 under ``reg_rst_n``, and it says that a register response that is
already valid stays valid through ``rst_n`` alone, as the interface said. The
interface, section Resets, gives the edges of the first transfers.

The resets run checks them exactly. After a drain it offers a quad and an ID
read through each reset alone, rising before a ``clk`` edge with and without
a ``reg_clk`` edge, and through both with ``rst_n`` released from four cycles
before to four after ``reg_rst_n`` on both ``reg_clk`` phases. The quad is
offered in the cycle in which the first pin falls, so the request register
loads it at the next edge and must drop it, which no run had shown before.
The near-edge ``rst_n`` cases require n+5, and the near-edge ``reg_rst_n``
cases require the register port at m+8 and no quad before m+7.

.. list-table:: First transfers after a reset (edges in ``clk`` edges)
   :header-rows: 1

   * - Transfer
     - Documents before
     - RTL, resets run at 8, 4 and 2 ways (commit 4d5ab26)
     - Bench check before
     - Bench check after
   * - Quad after ``rst_n``
     - n+4
     - n+5
     - n+4 to n+11
     - exactly n+5
   * - Quad after ``reg_rst_n``
     - port unaffected
     - m+7
     - none
     - exactly m+7 on an idle cache, no earlier in traffic
   * - Register transfer after ``rst_n``
     - after the ``clk`` domain
     - m+6
     - none
     - exactly m+6
   * - Register transfer after ``reg_rst_n``
     - ``reg_clk`` edge m+4, which is m+8
     - m+8
     - no earlier than m+8
     - exactly m+8
   * - Both resets
     - none
     - the later edge
     - none
     - exactly the later edge, 18 cases

The resets run prints, at every size (``make bench``, ``make bench WAYS=4``
and ``make bench WAYS=2`` on commit 4d5ab26)::

    tl1_tb: first quad after rst_n taken at edge n+5
    tl1_tb: first read after reg_rst_n taken at edge m+8
    tl1_tb: first transfers after both, rst_n released 4 cycles after reg_rst_n: quad 2 and read 2 cycles past reg_rst_n's own edges
    tl1_tb: first transfers after reg_rst_n alone: quad at edge m+7, read at edge m+8
    tl1_tb: first transfers after rst_n alone: quad at edge n+5, read at edge m+6

All twelve runs pass at 8, 4 and 2 ways in the simulator. Sign-off's
design, bench and mutant checks pass at the top on commit 4d5ab26
(``signoff run signoff/tl1_top.toml --only design,bench,mutants``, the
twelve runs in 11.0 s of simulation). The top's mutant 105, which keeps the
request register from dropping a quad, was a survivor and is now caught by
the resets run, so the control mutants caught rose from 18 to 19 of 20
(the same check on commit 4aaf217, before the quad was offered as a pin
falls). All mutants stay at 28 of 30.

The first version of the offer (commit 594e7b3) drove ``req_valid`` from the reset task as
well as from the request step, and in sign-off's build the request step's
assignment won, so the first quad after ``rst_n`` was never offered (quad
taken at clk edge -1, expected 19208). The pin now falls a cycle later when
a test asks for the offer, and only the request step drives the quad.

Tightening the near-edge register check first failed at 4 and 2 ways (port
ready at m+14 to m+20, counted in ``clk`` edges). The bench had started to
watch the port only once the register traffic's last access had ended, and
that access can wait through the reset and end after it. The port is now
watched from the pin's rise.

Seen to fail
------------

Each bad case below was run as the resets run alone at 8 ways, on a copy
patched as the testbench's README shows. The no-drop case also fails in
sign-off's build, first on a fill of line 0000080c5d that no outstanding lane
names.

.. list-table::
   :header-rows: 1

   * - Case in tests/cases
     - First failure
   * - ``first_quad_expected_at_n4.patch``, bench expects n+4
     - first transfers after rst_n: quad taken at clk edge 18007, expected
       18006
   * - ``first_quad_expected_at_m8.patch``, bench expects m+8
     - first transfers after reg_rst_n: quad taken at clk edge 18241,
       expected 18242
   * - ``req_take_without_reg_stage.patch``, RTL without ``req_reg_stage``
     - reg_rst_n falling 35 ps before a clk edge: quad taken at edge m+6,
       before m+7
   * - ``req_reg_no_drop.patch``, request register that never drops
     - fill of line 000008045d that no outstanding lane names, then first
       transfers after reg_rst_n: quad taken at clk edge 18254, expected
       18241

Not checked
-----------

These are RTL simulations, in which a pin that falls just before an edge
acts like one that falls earlier, so the synchronisers' own timing is not
shown. The netlist runs of sign-off (gatesim) were not repeated for this
change. The integration notes, section Resets, still give edge n+4 for the
first transfer, and the design review table, row S3, still says that no
bench run shows the dropping step. Both should follow this record.
