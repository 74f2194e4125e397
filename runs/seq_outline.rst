Sequencer outline and threshold voltages
========================================

The sequencer was first drawn as tall as a slice (145.8 um of core), with
its four register files in one column along the west edge. Its 381 pins on
the north edge, on M3 and M5 in turn, needed 38.1 um of width, which held
the 526 um2 of cells of this netlist at 10.2% utilization against the
specification's 60%. The floorplan check failed on it::

    FAIL  utilization: 10.6% against a target of 60%

The partition no longer takes the slice's height. The register files stand
in two columns of two against the north edge, the west column mirrored, so
that all their pins face one channel under the north pins, where the issue
logic sits. The two columns with a channel of 16.7 um need 28.9 um of width,
and the north pins at 72 nm apart (three M5 or four M3 tracks on each layer)
need 28.6 um, so the core is 28.89 um wide; its height follows from the
utilization, 44.55 um. At the top it hangs from the north band between
slices 1 and 2, and the rows under it join the south band.

Placement also swapped cells to SLVT freely: 42.6% of the cells were SLVT
after repair, against at most 28%. With the sizing held to each cell's
threshold voltage from synthesis (``set_opt_config -keep_sizing_vt``) the
share fell to 16.9%.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization, placed
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - Slice height, sizing across thresholds
     - 38.12 x 145.80
     - 10.6%
     - 42.6%
     - -11.6
     - -11.6
   * - Slice height, thresholds kept
     - 38.12 x 145.80
     - 10.7%
     - 16.6%
     - -26.2
     - -27.9
   * - Own height, thresholds kept
     - 28.89 x 44.55
     - 63.0%
     - 16.9%
     - +16.1
     - 0

The worst placed path now runs from a register file's read data to the issue
register. After the tree (90 to 106 ps) the sequencer meets setup by 1.7 ps
at the slow corner and hold by 10.0 ps at the fast one, and after routing by
2.1 ps and 10.0 ps on extracted wires, with no router violation left
(``make route-seq``). The register files have a typical view only, so paths
through them are estimates.

Outline at 60% of the routed cells
----------------------------------

The outline above was sized from the netlist's cell area at 60%, and placement,
the tree and hold repair then added about a fifth, so the layout of commit
``7140284`` reads 66.8% placed and 73.2% routed (642.7 um2 of cells over
878.5 um2 of free core). The floorplan now sizes the core for the routed
cells: the netlist's 524.5 um2 times a growth of 1.22, at 60%, within the
die-area goal of 1,650 um2.

We first kept the width and made the core taller (28.89 x 50.76 um, cut by the
goal from 51.3 um). That put the issue control in the rows under the register
files, 41 um below the slices' result pins, and setup failed at sign-off::

    FAIL  slack  35 of 36 items passed
          fail setup/func/SS: -0.001527 ns (at least 0), sl_rc_race[5] to u_control.issue_stop$_SDFF_PP1_/D

The path runs from the north pins through four gates near them, then 41 um
down to ``_5537_`` and the flop at y = 8.4 um, and the flop's clock came 16 ps
before the mean arrival that the budget counts from. Three rounds of repair on
extracted wires left the flow's own figure at -3.4 ps, with 15 endpoints
failing, the fill request outputs among them, so we took that back.

The committed outline keeps the old height (the register files and 40 rows
under them, 44.55 um) and takes the width from the utilization, 33.156 um.
The channel between the register-file columns grows from 16.7 to 21.0 um,
and the logic stays near the north pins. The 381 north pins now stand about
88 nm apart, each on a track of its layer.

.. list-table:: ``make final-seq``, then ``signoff run signoff/tl1_seq.toml --only slack,electrical,ir,placement,goals -j 4``
   :header-rows: 1

   * - Outline
     - Die (um)
     - Die area (um2)
     - Routed / placed utilization
     - Setup / hold (ps)
     - IR drop
   * - Commit ``7140284``
     - 31.05 x 46.71
     - 1,450.3
     - 73.2% / 66.8%
     - +9.6 / +5.5
     - 0.31%
   * - Taller
     - 31.05 x 52.92
     - 1,643.2
     - 59.6% / 55.0%
     - -1.5 / +9.0
     - 0.40%
   * - Wider (committed)
     - 35.316 x 46.71
     - 1,649.6
     - 59.6% / 54.7%
     - +14.1 / +8.2
     - 0.32%

Utilization counts the cells, taps and filler aside, over the core less the
register files. Sign-off's placement, electrical, slack, ir and goals checks
pass on the committed outline, and the router left no violation.

Not checked: no whole ``signoff run`` was made on this outline, so the bench,
equivalence, DRC, LVS and the other groups are still to run. Our floorplan
check measures utilization on the placed design and allows 58 to 68%, so it
now fails on the sequencer at 54.7%.

The top's floorplan stops on the wider sequencer, because the sequencer is
centred under the request pins and slice 0 then leaves a west margin of
3.4 um, under the top's least of 5 um::

    top floorplan: west margin 3.4 um, east region 114.4 um
    Error: floorplan.tcl, 73 top floorplan: the partitions no longer fit the outline; widen it and write the pin orders again

With the request centre 2.2 um further east (444.2 um), a scratch run of the
top's floorplan gave a west margin of 5.5 um and an east region of 112.3 um,
and our floorplan check passed every rule on it but the top's two scan
chains, which are stitched only at placement. The top was not placed or
routed on the new sequencer.
