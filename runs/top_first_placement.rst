Top: first placements
=====================

The top places the partitions' abstracts and timing views, taken from their
placements with ideal clocks (``VIEW_STAGE = 2_place``). The outline is the
plan's strip, 1000.08 x 213.84 um (4.7 to 1): a south band of 43.74 um and a
north band of 19.98 um around the partition row, the sequencer centred under
the request pins at 442 um, 5 um channels, a west margin of 14.5 um and an
east region of 125.4 um for the fill unit and the register file. The slices
are 200.50 x 147.96 um and the sequencer 31.05 x 46.71 um.

Three runs decided something. In the first (on the first netlists), the fill unit and the register
file drifted west after the slices they feed, and the AXI paths missed: from
``u_fill.line`` to ``m_axi_araddr`` by 105 ps and from the port enable to
``m_axi_arvalid`` by 132 ps. A placement region now keeps both units in the
east region. It only took hold once the cells joined it after the scan swap,
which makes each flop again and so drops it from its group. In the second,
the stitching had also threaded the top's own flops through the 26 chains
that pass to the partitions; it now stitches only the chains whose ports
reach no partition (27 and 26 of the top's scan ports). In the third, repair
had raised the top's SLVT share to 28.8%, and the sizing now keeps each
cell's threshold voltage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Worst path
   * - No region
     - -60.8
     - -2669
     - not counted
     - port enable to ``rsp_valid``
   * - East region, thresholds free
     - -80.3
     - -3498
     - 27.8%
     - ``m_axi_rvalid`` into the register file
   * - East region, thresholds kept, short sequencer
     - -93.6
     - -10623
     - 0.7%
     - ``m_axi_rvalid`` into the fill unit

The misses that remain come from the RTL and the budgets, not from where the
cells stand, which is also why they move by tens of picoseconds between
runs. Worst slack by group in the last run, over the endpoints of the 5,000
worst paths:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - WNS (ps)
   * - ``m_axi_rvalid`` into enables of the fill unit and register file
     - 36
     - -94
   * - One port-enable register (``u_reset.clk_stages[1]``) to
       ``m_axi_arvalid``, ``rsp_valid``, ``req_ready`` and the slices' ``rst_n``
     - 5
     - -75
   * - Fill unit to the write buses of the slices (``dw_*``, ``tw_*``)
     - 186
     - -73
   * - Scan ports to and from slices 2 and 3
     - 16
     - -68
   * - Response register to ``rsp_data`` and ``rsp_lane_valid``
     - 26
     - -30

``m_axi_rvalid`` reaches a register only through several gates, with 319 ps
left after its 390 ps budget. The fill buses cross about 850 um from the east
region to slice 0 in one cycle, against 448 ps of wire in the partition
budgets. A single register gates the valid and ready outputs on three edges, and it
also drives the synchronous reset of the top's own flops, so the gates sit at
the ends of that tree.
The scan SI arcs are timed in the functional mode (the kit's Liberty has no
condition on them), so the scan ports of slices 2 and 3, 600 to 900 um from
the west edge, meet a 70 ps port budget and the slices' own 558 ps. The last
group is ours: the response register's bits at the east end of the south
edge sit up to 375 um from their pins (``data_q[1023]`` at x = 622 um
reaches ``rsp_data[1023]`` at 997 um through four buffers), pulled towards
the crossbar stage that feeds them. A trial put each of the 1,032 registers
that a south port reaches through one inverter into the three rows by its
pin and held them through global placement. The outputs then met, but the
sequencer's ``commit_lane_en`` had to reach them across up to 550 um (-47 ps
on 44 endpoints), the other groups moved by up to 100 ps (the port enable to
-249 ps) and the worst slack fell to -249.3 ps, so the trial was not kept.
Holding the response register at its pins needs the commit enables
registered near each lane's quarter of the edge first.

The top has not been given a clock tree or routes yet.
