Glasgow-TL1 partition budgets
=============================

The slice and the sequencer are hardened on their own and meet at the top, so
each is closed against port delays that stand for the other side of every
path. Every partition port is driven by a flop or feeds a flop (the
Glasgow-TL1 microarchitecture, section Pipeline), so a path between two
partitions, or between a partition and the top's own logic, starts at a flop
on one side, crosses the top's wiring and ends at a flop on the other side in
the next cycle. We split that cycle once and write the split into the
constraints of both sides.

The split
---------

The setup uncertainty is taken once for the whole path, which leaves 688 of
the 709 ps.

.. list-table::
   :header-rows: 1

   * - Share
     - ps
     - Covers
   * - Launch
     - 140
     - Clock to output of the launching flop (about 53 ps at SS for
       SDFHx1, whose only output is inverted, so an inverter follows), the
       port buffer and the wire to the pin
   * - Wire
     - 398
     - The top's route between the two pins, with repeaters. The longest are
       the lookup bus from the sequencer to slice 0 and the fill buses on
       either side of their stage in the north band, each about 400 um.
   * - Capture
     - 150
     - Port buffer, the wire to the capturing flop and its setup
   * - Uncertainty
     - 21
     - Setup uncertainty of ``clk``

The partition's two shares also carry what its clock tree costs a port path.
Budgets count from the mean clock arrival at the partition's registers, and
with 5% derates the launching register's clock is late and the reference's
early, which takes about a tenth of the tree's latency (10 ps in the
sequencer, 20 in a slice). The first split gave the partitions 110 and 130
ps and the wire 448. The sequencer's routed outputs then missed by 1.6 ps
with nothing between the flop and the pin but the inverter and the port
buffer (100 ps), and the slice's tree left its ports 34 ps short. The fill
bus stage (see the specification, section Pipeline) halved the longest wire,
so 50 ps moved from the wire to the partitions.

A partition's input therefore has 538 ps outside (launch and wire) and keeps
150 ps, and its output has 548 ps outside (wire and capture) and keeps 140 ps.
For example, ``lk_set`` leaves the sequencer's issue register at edge 1, so
the sequencer must bring it to its pin within 140 ps of the edge, and the
slice's lookup register takes it at edge 2 within 150 ps of arriving at the
slice's pin.

Minimum delays are 0 ps on every partition port. The real hold margins of
these paths depend on the top's wiring, so hold is closed on the flat design.

Two inputs of the sequencer have shorter wires, and the sequencer keeps what
they leave because it acts on them in the cycle they arrive. The request
register stands in the north band right above the sequencer, so its wire
takes 60 ps, and the sequencer keeps 488 ps to split the held quad into a
pass and load the issue register. The slices' result pins face the sequencer
(slices 2 and 3 are mirrored), at most about 250 um away, so their wire takes
200 ps, and the sequencer keeps 348 ps to stop issue, squash younger passes
and read the retry queue on a miss, fault or race.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Direction
     - Outside (ps)
   * - Slice
     - ``lk_*`` (lookup bus), ``inv_*``, ``dw_*``, ``tw_*``, ``rst_n``
     - in
     - 538
   * - Slice
     - ``lk_hit``, ``lk_miss``, ``lk_victim``, ``rc_*``, ``lane_*``
     - out
     - 548
   * - Sequencer
     - ``rq_*``
     - in
     - 200
   * - Sequencer
     - ``sl_*``
     - in
     - 340
   * - Sequencer
     - ``fill_done``, ``rst_n``
     - in
     - 538
   * - Sequencer
     - ``issue_*``, ``lk_*``, ``inv_*``, ``fill_req_*``, ``commit_*``,
       ``event_*``, ``stopped``
     - out
     - 548
   * - Both
     - ``scan_in``, ``scan_out``
     - in, out
     - 538, 548

The top's own ports have the budgets of the Glasgow-TL1 specification,
section Timing. In ``shift`` every port of every level has 4 ns outside in each
direction of the 10 ns period.

The wire share rests on an estimate of repeated wires at SS and is checked
once the top's first placement gives real routes. Paths between the top's
logic and a partition take the same shares, with the top's flop on one side.
