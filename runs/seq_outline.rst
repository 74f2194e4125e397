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
