Flat timing across the levels (review finding R4)
=================================================

Sign-off times the top with the partitions' timing views, so it never sees a
path from a register in one level to a register in another with both clock
trees in it. Our own flat run (``make flat-timing``) links the final
netlists of the top, the slice and the sequencer into one design from
Liberty alone, reads the top's extracted wires and each partition's SPEF
under every one of its instances (``read_spef -path u_slice0`` and so on),
and times the top's constraints of each mode with propagated clocks, the 5%
derates of the constraints and 10% on the macros' typical-only views. Each
mode and corner runs in a session of its own, because a generated clock's
latency mixes corners when several are loaded. A session fails on a missing
file, on a partition instance without its SPEF, on any net that has a load
but no wires, on negative setup or hold slack, and when a ``clk`` leaf and a
``reg_clk`` leaf that exchange data are more than 35 ps apart. The summary
goes to ``build/checks/flat_timing.txt`` and each session's paths and clock
report to ``build/checks/flat/MODE_CORNER/``.

The register clock's leaves are the ones R4 is about. ``reg_clk`` is the
output of the ``tl1_icg`` gate on a branch of the ``clk`` tree, and the
review's failing case had it on a pin of its own, 590 ps ahead of the
``clk`` leaves.

What was run
------------

The top is not routed yet, so ``make flat-timing`` itself stops at its
first input::

    FAIL  func  slow  stopped    Error: flat_timing.tcl, 36 flat timing: input build/top/final.v is missing or empty

We ran the same sessions with ``make flat-timing-estimate`` instead. It
writes the top's netlist and an estimate of its wires from the top's newest
unrouted database, here the clock-tree stage (``3_cts.odb``, tree, setup and
hold repair done, not routed). Both partitions are routed (``final.v`` and
``4_route.spef`` of each). Every database was built from commit
``ba7aa07``, the top by ``make cts-top`` on the partitions' routed views.
The estimate gives the top's wires from the placement with the flow's wire
values, so every top figure below is an estimate, and all of them rest on
the SRAMs' typical-only views as well.

The estimate leaves out every net that holds a constant, 258 of the top's
nets: the buffer tree of ``scan_en`` (205 nets), which case analysis holds,
and the tie cells' nets with their buffers (53, among them 32 output ports
such as the low bits of ``m_axi_araddr``). The parasitics line of every
session therefore fails in this run, as it must::

    FAIL  func  slow  parasitics    258 nets with a load and no wires (top 258), 1 drivers with wires to only some loads

Results
-------

The worst path of each kind is kept in runs/flat_timing_paths.txt.

.. list-table:: Worst slack, ps (top from its tree with estimated wires)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup TNS
     - Failing endpoints
     - Hold
   * - func, SS
     - -130.4
     - -16,917
     - 689
     - +25.3
   * - func, FF
     - +62.1
     - 0
     - 0
     - -4.4
   * - shift, SS
     - +4,789
     - 0
     - 0
     - +25.3
   * - shift, FF
     - +5,276
     - 0
     - 0
     - -4.4

The R4 paths in both directions, 46 endpoints from ``clk`` to ``reg_clk`` and
470 the other way, with 744 pairs of registers between them:

.. list-table:: Paths between the two clocks, ps
   :header-rows: 1

   * - Path
     - Review case (``reg_clk`` on its own pin)
     - Setup at SS
     - Hold at FF
   * - ``clk`` to ``reg_clk``
     - -39 with no logic
     - +63.1
     - +17.4
   * - ``reg_clk`` to ``clk``
     - about 600 of hold delay needed
     - -130.4 (13 endpoints fail)
     - +19.8
   * - Leaves that exchange data, largest distance
     - 590
     - 5.4
     - 11.9

So the gated branch does what the fix promised. The clock gate sits on the
main tree, the tree builder balanced its 134 registers with the rest, and
the worst ``clk`` to ``reg_clk`` path is an ordinary long wire through
seven repeaters, from the sequencer's ``stopped`` flag to the register file
at the east end::

    605.8 1314.8   clock network delay (propagated)
      0.0 1314.8 ^ u_seq/u_control.stopped$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     33.7 1418.7 v u_seq/output647/Y (BUFx3_ASAP7_75t_L)
     39.0 1457.7 v rebuffer11447/Y (BUFx12f_ASAP7_75t_L)
     ...
     36.2 1868.4 v _20331_/Y (AO32x1_ASAP7_75t_L)
    530.5 1948.5   clock network delay (propagated)   capture, reg_clk
     63.1   slack (MET)   to u_regfile.u_port.s_axil_rdata[1]

The 13 failing ``reg_clk`` to ``clk`` endpoints all start at one flop, the
register-domain reset synchroniser ``u_reset.u_req_reg_sync``, whose output
takes part in ``req_port_en`` and so gates ``req_ready`` and the request
register's enables. The path is twelve cells and about 400 ps long. It is
not a matter of skew, since that flop's leaf is at most 12 ps from the
leaves it feeds, and the top's own timing on the partitions' views fails the
same 13 endpoints, at -100.2 ps. Flat, ``req_ready`` loses another 30 ps,
because its output budget now counts from a register near the mean of all
registers. That register lies in a slice, arrives 9 ps earlier than the
response register that the top alone takes, and shares less of the clock
path with the launching flop (21 ps less pessimism removed).

The synchroniser is placed at the east end (x = 947 um), near the
``reg_rst_n`` pin, and the request register at x = 407 um, so the enable
crosses 540 um of the north band. Bringing the two together is work for the
top's layout, not for this run.

Clock arrival
-------------

Arrivals are taken midway between the early and the late arrival at each
register's clock pin, which leaves the derates out. Each level on its own
(``make clock-report-LEVEL``, slow corner) and flat:

.. list-table:: Clock arrival at SS, ps
   :header-rows: 1

   * - Group
     - Registers
     - Min
     - Mean
     - Max
     - Spread
   * - tl1_slice alone (routed)
     - 12,826
     - 174.5
     - 182.5
     - 200.7
     - 26.2
   * - tl1_seq alone (routed)
     - 698
     - 94.4
     - 98.9
     - 101.5
     - 7.2
   * - tl1_top alone, own registers (tree)
     - 3,795
     - 560.5
     - 563.5
     - 570.1
     - 9.7
   * - flat, ``u_slice0``
     - 12,826
     - 546.5
     - 554.5
     - 572.7
     - 26.2
   * - flat, ``u_slice3``
     - 12,826
     - 543.4
     - 551.3
     - 569.5
     - 26.2
   * - flat, ``u_seq``
     - 698
     - 564.2
     - 568.8
     - 571.4
     - 7.1
   * - flat, top's own ``clk`` registers
     - 3,795
     - 560.7
     - 563.8
     - 569.8
     - 9.1
   * - flat, ``reg_clk`` registers
     - 134
     - 561.0
     - 565.3
     - 568.0
     - 7.0
   * - flat, every ``clk`` register
     - 55,797
     - 543.4
     - 554.0
     - 573.5
     - 30.2

At FF the whole tree spreads over 32.8 ps (375.5 to 408.3 ps), and the
``reg_clk`` registers lie 8 ps before the top's own. Each slice keeps the
spread it has alone, and its mean lands 8 to 13 ps before the top's
registers, which the top's tree balanced against the slice's timing view.
The sequencer lands 5 ps after them.

Paths between levels
--------------------

Of the 689 setup misses at SS, 316 are inside the slices (79 in each, worst
-54.7 ps, the same as the slice's own route, which also shows that the flat
run reads a partition as the partition's own run does). The paths between
levels:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints failing
     - Worst (ps)
   * - fill bus stage (top)
     - ``u_slice0``
     - 116
     - -84.6
   * - ``u_slice3``
     - crossbar (top)
     - 83
     - -66.5
   * - reset unit (top)
     - ``u_slice0``
     - 1
     - -45.5
   * - ``u_seq``
     - response register (top)
     - 1
     - -40.4

The rest are the top's own paths, which its tree stage already showed:
the response port's reset synchroniser to ``rsp_valid`` (-113.8 ps), the
register file's counters (-83.7 ps), and the ports of the response and fill
interfaces. The fill bus to slice 0 and slice 3 to the crossbar are
the two longest runs along the strip, and both rest on estimated top wires.

The one hold miss at FF is ``req_addr[55]`` into the request register,
-4.4 ps, where the top alone had no hold miss (worst +2.1 ps). The input
budget counts from the mean of all registers, 4 ps before the top's own mean
at FF, and the path has only the port buffer, one gate and one delay cell.

SLVT share
----------

``make slvt-share`` counts the cells of each level's newest layout, taps
and fillers aside, and every partition once for each instance in the top.
On the same databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells
     - SLVT
     - Share
   * - tl1_top (tree)
     - 1
     - 31,811
     - 363
     - 1.1%
   * - tl1_slice (routed)
     - 4
     - 63,505
     - 9,003
     - 14.2%
   * - tl1_seq (routed)
     - 1
     - 4,731
     - 602
     - 12.7%
   * - whole design
     -
     - 290,562
     - 36,977
     - 12.7%

The limit is the specification's 28% at every level and overall.

Bad inputs
----------

``make slvt-share-selftest`` runs the count on ``tests/cases/slvt_over``, a
top with four slices at 40% SLVT, and must fail::

    FAIL  tl1_slice       4        10        4    40.0%
    FAIL  overall                  49       17    34.7%

``make flat-timing-selftest`` runs the func mode at SS on the estimated top
twice. With the slices left out of the list of partition SPEFs the run must
stop, and with a copy of the sequencer's SPEF that lacks every fiftieth net
(``tests/cases/spef_drop_nets.awk``) it must fail on the sequencer's nets::

    Error: flat_timing.tcl, 55 flat timing: no parasitics for u_slice0 (tl1_slice)
    FAIL  func  slow  parasitics    352 nets with a load and no wires (top 258, u_seq 94), 1 drivers with wires to only some loads

Both failed as they must, on the tree-stage top and on the placed top that
CI has.

The routed top
--------------

Once the top routed we ran ``make flat-timing`` itself on the databases of
commit ``08e09d8``: the slice and the sequencer routed, the top routed on
their views, every level's ``final.v`` and ``4_route.spef``. Every net is
annotated in every session. The summary and the worst paths are in
runs/flat_timing_routed.txt.

.. list-table:: Worst slack, ps (routed top)
   :header-rows: 1

   * - Check
     - func, SS
     - func, FF
   * - setup
     - -208.6 (736 endpoints)
     - +36.3
   * - hold
     - +26.6
     - -6.5 (35 endpoints)
   * - ``clk`` to ``reg_clk`` setup / hold (R4)
     - +17.5
     - +31.9
   * - ``reg_clk`` to ``clk`` setup / hold
     - -126.9
     - +33.7
   * - ``clk`` and ``reg_clk`` leaves that exchange data
     - 27.9 apart (limit 35)
     - 25.1 apart

So R4's own paths pass on the routed top: the register clock's gate is a
branch of the ``clk`` tree and its leaves sit within 28 ps of the ``clk``
leaves they exchange data with. The ``reg_clk`` to ``clk`` miss is the
request port's reset synchroniser again, which runs from the east region to
the request pins. The worst setup path is the top's request input into the
registered pairwise matches, where hold repair put three delay cells
(196 ps) right at the flop's D pin, because the same compare is the
shortest path to that flop at FF (runs/top_route.rst). The hold misses are
scan hops between crossbar flops at FF, 6.5 ps at worst. All registers sit
between 551 and 624 ps at SS (583.8 ps mean), the slices' means within
24 ps of each other.

What is not run
---------------

* A passing ``make flat-timing``: the routed top misses setup and hold as
  above, so R4's paths pass while the run as a whole fails.
* The typical corner, and crosstalk, which no limit asks for.
* Port paths are timed against the mean of all registers, flat, while the
  top's sign-off counts from its own registers only. The two differ by the
  4 to 10 ps shown above.
* The partitions' wires come from the flow's own extraction
  (``4_route.spef``), not from sign-off's.
