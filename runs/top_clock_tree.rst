Top: first clock trees
======================

The top's tree was tried on the slice's views from its clock-tree stage
(``make VIEW_STAGE_slice=3_cts cts-top``), which carry the slice's own
latency of about 200 ps, and on the sequencer's routed views (about 85 ps).
The tree builder allows for both. By our own report
(``flow/clock_report.tcl``, reports/clock_arrival.txt) the slices' clock
pins are reached at 382 to 389 ps and the sequencer's at 500 ps, and every
group of the top's registers at 577 to 594 ps::

    group                          sinks    min_ps   mean_ps    max_ps
    u_fill                           904     578.7     581.4     589.8
    u_fill_bus                       342     577.4     578.6     583.0
    u_regfile                        376     577.2     580.6     587.7
    u_req_reg                        194     580.1     582.8     584.7
    u_rsp_reg                       1049     577.0     581.0     584.3
    u_xbar                          1040     577.3     580.9     586.7
    u_slice0 (pin)                     1     382.7     382.7     382.7
    u_seq (pin)                        1     499.8     499.8     499.8

So the tree is balanced, but it is long, and the length costs every port
path. Port budgets count from a reference register at the mean arrival, and
the timer gives no credit for the clock path that the reference and the
port's register share, so with 5% derates a port path loses about a tenth
of the latency (58 ps here) on each side. An input path then has about 290 ps
inside instead of 348::

    581.3  clock network delay (propagated)      reference, late
    285.0  input external delay
     70.6  input18415/Y (HB1xp67_ASAP7_75t_L)     port buffer, sized for hold
    ...
    514.8  clock network delay (propagated)      capture, early
      0.0  clock reconvergence pessimism
    -51.5  slack (VIOLATED)                       req_addr[74] to same_line_q[9]

The same spread makes hold repair turn input port buffers into delay cells,
which takes another 45 ps from setup on the request inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree WNS (ps)
     - TNS (ps)
     - Worst path
   * - Placement regions kept after global placement
     - -244.9
     - -1,119
     - fill port's synchroniser to ``m_axi_rready``, 14 buffers
   * - Regions removed after global placement (commit ``b0827f2``)
     - -39.5
     - -88
     - a 600 um scan hop into ``u_rsp_reg.data_q[9]/SI``
   * - Pairwise matches registered, chain ends in their stripes
     - -51.5
     - -2,073
     - ``req_addr[74]`` into the registered matches
   * - The same with a skew limit of 10 ps
     - -51.5
     - -2,073
     - unchanged; the builder stays at its own balance

The first run showed that a placement region also shuts out the buffers
that repair adds later, which then stand at the region's edge: the fill
port's reset path ran 1,000 um. The regions now go once global placement has
filled them. The second left one long scan hop, from the east stripe to a
last flop near the west-edge pins; the top's chains now end on flops of
their own stripe. The third moved ``req_ready``'s miss from the output
(-38 ps) to the inputs (-51.5 ps), which is where the derate loss shows.
Its other misses: the clock gate's enable ``reg_clk_en`` (-49 ps, since the
gate stands 177 ps ahead of its registers), and ``rst_n`` to the response
port's synchroniser, 500 um from the pin (-26 ps against the 709 ps bound).

The route of the third tree stopped in global routing with 14% of the die
over capacity, up to 155% at (532, 191.5) um, the north band over slice 2
where the fill buses come in from the east, leave their stage for slices 2
and 3 and meet the lookup bus. The north band is now 32.4 um high instead of
19.98, and the fill bus region 160 um wide instead of 80.

On the routed partitions' views (commit ``dfabb04``) the route stopped
again, this time with 18% of the die over capacity and up to 2,218% at
(462.8, 45.6) um, the foot of slice 2's west edge, where the column under
the sequencer opens on the south band. The placer had put crossbar lanes in
that column, and a blockage now keeps the column empty (soft, so its rows
keep their taps). The crossbar then stayed in the south band, but the next
route (commit ``4ec5820``) stopped at the same place, at 2,292% and then
2,668%. The report names horizontal congestion in the gcells just inside
the partition row, on both sides of the column's mouth, where the slices'
abstracts leave no horizontal track; which nets seek those gcells, and why,
was not found in this revision. The tree on those views reached -157.7 ps,
against -51.5 ps on the slice's tree-stage views; its paths were not read
in this revision.

Open: a shorter tree for the port registers. The partitions' own latency
sets the top's registers at about 580 ps, so every top port loses about
60 ps to the derates until the trunk is made shorter or the port registers
are clocked apart from the balanced tree with a written reason.
