Slice placement: where the scan chains end
==========================================

The first placement of the slice (netlist of the first synthesis, ``make
place-slice``) missed its target on three scan outputs::

    Startpoint: u_primary.tag[992]$_DFFE_PP_
    Endpoint: scan_out[5] (output port clocked by clk)
                                 -18.1   slack (VIOLATED)
    Startpoint: look_tag[50]$_DFF_P_
    Endpoint: scan_out[4] (output port clocked by clk)
                                 -13.1   slack (VIOLATED)

The scan flops' SI arcs in the kit's Liberty have no condition on SE, so the
functional mode times every hop of a chain and every chain end against the
partition's port budget, 110 ps inside for an output. The chains then ran
south and back north through vertical stripes, so chain 5 ended at the
north-east corner of the slice, 180 um from its pin at the north-west end.

The stitching now starts each chain at the flop nearest its scan input and
ends it at the flop nearest its scan output; the hops in between are
timed against the whole period and are short anyway. The same netlist then
placed with the worst path on a result port instead.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - Chains end in their stripes
     - -18.1
     - -31.6
     - ``scan_out[5]``
   * - Chains end at the flops nearest their pins
     - +24.9
     - 0
     - ``rc_fault[1]``

Both runs are at the slow corner with ideal clocks, 5% derates and 21 ps of
uncertainty, on estimated wires.
