Slice: minimum port delays, re-check result pins and the bank channels' grid
============================================================================

The whole sign-off run of the slice on the layout of commit ``7140284``
missed setup by 20.5 ps at SS on 71 input registers and by 9.4 ps on the
``rc_fault`` outputs, one slew pin and the static IR drop
(runs/signoff_whole.rst). This record covers the changes made against the
first two and a trial against the third.

Causes
------

Input registers. Every partition port had a minimum delay of 0 ps, so hold
repair at FF had to make up the whole fastest launch and top wire with
delay cells inside the slice. At SS those cells cost setup::

    Startpoint: lk_tag[36] (input port clocked by clk)
      0.5380    0.7422 v input external delay
      0.0205    0.7644 v input7428/Y (BUFx2_ASAP7_75t_L)
      0.0200    0.7844 v hold10778/Y (HB1xp67_ASAP7_75t_SL)
      0.0771    0.8615 v hold13407/Y (HB4xp67_ASAP7_75t_L)
     -0.0205   slack (VIOLATED)

Measured flat at FF on the routed levels, the earliest lookup bit reaches a
slice 20.0 ps after its mean clock arrival, and the earliest fill bit
8.1 ps (doc/budgets.rst, section Minimum delays).

Re-check results. ``rc_fault`` and ``rc_race`` are registered beside the
shadow compare, at x = 63 to 75 um, and their pins closed the lookup group
at the east end of the north edge, at x = 197 um. The 125 um between them
took three inverters and a buffer, and the path needed 151 ps of its
140 ps. The registers' inputs had 7 ps and -2 ps of setup slack, so moving
the registers east was no cure.

IR drop. The drop peaks at the repair buffers of the west bank channel's
north row, midway between the M6 pins (11.3 um pitch), so most of it is on
the M5 straps between two M6 pairs.

Fixes
-----

* Minimum input delays from the fastest launch and the shortest top wire at
  FF, less 5 ps, and a launch floor for the outputs, in both modes of the
  slice and the sequencer (doc/budgets.rst). The sign-off configuration of
  both partitions carries the same figures, since its sdc check held every
  minimum delay to 0 ps.
* The re-check result pins open the lookup group, 85 um further west, at
  x = 113 to 116 um. The top's wire to the sequencer grows by as much.
* Trial, taken back: M5 pairs at 2.7 um in place of 5.4 um in both bank
  channels (76 pairs in place of 70). The detailed route of that layout
  stalled at about 390 violations after 47 minutes (iteration 11), where the
  layout without it had reached none by iteration 9. The bank channels'
  M5 tracks carry both rows' read data and the write data, so the grid
  cannot take them there.

Results
-------

Slack at the clock tree stage (the router's estimate at SS and FF, before
detailed routing), from ``make cts-slice``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Worst setup ends
   * - scripts of ``7140284`` (minimum delays 0 ps)
     - -58.2
     - -789.2
     - 2.7
     - ``rc_fault``, ``rc_race``, then ``look_set`` at -36.2
   * - ``01c29bf`` (new budgets, pins, denser bank-channel grid)
     - -9.5
     - -26.4
     - 6.3
     - ``rc_race``, ``rc_fault``
   * - ``8c20279`` (new budgets and pins)
     - -3.2
     - -6.1
     - 3.8
     - ``rc_race[0]``, ``rc_fault[0]``, then ``dw_check`` and ``dw_data``
       at 0 to +3 ps

After detailed routing and the repair on extracted wires (``make
final-slice``, the route stage's own extraction, ``reports/route_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Router violations
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
   * - scripts of ``7140284``
     - 0
     - -29.3
     - -548.4
     - 4.2
   * - ``8c20279``
     - 0
     - -7.4
     - -43.5
     - 5.3

On ``8c20279`` the worst ends are ``dw_data`` inputs (-7.4 ps), whose
minimum delay of 3 ps still leaves hold cells on them, and ``lane_data``
registers (-2.8 ps). The ``lk_*`` inputs and ``rc_*`` outputs are no longer
among them.

The sequencer was rebuilt on its new constraints (``make final-seq`` on
``6623a66``) and its sign-off timing checks passed (``signoff run
signoff/tl1_seq.toml --only slack,electrical,clocks,sdc -j 4`` on
``b4f3ec2``): setup +11.0 ps at SS and hold +9.1 ps at FF, against +9.6 and
+5.5 ps on the layout of ``7140284``.

What is open
------------

* The slice of ``8c20279`` routed, but its sign-off (``slack``,
  ``electrical``, ``ir``) was not run by the end of this work.
  At the clock tree stage the ``rc_*`` outputs missed by about 3 ps,
  because placement moved the port 0 registers west with their pins, to
  x = 46 and 49 um; after routing they are not among the worst ends.
* Flat hold at FF on a top rebuilt on these partitions (``make final-top``,
  then ``make flat-timing``) was not run, so the minimum delays are not yet
  proved on the flat design.
* The slice's minimum period seen at the top (18.1 ps over the clock) comes
  from the write-data nets. ``write_data_q`` drives the same bit of all
  eight data macros through one buffer, and in the route stage's own
  extraction that net carries 134 fF with 1,126 ps of slew at
  ``wd_in[60]``, against 320 ps at every cell pin. The macros' Liberty sets
  no slew limit on their pins, so design repair never buffers these nets.
  A slew limit on the whole design in the slice's constraints would make it
  do so. It was not added, since it is not a port budget.
* The slew pin ``load_slew12192/A`` (428 ps) is on a half-select net of
  lane 0 whose route carries 37.8 fF over a 37 um span. It was not changed.
* The static IR drop stays at 0.98% (VDD) and 0.86% (VSS) against 0.6%.
  The router's own drop analysis on the layout of ``7140284`` reads 1.28%
  and 1.12% but peaks at the check macros' supply terminals, not where
  sign-off finds it, so it cannot stand in for sign-off's check here.
