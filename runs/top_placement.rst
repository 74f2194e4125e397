Top: placement within the budget
=================================

The first placements of the top (runs/top_first_placement.rst) ended at
-93.6 ps, with four groups of misses that came from the RTL and the floorplan
rather than from where the placer put cells. Four runs, on the partitions'
placed views as before, took the top to +23.4 ps with no failing endpoint.

The first run carried the RTL changes of commit bf3b6ec. The fill unit takes
each beat into a register at the pins and encodes it in the next cycle, so
``m_axi_rvalid`` meets one gate before a flop. The fill buses are registered
once more in a new stage, ``tl1_fill_bus``, and ``fill_done`` with them, so
that its lead of one cycle over the tag write is kept. Each port group has
its own copy of the last reset stage. Scan data got a setup exception in the
functional mode, with the floorplan check's new scan-enable rule as its
proof (commit 51e872a). The worst slack went to -53.5 ps::

    m_axi_rready  u_reset.u_clk_sync.rst_out_n  output_delay  -53.5  distance 320.35
    rsp_data[1016]  u_rsp_reg.data_q[1016]       output_delay  -43.4  distance 399.44
    u_slice0/dw_data[87]  u_fill_bus.dw_data[87] setup         -27.4  distance 762.18

The port enables still took the one synchroniser output, which asserts them
at once, so every port group now has its own synchronisers as well. The
placer had put the fill bus stage beside the fill unit, 762 um from slice 0,
and the east quarter of the response register 400 um west of its pins. A
placement region now holds the fill bus stage in the north band halfway
between the east region and slice 0.

The response register took a region per lane over its quarter of the south
band in the second run, which fell to -1,059 ps. The placer treats regions as
fences, so the crossbar stage and every buffer were shut out of the south
band and went round it (a path of 306 um took 1,835 um of wire). In the third
run the regions cover only the lowest 10.8 um of each quarter, and the rest
of the band stays open. That left two endpoints: ``m_axi_rready`` from the
fill port's synchroniser, placed 146 um from its pin, and ``req_ready`` at
-12.9 ps. The fourth run keeps the fill port's reset copy in the east region.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - Session before (commit f405a37)
     - -93.6
     - -10,623
     - about 300
   * - Fill stages, stage copies, scan exception
     - -53.5
     - -448
     - 9
   * - Own synchronisers, fill bus region, lane regions over the band
     - -1,059.2
     - -717,119
     - 50
   * - Lane regions in the lowest rows
     - -22.0
     - -34.8
     - 2
   * - Fill port's reset copy in the east region
     - +23.4
     - 0
     - 0

Where the stages stand in the last run (x in um):

.. list-table::
   :header-rows: 1

   * - Cells
     - x
   * - Response register, lanes 0 to 3
     - 192 to 249, 271 to 496, 500 to 575, 750 to 832
   * - Crossbar stage, lanes 0 to 3
     - 251 to 456, 273 to 496, 500 to 567, 495 to 585
   * - Fill bus stage
     - 455 to 533
   * - Fill unit and register file
     - 874 to 998

The placement is timed with ideal clocks, scan flops and 5% derates, against
the partitions' views from their placements, whose clock latency is zero.
Hold is not checked at this stage. The clock tree at the top waits for views
from routed partitions, which carry their real latency.
