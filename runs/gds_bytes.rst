GDS without time stamps
=======================

The GDS writer put the time of writing into the library and cell headers, so
two builds of the same routed layout differed in 320 bytes, and a rebuilt
partition no longer matched the GDS that its sign-off run had read, which the
top's levels check looks for. The writer now leaves the time stamps at zero.

We built the sequencer's GDS from one ``final.def`` with each script, twice,
and compared them:

.. list-table::
   :header-rows: 1

   * - Writer
     - sha256 of the two builds
   * - With time stamps (commit ``40cbb1e``)
     - ``a9f91d86...``, ``04a0e96c...``
   * - Without time stamps
     - ``c0ad91fa...``, ``c0ad91fa...``

The two files of each pair have the same size (7,356,872 bytes), and the old
and new writers' files differ only in the header bytes. Then ``make final-seq``
on commit ``836d46a`` wrote the sequencer's GDS, and after its stamp was
removed, wrote it again some minutes later. Both gave
``5dde8106282133cb9830443fdc54519e6df103420a13b1387cc18e26e9a360ab``.

Not checked: the slice's and the top's GDS were not built twice. The top's
GDS merges the partitions' own, so it follows once they are stable.
