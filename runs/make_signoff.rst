make signoff from a clean checkout
==================================

``make -j2 signoff`` builds every level of the base and of both revisions,
runs each through the sign-off command and then runs the project's own
checks of the whole design: the SLVT share and flat timing, judged by
``scripts/flat_gate.py``. This record holds its whole run on commit
11c3043 from a fresh clone and an empty build folder, and the runs on the
previous development machine that set how many runs go side by side.

The run of commit 11c3043
-------------------------

A fresh clone of commit 11c3043, with ``build`` a link to an empty folder
and the locked limits in their place beside the clone, ran ``make -j2
signoff`` on a machine of 15 cores and 47 GiB. It began at 22:47 UTC and
ended at 02:56 with exit status 0, after 4 hours 8 minutes.

make built every level from the committed files: synthesis, then each
level's floorplan, placement, clock tree, routing, views and final stage.
The sequencer's GDS was written 35 seconds in, the slice's 15 minutes in
and the top's 23 minutes in, after both partitions', whose GDS its merge
takes in. Every GDS and final DEF is byte-identical to those of the layouts
of commit 79c3b4e, which runs/top_setup_s10.rst (tops) and
runs/signoff_s9.rst (partitions) ran through sign-off:

.. list-table:: SHA-256 of the final files, first eight digits
   :header-rows: 1

   * - Level
     - ``final.gds``
     - ``final.def``
   * - tl1_slice
     - ``ca2520b4``
     - ``7be252dd``
   * - tl1_seq
     - ``18ce2cb8``
     - ``d0815fcb``
   * - tl1_top
     - ``97f19dd4``
     - ``30bb220b``

It then built the revisions' trees, synthesis, late-change scripts and GDS,
one step after another, and ran the nine sign-off runs, two side by side and
one top's at a time:

.. list-table:: Verdicts (whole runs, 8 cores each; start in UTC)
   :header-rows: 1

   * - Level
     - Verdict
     - Start
     - Minutes
   * - tl1_seq
     - SIGNOFF PASS, 29 passed
     - 22:48
     - 4
   * - tl1_slice
     - SIGNOFF PASS, 29 passed
     - 23:03
     - 25
   * - tl1_top
     - SIGNOFF OPEN, 29 passed, open: drc
     - 00:48
     - 63
   * - tl1_slice_eco1
     - SIGNOFF PASS, 30 passed
     - 23:12
     - 27
   * - tl1_slice_eco2
     - SIGNOFF PASS, 30 passed
     - 23:28
     - 28
   * - tl1_seq_eco1
     - SIGNOFF PASS, 29 passed
     - 23:39
     - 4
   * - tl1_seq_eco2
     - SIGNOFF PASS, 30 passed
     - 23:43
     - 4
   * - tl1_top_eco1
     - SIGNOFF OPEN, 29 passed, open: drc
     - 23:47
     - 60
   * - tl1_top_eco2
     - SIGNOFF OPEN, 30 passed, open: drc
     - 01:50
     - 64

Each top's one open check is DRC, on its 'tool:' row in ``signoff/pending``:
3,007 markers of M4.W.3, on the M4 supply pins of the SRAM macros inside
the partitions, as in runs/top_setup_s10.rst. Every other check of every
run passed, the lock check included. The figures that runs/signoff.csv
holds for the nine levels (160) equal the runs' own, to the CSV's rounding:
these runs repeat the whole runs of the layouts of 79c3b4e.

make then ran the project's own checks of the whole design. The SLVT share
passed at every level (top 6.1%, slice 10.1%, sequencer 12.5%, 9.6% over
all, against 28%). ``make flat-timing`` failed, as it does on any miss, and
``scripts/flat_gate.py`` judged its summary OPEN: 25 passed and 7 failed,
each of the seven a slack or leaf-skew miss that ``signoff/pending`` lists
as flat timing, with the figures of runs/top_setup_s10.rst: setup at SS
-16.1 ps (total -43.1 ps, 7 endpoints), hold at FF -9.8 ps (17 endpoints)
in both modes, and the ``clk`` to ``reg_clk`` leaf skew 49.3 ps at SS and
43.9 ps at FF against 35 ps. So make exited 0 with the design not signed
off: the three tops are SIGNOFF OPEN and flat timing is open.

runs/make_signoff_11c3043.txt holds the verdict lines of this run's
output, the tops' DRC lines, the SLVT share and the flat timing's summary;
its second line gives the command that cut them from the output.

A fresh clone of the same commit ran ``.ci/run`` with an empty HOME beside
the tops' runs (00:18 to 01:10): 43 of 43 steps passed, and its GDS and
final DEF of every level have the hashes above. The machine's memory in use,
sampled every 30 seconds, peaked at 38 GiB, while CI ran beside the base
top's run.

The runs on the previous machine
--------------------------------

On the previous development machine, on the same layouts (built from an
empty folder by ``make -j3 final`` in 22 minutes), fresh clones ran ``make
-j2 signoff``:

.. list-table::
   :header-rows: 1

   * - Commit
     - How it ended
   * - f13471e
     - stopped 12 minutes in, in the revisions' build: make ran the eco1
       slice's script and the eco1 top's GDS merge at once, and the merge
       had no eco1 slice GDS yet. Commit 116e960 runs those steps one after
       another.
   * - 116e960
     - stopped after 2 hours 7 minutes. The base top's run and the eco1
       top's ran side by side, and 14 minutes into the base top's run the
       kernel's OOM killer ended it, when its own process held 16.3 GB and
       the two runs' tools some 21 GB more. The six partition runs gave
       SIGNOFF PASS and tl1_top_eco1 SIGNOFF OPEN on DRC alone. Commit
       11c3043 runs one top's sign-off at a time, under a lock.
   * - 11c3043
     - the six partition runs gave SIGNOFF PASS and tl1_top_eco1 SIGNOFF
       OPEN on DRC alone, with the figures above; the machine was shut down
       during the base top's run.

Not run
-------

No run used ``--release``, and none used ``--record``: runs/signoff.csv
keeps the figures of the whole runs of the layouts of 79c3b4e, which these
runs repeat.
