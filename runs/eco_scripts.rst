Late-change scripts on the routed base
======================================

Both late changes are scripts on the base's routed databases, here the
layout of commit ``5846954``. Each adds its gates beside the registers they
join, legalizes only the new cells (every other cell is locked), routes the
new and touched nets, extracts and times the result. New flops take the
clock leaf, scan enable and chain place of a register beside them. The RTL
of each revision is the frozen tree with the patches in eco/, built by
``make eco-tree``. The scripts find every object by query (registers by
their RTL names, gates by their function, routes by the base's own
buffering), so that they run again unchanged on a new base.

All three scripts were run again on the layout of ``5846954``, since the
databases of the earlier record were made on that of ``7140284``. The
commands were ``make eco1-slice``, ``make eco2-seq`` and ``make eco2-top``
(8 threads), then ``make eco-equiv-final-LEVEL`` and ``make eco-limits
REV=eco2``. The top's script was then run on the layout of ``3cee485``,
whose top has a rebuilt clock tree, as its own section below describes.

ECO 1 on the slice
------------------

The way compare joins the race term at an input of the gate that drives
each race flop, not in front of the flop, because the shadow re-check's
fault path into the flop has no slack. On the new base synthesis and repair
had left an OA21 there on port 0 where the script expected an AND or an
AOI21, and it stopped::

   Error: eco1_slice.tcl, 73 eco: race flop 0 is driven by OA21x2_ASAP7_75t_SL

The script now reads the driver's Liberty function and takes the input with
the most slack among those whose one value holds the output at 0. A low
value is joined by an AND with the way equality, a high one by an OR with
the difference, so the output becomes the old race term and the equality
for any gate. On this base it joins the OA21's B input on port 0 (301 ps of
slack) and an AND2's B input on port 1 (359 ps).

ECO 2 on the sequencer
----------------------

Two things failed on the new base. The marked-quad flag took the late fault
event through two NOR2 gates and missed by 2.0 ps, so it now takes the
event's complement (the input of the inverter that drives it) through one
SLVT AOI21, and the flag's path has slack again. Sign-off's port-buffer
check then failed on the eight ``sl_rc_fault`` ports, which met the fault
gates directly::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: sl_rc_fault[0], ...

The gates now sit behind the input buffers, as the rule asks, and that
costs the queue's read address about 20 ps (-7.8 ps at the worst endpoint).
The input buffers take their SLVT twins, and the script then swaps the
logic on the worst path through the changed nets to SLVT, a path a round,
until it has 5 ps of slack. That resized 32 cells in place (same footprint
and pins, so the routing and extraction stay) and added none. The change
has 39 cells.

ECO 2 at the top
----------------

The detailed route of the top's script never finished. It held for about
four minutes on each override net in turn::

   [INFO DRT-9983] At work: first routing; 234 s on net eco2_commit_lane_err_3 of 3 pins, 2 of 3 parts joined
   [INFO DRT-9983] At work: first routing; 30 s on net eco2_commit_lane_err_2 of 3 pins, 2 of 3 parts joined

Listing the guides after global routing showed the cause: every touched
net had guides and every new net had none. The shared ECO steps started
incremental global routing only after the edits, so the global router saw
the destroyed wires of the touched nets and never the new nets, and the
detailed router searched the whole die for each of them. The short new
nets of the slice and the sequencer routed so in seconds, but the four
override nets ran about 700 um, from the sequencer's south pins to their
lanes' error flops in the south band and on to the register file at the
east end. Incremental global routing now starts before the first edit.
With that the top's detailed route took about a minute and left no
violation.

The routed result then missed setup by 354 ps at the new event flop and by
23 to 26 ps at the error flops, because the override nets hung on the
sequencer's own output inverters for 450 um, and the new gate's enable
input sat at the far end of the enable's first net. The script was
changed:

* each gate takes the local copy of the run signal and of ``commit_lane_en``,
  the nearest driver in the base's own buffer tree of that signal;
* each override follows the way that its lane's enable takes through the
  base's buffering, with an SLVT BUFx6f beside the last cell before 60 um
  from the previous buffer;
* the OR4 of the four overrides stands at the sequencer's pins, and its
  output follows the way of the sequencer's ``event_fault`` to the register
  file, so one net crosses the strip where four did.

Sign-off then found two more misses that the script's own reports did not
cover. The write decode stood beside the interrupt registers and took the
register port's flop outputs straight from the port, 140 um away by the
east pins, which put 84 pins over the slew limit::

   fail slew/func/SS: 84 pins over; worst eco2_write_taken/C 0.4526 ns (at most 0.32)

The decode now stands beside the port's flops, and the decode, address bit
0, data bit 4 and the reset's seen flag follow the base's own way from data
bit 3 to IRQ_MASK bit 3 with buffers. And the override's OR came after the
error flops' own input logic, whose run path had little slack::

   -0.0241   slack (VIOLATED)   u_reset.clk_stages[1] to u_rsp_reg.err_q[2]

The OR is now SLVT, the error flops' inputs count as touched nets, and the
script swaps the logic on the worst touched path to SLVT until its own
timing shows 15 ps (9 cells resized in place).

The top's equivalence with the eco2 RTL failed once at ``s_axil_rdata[4]``
after 154 frames. The script's write and read decode predated the reset fix
(review row S3), which drops an address or data half taken in the cycle
after a reset pin fell. Both decodes now take the port's ``aw_took``,
``w_took`` and ``ar_took`` flops and the reset's two seen flags, and the
netlist is proved equal to the RTL.

Every net name of the scripts now ends in ``_net``, because sign-off's
netlist reader stopped on a cell and a net that shared a name::

   ERROR: Cannot add cell `\eco1_race_term_0' because a signal with the same name was already created

The top on its rebuilt clock tree
---------------------------------

The integrated base then took the top of commit ``3cee485``, whose clock
tree was rebuilt (see the top register-clock record), with the slices of
``b66102f``. ``make eco2-top`` routed it with no violation, and the result
was equal to the eco2 RTL and within the late-change limits, but the
script's own timing missed at two error flops::

   -94.6   slack (VIOLATED)   u_reset.clk_stages[1] to u_rsp_reg.err_q[0]
   -24.0   slack (VIOLATED)   u_reset.clk_stages[1] to u_rsp_reg.err_q[1]

   327.0 1086.7 ^ rebuffer31790/Y (HB1xp67_ASAP7_75t_SL)
   199.7 1286.4 ^ eco2_error_input_0/Y (AO31x2_ASAP7_75t_SL)

The new AO31 of lane 0 stands beside its error flop in the south band at
x = 249 um. It took the run signal from the copy whose driver stood
nearest, and on this base that was the output of a hold cell
(``rebuffer31790``) in the north band at x = 402 um, 350 um away. The hold
cell was not on the flop's own path. The rebuilt top placed lane 0's error
logic in the north band, where it takes the run from the hold cell's
input net and sends its result south through three repeaters, and the hold
cell feeds three other north-band gates. So no copy of the run passed
near the flop any more, and the change hung 350 um of wire on an HB1xp67.
Lane 1 missed only by the AO31's 25 ps on a base path with little slack.
The SLVT step never reached it, because it stops when a round finds
nothing to swap, and lane 0's path had no cell left after five swaps.

The script was changed in three ways:

* hold cells are no longer followed as copies of a signal, since their
  output is the signal delayed on purpose;
* the copy is chosen by its arrival plus 0.7 ps per um from the nearest
  cell of its net to the new gate, not by the place of its driver;
* a copy farther than 60 um is carried by SLVT buffers along the base's
  own fan-out from it, as the override nets already were, so the base's
  net gains one pin and no long wire.

The rate of 0.7 ps per um is from a trial that tapped the run's nearest
copy in the south band (the net that passes lane 1's error logic at
x = 498 um, where the run arrives at 991 ps after a detour east) and
buffered the 280 um to lane 0 every 56 um. That took 199 ps and left
-15.1 ps at the flop. The trial's script was not committed. With the rate in the
choice, lane 0 now takes the run in the north band at x = 464 um, where it
arrives at about 700 ps, and four buffers carry it down the channel that
lane 0's own logic uses at x = 423 um. Its worst path is now the base's
own error logic through the AO31's other input.

Each run was ``make eco2-top`` (8 threads). The first row is the build's
run of the script of commit ``865480c``, and the last is the script of
commit ``936c76a``, followed by ``make eco-equiv-final-top`` and ``make
eco-limits REV=eco2``. That run was made before the script's comments were
reworded for the commit, and a second run of the committed script wrote
the same DEF and netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells added
     - Moved, resized
     - Router violations
     - Touched setup, after
     - Touched hold, after
   * - as for ``5846954``
     - 89
     - 0, 5
     - 0
     - -94.6 (err_q[0]), -24.0 (err_q[1])
     - +28.4
   * - nearest copy by its net, tapped and buffered
     - 94
     - 0, 11
     - 0
     - -15.1 (err_q[0])
     - +29.5
   * - first-reaching copy, along the base's way
     - 127
     - 0, 13
     - 0
     - +46.2 (err_q[0]), +54.0 (err_q[3]), +73.7 (err_q[1]), +87.9
       (err_q[2])
     - +28.2

In the last run the 13 resized cells are 11 buffers and inverters of the
run's chain and lane 1's OA211 and AO32, swapped in place to SLVT. The netlist is equal to the
eco2 RTL, and ``make eco-limits REV=eco2`` passes with 127 of at most 373
cells added (0.34%), none moved, and four new clock sinks. The script's
worst setup on the whole top is -13.5 ps at ``rsp_valid`` and -6.7 ps at
``req_ready``, which the base's own route stage reads at the same figures.
The script's hold is +10.6 ps, also on a base path.

Results
-------

Script figures are from each script's own extraction, in ps, slow corner
for setup and fast for hold. "Touched" is the worst path through the
changed nets, on the base route and after the change.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Moved, resized
     - Router violations
     - Touched setup, before / after
     - WNS after
     - Hold after
     - Equivalence with the revision's RTL
   * - tl1_slice (eco1)
     - 10 of 63,647
     - 0, 0
     - 0
     - +19.0 / +19.0
     - -7.5
     - +5.3
     - equivalent
   * - tl1_seq (eco2)
     - 39 of 4,593
     - 0, 32
     - 0
     - +13.3 / +9.0
     - +5.5
     - +9.0
     - equivalent
   * - tl1_top (eco2)
     - 99 of 37,654
     - 0, 9
     - 0
     - +330.1 / +17.3
     - -46.1 (the base's)
     - +12.2
     - equivalent

The cell counts leave out fill, decap and taps, as ``make eco-limits
REV=eco2`` does, and every one of its rules passes at every level: at most
636, 45 and 376 cells may change, the outlines, old pins, macros and clock
trees are as in the base, the sequencer gains exactly its four
``commit_lane_err`` pins and five clock sinks, and the top four sinks and
no pin. ``make eco-limits REV=eco1`` passes as well. The sequencer's 39
cells are 0.85% of its instances, close to its limit of 45.

Sign-off of the revisions
-------------------------

Each run was ``signoff run signoff/tl1_LEVEL_ecoN.toml --only
slack,electrical,frozen,equiv -j 4`` on the databases above, in the
sign-off command's own folders build/so-eco-LEVEL-ecoN. tl1_slice_eco2
reads the same slice database as tl1_slice_eco1 with the eco2 tree's
constraints and design file.

.. list-table::
   :header-rows: 1

   * - Configuration
     - slack
     - electrical
     - frozen
     - equiv
   * - tl1_slice_eco1
     - fail: setup -6.7 ps on 6 fill-data inputs, hold +3.6 ps, as the base
     - fail: 40 scan-enable pins up to 343.5 ps, ``dw_valid`` without a
       buffer, as the base
     - pass (an ``--only frozen`` run after the except list was emptied)
     - pass
   * - tl1_slice_eco2
     - fail: the same figures as tl1_slice_eco1
     - fail: the same as tl1_slice_eco1
     - pass
     - pass
   * - tl1_seq_eco2
     - pass: setup +11.7 ps, hold +8.4 ps
     - pass
     - pass
     - pass
   * - tl1_top_eco2, layout of ``5846954``
     - fail: setup -48.7 ps on 50 of 9,811 endpoints (-300.2 ps in all),
       every one a path of the base (``reg_clk_en`` into the register
       clock's gate, the fill bus into slice 0); hold +8.1 ps
     - pass
     - pass
     - pass
   * - tl1_top_eco2, layout of ``3cee485``
     - pass once the pending row went: setup +0.8 ps, hold +8.3 ps
     - pass
     - pass
     - pass

At the top the base's own partial run on the layout of ``5846954`` read
-48.7 ps on 53 of 9,803 endpoints (-318.7 ps in all), and no endpoint of
the change missed there. On the rebuilt top (the last row, folder
build/so-eco-top2, from commit ``936c76a``) the worst setup is +0.8 ps at
``u_slice0/dw_data[24]``, a fill-bus path of the base, and the change's
own endpoints read +20.6 ps at ``err_q[0]`` and +52.0 ps at ``err_q[3]``.
Its hold is +8.3 ps on the fill port's inputs. The slack check of that run
still failed, on the pending row for this configuration alone::

   fail pending/*: nothing fails under the pending row tl1_top_eco2:slack: remove the row

The row was removed, and an ``--only slack`` run with it gone (folder
build/so-eco-top2-slack) passed all 42 items with the same figures.

The sequencer of eco2 meets setup by 11.7 ps where the base read 12.3 ps,
and its electrical check passes.
Earlier runs of the same configurations on the scripts' first versions
failed as described in the sections above (the sequencer's port buffers,
the top's slew and the error flops' setup).

The [frozen] tables list exactly what the check flagged when it was run
with no exceptions: on the sequencer the four new ports (pins and ports)
and five new clock sinks, at the top the four new flops of bit 4. On the
slice it flagged nothing, and the earlier list (``eco1_*``, ``FILLER_*``)
failed as names that match no change, so the slice's configurations have
no list. Added gates and the fill that a script takes out and puts back
are not counted by any kept item.

The revisions on the integrated base
------------------------------------

The slice's and the sequencer's scripts were run again unchanged on the
integrated base of commit ``4e5f348`` (slice layout of ``b66102f``,
sequencer of ``5846954``), and the same partial runs made of them:

.. list-table::
   :header-rows: 1

   * - Configuration
     - slack
     - electrical
     - frozen
     - equiv
   * - ``tl1_slice_eco1``
     - open: -4.1 ps on ``dw_valid`` into ``write_valid_q``, the base's own
       miss
     - pass
     - pass
     - pass
   * - ``tl1_seq_eco2``
     - pass: setup +11.7 ps, hold +8.4 ps
     - pass
     - pass
     - pass

``make eco-limits REV=eco1`` and ``REV=eco2`` pass every rule on these
databases, and ``make handoff REV=eco2`` builds the delivered revision's 29
files from them and from the top's database above.

Not run or not met
------------------

* ``tl1_seq_eco1`` and ``tl1_top_eco1`` have no run on this layout. They
  hold the base's sequencer and top layout to the revision's bench, and
  this record ran no function check.
* No whole sign-off run of a revision was made, so DRC, LVS, IR drop,
  antennas, the bench on the netlists and the level check are unjudged.
* The slice's misses are the base's own and stand in signoff/pending
  under the revision's name as well.
* On the layout of ``3cee485`` the script's own timing reads -13.5 ps at
  ``rsp_valid`` and -6.7 ps at ``req_ready``, as the base's route stage
  does, where sign-off reads every endpoint met. The gap lies in the
  base's output budgets and was not looked into here.
* The shift mode was timed only by sign-off's slack check, which covers
  the new chain links.
