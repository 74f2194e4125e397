Glasgow-TL1
===========

Glasgow-TL1 is the ECC-protected texture L1 cache of an automotive safety GPU,
built in ASAP7 at 1.41 GHz. It serves one quad of four texel-word requests a
cycle, 1,024 bits of data, from 64 KB of lines with two SEC-DED codes on every
word and a shadow re-check on every tag lookup.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   budgets
   integration
   design_review

The specification holds the sizes, memories, clocking, floorplan, budgets and
verification plan. The interface fixes what is seen at the ports and registers,
and the microarchitecture the partitions and the cycle timing between them. The
partition budgets split each cycle between the partitions and the top's wiring.
The integration notes are for the chip team, and the design review lists the
plan's findings with the tests that cover them.
