Slice clock tree: port registers between setup and hold
=======================================================

The first tree of the slice (``make cts-slice``, LVT buffers as the tree
builder chose them) had 6 levels and a latency of 232 to 240 ps. Hold repair
then left 20 inputs of the fill buses failing and took back its own buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The port budgets count from the mean clock arrival. With 5% derates the
reference and the port register see opposite derates on their clock paths,
without any credit for the shared trunk, so at a 235 ps tree a port path
loses about 37 ps on each side. On ``tw_set[3]`` the hold check wanted 21 ps
more at the slow corner while setup had 25.6 ps left, and the only buffers
that repair could use added about 30 ps each. With ``-allow_setup_violations``
hold closed and setup fell to -15.3 ps on ``tw_tag[1]``.

Two changes followed. The tree is built of SLVT buffers, which shortened it
to 199 to 208 ps with 469 buffers (the slice then has 11.6% SLVT cells), and the kit's delay cells (``HB*xp67``) are free for hold repair,
which adds a few picoseconds where a buffer adds thirty.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency (ps)
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Hold WNS, slow (ps)
   * - LVT tree, buffers only
     - 232 to 240
     - 0.0
     - -16.1
     - -21.7
   * - SLVT tree, delay cells
     - 199 to 208
     - -34.1
     - +0.6
     - +3.9

The second run is on the netlist of 09:12, whose placement ended at -11.9 ps.
Its setup misses are all on ports: ``rc_race[1]`` and ``rc_fault[1]`` at -34
and -30 ps, then the fill bus inputs (``dw_data``, ``tw_tag``, ``dw_set``) at -26
to -18 ps. Register-to-register paths meet. The partition budgets give the
inside of a path 110 ps (output) and 130 ps (input) from the mean arrival;
the derate spread of about a tenth of the latency, the scan flop's setup of
33 ps at SS and the hold padding that the same path needs do not fit in
them. This is left open for the budgets; routing has not been run on the
slice.
