Top DRC with the SRAM macros named by their LEF
===============================================

The top's DRC fails one judged rule, M4.W.3, and every marker lies on an M4
supply pin of an SRAM macro inside a partition (runs/signoff_whole.rst). The
partitions' own runs do not judge those pins. We tried whether naming the
three SRAM macros with their LEF in the top's configuration (``lef`` in each
``[[macro]]`` entry of the memories) makes the top's run treat them as the
partitions' runs do.

Run: ``signoff run signoff/tl1_top.toml --only drc -j 4`` on the layout of
commit 7140284, with the three ``lef`` entries added to the configuration of
commit 40cbb1e (not committed). The run was stopped after 213 of its 485
windows, to free the cores for layout runs. On those 213 windows the marker
count of every rule equalled that of the whole run on the same layout, M4.W.3
included. The deck reads the streamed GDS, in which the macros are the
partitions' black boxes whatever the configuration names, so the LEF does not
reach it.

The 'tool:' row for the top's DRC therefore stays, with this attempt in its
reason, and ``make drc-blackbox`` still stands in for it. The configuration
was left as it was.
