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


Two inputs of the sequencer have shorter wires, and the sequencer keeps what
they leave because it acts on them in the cycle they arrive. The request
register stands in the north band right above the sequencer, so its wire
takes 60 ps, and the sequencer keeps 488 ps to split the held quad into a
pass and load the issue register. The slices' result pins face the sequencer
(slices 2 and 3 are mirrored), at most about 250 um away, so their wire takes
200 ps, and the sequencer keeps 348 ps to stop issue, squash younger passes
and read the retry queue on a miss, fault or race.

Minimum delays
--------------

Hold is the other end of the same path. The earliest a partition input can
change is the fastest launch on the other side (the flop's clock to output
at FF, its inverter and port buffer) plus the shortest top wire with its
buffers, both counted from the capturing partition's mean clock arrival.
With a minimum input delay of 0 ps the partition has to make up that whole
time with delay cells of its own, and at SS those cells cost setup. In the
slice, hold repair had put about 97 ps (at SS) of delay cells on the lookup
and fill inputs for this reason, and setup then missed by 20.5 ps on 71
input registers.

We measure the two shares flat on the routed design at FF with
``scripts/port_min_delays.tcl``, which gives for every partition port bit
its earliest arrival against the mean clock arrival of its own instance.
An input's figure is read at the top's driver of the net, so it leaves out
the last piece of wire. The minimum input delay of a group is the earliest
arrival over the group's bits and all instances, less 5 ps, because hold
inside a partition reads 4 to 6 ps worse flat than alone. For example, the
earliest lookup bit is ``lk_lane_bank`` of slice 2, 20.0 ps after that
slice's mean clock arrival, so the lookup inputs get 15 ps.

For the same reason the slice's input paths keep at least 7 ps of hold
slack at FF once routed. Hold repair on the global routes leaves some of
them about 20 ps, which costs the fill-data inputs their setup at SS, so the
slice's routing stage makes those hold cells smaller down to that margin.

An output's minimum delay says how early the partition may change it. Each
partition keeps its outputs from changing sooner than a launch floor after
its mean clock, which the other side's inputs count on. The floor is the
partition's earliest output, less 5 ps (slice 11.3 ps at ``lane_data`` of
slice 0, so 6 ps, sequencer 20.6 ps at ``event_replay``, so 15 ps). The
hold check adds its 8 ps of uncertainty, so the output's minimum delay is
8 ps less the floor.

.. list-table:: Minimum delays at FF, from the routed levels of commit
   ``7140284`` (``port_min_delays.tcl`` on each level's ``final.v`` and
   ``4_route.spef``, the top's ``func`` constraints)
   :header-rows: 1

   * - Partition
     - Ports
     - Earliest arrival (ps)
     - Minimum delay (ps)
   * - Slice
     - ``lk_*``, ``inv_*``
     - 20.0
     - 15
   * - Slice
     - ``dw_*``
     - 8.1
     - 3
   * - Slice
     - ``tw_*``
     - 10.0
     - 5
   * - Slice
     - ``rst_n``
     - 81.1
     - 76
   * - Slice
     - ``scan_in``
     - 25.1
     - 20
   * - Slice
     - every output
     - 11.3
     - 2
   * - Sequencer
     - ``rq_*``
     - 18.0
     - 13
   * - Sequencer
     - ``sl_*``
     - 20.9
     - 10
   * - Sequencer
     - ``fill_done``
     - 59.7
     - 54
   * - Sequencer
     - ``rst_n``
     - 19.3
     - 14
   * - Sequencer
     - ``scan_in``
     - 212.8
     - 207
   * - Sequencer
     - every output
     - 20.6
     - -7

The results (``sl_*``) are the one group set below its measured figure. They
come from the slices, whose floor is 6 ps, and slices 1 and 2 abut the
sequencer, so the shortest wire is only a few picoseconds. The fill buses
give the slices the least, because the fill bus stage stands in the north
band right above slice 2. The ``lane_valid`` outputs have no timed path at
the top and are left out of the figures.

The same minimum delays stand in the ``shift`` constraints, since the ports
are driven by the same flops and wires in both modes and the scan flops'
data arcs are timed in ``shift`` as well. They hold only as long as the
top's wiring and the partitions' port paths stay as measured, so they are
measured again when either changes, and hold at FF on the flat design
(``make flat-timing``) is what proves them.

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
