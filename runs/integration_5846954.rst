Closure changes integrated: layout of commit 5846954
====================================================

This record joins the closure changes that were each tried on their own
level (runs/slice_budgets.rst, runs/top_ir.rst, runs/top_timing.rst,
runs/seq_outline.rst, runs/gds_bytes.rst) and measures them together. The
levels were built from commit ``5846954`` with ``make final-seq final-slice
final-top`` (8 threads). The slice's stages up to routing were taken from
the build of commit ``8c20279``, whose stage stamps equal those of
``5846954``, since no slice input differs between them. Every level has a
partial sign-off run only. No whole run, DRC, LVS or IR check of the slice,
and no flat timing, was made on this layout.

What changed against the layout of commit 7140284
-------------------------------------------------

* Partition budgets: minimum input and output delays at every partition
  port, from the fastest launch and shortest top wire at FF
  (doc/budgets.rst, section Minimum delays). Hold repair in the slice no
  longer makes up the whole top wire with delay cells.
* Slice pins: ``rc_fault`` and ``rc_race`` open the lookup group, beside
  their registers.
* Sequencer outline at 60% of its placed cells (die 33.32 x 46.71 um), and
  the request group 1.2 um east so that slice 0 keeps its west margin.
* The top's grid over the partitions (runs/top_ir.rst) and the scan
  enable's repair after the repair on extracted wires (runs/top_timing.rst).
* The top's RTL change of review row S3 (take enables from retimed
  resets), which the specification's RTL freeze list names.
* GDS written without time stamps.

Results
-------

Partial sign-off runs (``signoff run signoff/tl1_LEVEL.toml --only ... -j N``)
on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 7140284 (whole runs)
     - Layout of 5846954
     - Run
   * - Sequencer setup / hold
     - +9.6 / +5.5 ps
     - +12.3 / +7.7 ps
     - ``--only slack,electrical,placement,goals,ir``
   * - Sequencer die area, IR drop
     - 1,450.3 um2 (66.8% placed), 0.31%
     - 1,556.3 um2 (59.1% placed, goal 1,650), IR check passes
     - the same
   * - Slice setup
     - -20.5 ps, 71 endpoints
     - -6.7 ps, 6 endpoints (``dw_data`` and ``dw_check`` into
       ``write_data_q``), -15.0 ps in all
     - ``--only slack,electrical``
   * - Slice hold
     - met
     - +3.6 ps
     - the same
   * - Slice electrical
     - one slew pin at 428 ps
     - 40 scan-enable pins at up to 343.5 ps (func and shift), and the
       ``dw_valid`` port without its buffer
     - the same
   * - Slice router violations
     - 0
     - 0
     - route stage
   * - Top, flow's own figures at routing
     - -29.3 ps setup (route summary)
     - -46.1 ps setup, -284.3 ps in all; hold +12.2 ps at FF; no
       scan-enable pin over the limit; 0 router violations
     - route stage, build/top/reports/route_summary.txt
   * - Top setup at SS (sign-off)
     - -24.5 ps, 12 endpoints
     - -48.7 ps, 53 of 9,803 endpoints, -318.7 ps in all; the slices' view
       no longer gives a minimum period over the clock's (41 of 42 slack
       items pass)
     - ``--only slack,electrical,power,ir,grid,routing -j 6``
   * - Top electrical (sign-off)
     - 54 scan-enable pins over 320 ps at SS
     - every item passes
     - the same
   * - Top power
     - 630.7 mW, each partition at its own run's figure
     - the partitions' runs of 7140284 no longer match their rebuilt views,
       so the run counted them by their Liberty views only; its IR figure is
       an estimate below the real one and is not used here
     - the same

Slice. The input registers now meet setup but for six fill-data bits, by
6.7 ps at worst, whose minimum input delay of 3 ps still leaves hold cells
on them. The slice's hold margin of 3.6 ps is below the 4 to 6 ps that flat
timing reads worse than the block alone, so flat hold has to be measured
before these budgets count as proven. The scan enable's slew and the
``dw_valid`` port buffer are new misses of this layout: the top's
scan-enable repair step was not given to the slice, and the port buffer was
lost in repair. Both are open.

Top. The worst path at routing is the register-clock phase input
``reg_clk_en`` into the clock gate ``u_reg_clk_gate``, -47.6 ps in the
flow's own figures: the gate stands 208 um from the east-edge pin, behind
355 ps of input budget and three buffers. The next are the request
register's ``same_line_q`` (-17.2 ps) and ``rq_pending`` (-9.8 ps), two
gates longer since the reset fix, a fill-data input (-10.6 ps) and the fill
bus into slice 0 (-6.8 ps, was -24.5 ps). No placement constraint holds the
clock gate near its phase pin.

A trial (not committed) kept the gate in a 12 um wide region by the east
edge in the north band. At routing the flow's own figures got worse: setup
-106.2 ps (-3,272.5 ps in all) where they had been -46.1 ps. The gate's
enable still missed by 75.0 ps over 251 um, and the request register's
paths fell to -105.2 ps (``same_line_q``) and -58.4 ps (``rq_pending``),
since the clock tree was built afresh about the moved gate. The region was
dropped. The phase input's path needs its buffers placed with the gate,
and the request register's input paths need the two gates that the reset
fix added taken out of their cone, before the top is built again.

A trial with the sign-off slew limit set on the whole slice in its
constraints (commit ``4b88260``, reverted in ``5846954``) was stopped in
detailed routing at 291 violations in the tenth iteration; without it the
slice reaches none by the ninth. Its route log is not kept.
