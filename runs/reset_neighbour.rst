A reset of one domain and a neighbour that runs on
==================================================

The request port closed at once when ``reg_rst_n`` fell, and the register port
when ``rst_n`` fell, and each dropped a transfer that it took at the next edge.
Neither reset resets that port's neighbour: ``reg_rst_n`` leaves the texture
address unit running and ``rst_n`` leaves the AXI4-Lite master running. The
neighbour samples the ready output through its own input path, which the port
budgets let take 285 ps of the cycle at the request port and 709 ps at the
register port. So when the pin fell a little before an edge, the neighbour saw
ready high at that edge and counted the transfer as taken, while the block
took it, marked it as unseen and dropped it. The quad was never answered, and
the master waited for ever for its RVALID or BVALID.

Cause
-----

``tl1_reset`` gated ``req_ready`` with ``reg_rst_n``'s synchroniser output and
the AXI4-Lite readys with a ``reg_clk`` synchroniser of ``rst_n``. Both fall
with the pin, without a clock edge. Inside, the take enables changed only on
edges, and a flop on each synchroniser output (``req_reg_seen``,
``reg_clk_seen``) marked a transfer taken after the fall, which the request
register and the register port then dropped. The two sides decided on two
asynchronous paths of different lengths, and no constraint can make them
agree. A simulation without delays always puts both on the same side, so the
bench never saw it. Those flops also fed ``rq_valid`` and the register port's
logic in the same cycle from an asynchronous fall, which is the hazard of
review finding S3.

Fix
---

The port's outputs fall at once only under the reset that its neighbour
shares. Under the other one the port closes on a ``reg_clk`` edge, from a
retimed copy of that reset, and completes every transfer taken up to that
edge (commit 36b1391). The request port uses its ``reg_clk`` copy of the
register domain's last retiming stage, and the register port the ``reg_clk``
flop of the ``clk`` domain's retimed reset. The register file's ``clk`` logic
takes ``rst_n`` from a ``clk`` flop behind the register port's, so a write
taken before the port closed is carried out before the counters and
IRQ_STATUS are cleared. The seen flops, the dropping step and the two
synchronisers that closed these ports at once are gone, so the top has five
reset synchronisers. The first-transfer edges after a reset are unchanged.

The bench's resets run now models the neighbour's input delay (commit
33035e6): the request driver and the AXI4-Lite master take a handshake at the
first edge after a pin falls on the ready that they saw before the fall. Each
pin falls 177 ps, a quarter period, before the edge, in a stream of hits for
``reg_rst_n`` (on an edge that is a ``reg_clk`` edge and on one that is not)
and with a CNT_FILL read and an IRQ_MASK write for ``rst_n``.

.. list-table:: Resets run, before and after
   :header-rows: 1

   * - Case
     - RTL of commit 15b1c79
     - RTL of commit 36b1391
   * - ``reg_rst_n`` 177 ps before ``reg_clk`` edge 250, hit stream
     - quad 19, taken at that edge by the address unit, never answered
     - every quad answered in order, latency 9
   * - ``rst_n`` 177 ps before ``reg_clk`` edge 576, CNT_FILL read
     - the master still waits for the read's response 40 cycles later
     - RVALID with OKAY and the count from before the reset
   * - ``rst_n`` before an IRQ_MASK write
     - not reached (the run stops at the read)
     - BVALID with OKAY, IRQ_MASK keeps the written value

The run's first failures on the old RTL, in both simulators::

    cycle 249: 1 ps after reg_rst_n fell: req_ready 0, 1 before, with no clk edge
    cycle 262: reg_rst_n falling a quarter period before reg_clk edge 250 in a hit
      stream: quad 19 ... taken at that edge never answered
    rst_n falling a quarter period before reg_clk edge 576 with a read taken at
      edge 576: the master still waits for the read's response 40 cycles later

On the new RTL all twelve bench runs pass at 8, 4 and 2 ways in the simulator
and in Verilator, and sign-off's bench check passes at the top. The patches
in ``tests/cases/`` that put back a port closing at once, leave a retimed
reset out of a take enable, or clear the register file with the rest of the
``clk`` domain are each caught (tb/README.rst, section Checks seen to fail).

Not covered
-----------

The closing edge is the third ``reg_clk`` edge when the pin falls within a
setup time of the first, because the first retiming stage can then resolve
late. A simulation without delays never shows that, so the bench requires
the second edge, and the later case rests on the reasoning in the
specification's section Resets. No gate-level simulation with delays was
run on these cases.
