--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -104,9 +104,10 @@
    * - ``rsp_err``
      - out
      - 4
-     - Bit i is high when lane i's word had an uncorrectable error or was
-       filled from a beat with an AXI error response. The data are then not to
-       be trusted. It is low for lanes that are not valid.
+     - Bit i is high when lane i's word had an uncorrectable error, was
+       filled from a beat with an AXI error response, or failed its tag
+       re-check a second time (section Tag re-check). The data are then not
+       to be trusted. It is low for lanes that are not valid.
 
 .. list-table:: Fill port, AXI4 read master (east edge, ``clk``)
    :header-rows: 1
@@ -330,6 +331,9 @@
    * - A fill to the way of a hit between the hit's lookup and its re-check
      - The hit is replayed (fill race). It is not a fault. A fill to another
        way of the hit's set does not race the hit.
+   * - A second re-check fault of one quad
+     - The lanes of the failing lookup are answered with ``rsp_err`` high.
+       Nothing is replayed for it.
    * - A re-check fault and an older miss
      - The older event is handled first. The miss's fill is requested only
        if the missing lookup and every older lookup passed their re-check.
@@ -384,11 +388,33 @@
 
 When both lookups of one pass fail, the set of port 0's lookup is
 invalidated, and port 1's slice joins in only when the two lookups have the
-same set number. Otherwise port 1's line is left as it was. It fails its
-re-check again on the replay, once port 0's line has been filled again, and
-is invalidated then. CNT_FAULT counts each pass that fails once, so such a
-quad adds 2 to it with different set numbers and 1 with equal ones. The data
-of every lane are correct in both cases.
+same set number. With equal set numbers both lines miss on the replay and are
+filled again, CNT_FAULT adds 1 and the data of every lane are correct. With
+different ones port 1's line is left as it was, and its lookup fails its
+re-check again on the replay, once port 0's line has been filled again. That
+is a second fault (below). Port 1's lanes are answered with ``rsp_err`` high
+and undefined data, IRQ_STATUS bit 4 is set, CNT_FAULT adds 1 in all, and
+port 1's set is not invalidated.
+
+A quad that has had a fault is marked until it is answered. When a lookup of
+a marked quad hits in the primary copy and fails its re-check again (a second
+fault), its lanes are not replayed. They are answered with ``rsp_err`` high and
+undefined data, and IRQ_STATUS bit 4 is set. A second fault is not a fault in
+any other respect: issue does not stop, nothing is invalidated or replayed,
+and CNT_FAULT, CNT_REPLAY and IRQ_STATUS bit 2 do not count it. The
+error-correction counters and IRQ_STATUS bits 0 and 1 count the word read
+for a second-fault lane like any other. The other lanes of the quad are
+answered as usual. A lookup of a marked quad that missed in
+the primary copy and fails its re-check is a fault as before, and a marked
+quad's fill race is replayed as before. Because the set is not invalidated,
+the next quad that hits the same line faults once and has it filled again.
+
+For example, let lanes 0 to 2 of a quad hit line A and lane 3 hit line B,
+whose shadow tag was filled with an injected flip. Lane 3's lookup faults, B's
+set is invalidated and the quad is replayed, so that lane 3 misses and B is
+filled again. If a second injection flips B's shadow tag in that fill, lane
+3's next lookup faults again, and the quad is answered with ``rsp_err`` equal
+to 4'b1000 and correct data in lanes 0 to 2.
 
 Fill race
 ~~~~~~~~~
@@ -451,13 +477,15 @@
      - RW1C
      - Sticky event bits, each cleared by writing 1. Bit 0 UNCORRECTABLE: a
        lane was returned with a double error. Bit 1 POISON: a lane was returned
-       poisoned without a double error. Bit 2 FAULT: a re-check failed. Bit 3 FILL_ERROR: a fill beat
-       had SLVERR or DECERR. Bit 4 is reserved for the second-fault change.
+       poisoned without a double error. Bit 2 FAULT: a re-check failed and caused a replay. Bit 3
+       FILL_ERROR: a fill beat had SLVERR or DECERR. Bit 4 SECOND_FAULT: a
+       quad failed its re-check a second time and was answered with
+       error-marked lanes.
    * - 0x014
      - IRQ_MASK
      - RW
-     - Bit i enables bit i of IRQ_STATUS onto ``irq``. Bits 3:0 are
-       implemented, reset 0. Bit 4 is reserved.
+     - Bit i enables bit i of IRQ_STATUS onto ``irq``. Bits 4:0 are
+       implemented, reset 0.
    * - 0x020
      - CNT_CORRECTED
      - RO
@@ -473,7 +501,8 @@
    * - 0x02C
      - CNT_FAULT
      - RO
-     - Failed re-checks that caused a replay.
+     - Failed re-checks that caused a replay (second faults are not
+       counted).
    * - 0x030
      - CNT_RACE
      - RO
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -183,7 +183,7 @@
    * - 41
      - First pass: the lane was served by the quad's first pass
    * - 42
-     - Reserved for the second-fault change (replayed after a fault), written 0
+     - Reserved, written 0 (see Late changes designed in)
    * - 45:43
      - Reserved, written 0
 
@@ -1384,6 +1384,18 @@
 No input is built for the response override now, because synthesis would sweep
 away a tied-low input. The ECO adds the OR gates and the sequencer's port.
 
+ECO 2 as built does not use queue bit 42. Only the head quad ever reaches its
+re-check, so one flop beside the done bits (``head_faulted``) marks it from
+its first fault to its commit, where a bit in the queue would need a second
+write into the macros and a copy in every pass record. The sequencer gains
+the output ``commit_lane_err`` (one bit a lane, registered with
+``commit_lane_en``), which the response register ORs into the lanes' error
+bits. The register file takes its OR as the event of IRQ_STATUS bit 4, through
+the same event register as the other status bits, and IRQ_MASK gains bit 4.
+The second fault is taken out of the slices' fault inputs before they reach
+the sequencer's existing logic, so that it neither stops issue nor
+invalidates. The sequencer gains five flops and the top four.
+
 
 Verification
 ------------
