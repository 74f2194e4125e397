--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -327,8 +327,9 @@
    * - Two missing lines in one pass
      - The line of the lower lane is filled first. The other is filled when
        its replay misses again.
-   * - A fill to the set of a hit between the hit's lookup and its re-check
-     - The hit is replayed (fill race). It is not a fault.
+   * - A fill to the way of a hit between the hit's lookup and its re-check
+     - The hit is replayed (fill race). It is not a fault. A fill to another
+       way of the hit's set does not race the hit.
    * - A re-check fault and an older miss
      - The older event is handled first. The miss's fill is requested only
        if the missing lookup and every older lookup passed their re-check.
@@ -394,21 +395,23 @@
 
 Let a hit's lookup read the primary tags in cycle t, so that its re-check
 reads the shadow tags in cycle t+4. A fill whose shadow write takes effect in
-cycle t+1, t+2 or t+3 (offsets 1, 2 and 3 of the window) and writes the set of
-the hit races the hit, and the hit is replayed. A write that takes effect in
+cycle t+1, t+2 or t+3 (offsets 1, 2 and 3 of the window) and writes the way
+that the hit matched, in the hit's set, races the hit, and the hit is
+replayed. A fill to another way of the same set does not race it. A write that takes effect in
 cycle t or t+4 does not race it. The shadow write of a fill takes effect four
 cycles after its primary write, and the first replayed lookup after a fill
 reads the primary tags in the same cycle as the primary write takes effect.
 That lookup, which is the oldest undone line of the quad that missed, is at
 offset 4 and is not raced. The second, third and fourth replayed lookups fall
 at offsets 3, 2 and 1 of the fill's window, and each of them that hits the
-filled set is raced. So a hit on another way of the filled set, behind the
-missed quad in the replay, is raced under this rule and would not be under
-the late change, and the difference shows in CNT_RACE and in the order of
-fills and responses.
-
-The late change to this rule (a race only when the fill replaces the hit's own
-way) is not part of this revision.
+filled way is raced. Such a hit reads the line that the fill has just brought
+in, for example a younger quad's lane in the missed line. A hit on another way
+of the filled set, behind the missed quad in the replay, is not raced.
+
+This rule is the late change to the fill race (ECO 1). The frozen revision
+raced every hit on the filled set, whatever its way, so the two revisions
+differ in CNT_RACE and CNT_REPLAY and in the order of fills and responses,
+never in the data returned.
 
 A raced hit that also fails its re-check is a fault, not a race.
 Invalidations are not fills and race nothing.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1350,6 +1350,11 @@
 hit's way in registers beside the race compare. The change adds a 3-bit compare
 on each port. The tag strip keeps room for 10% more cells.
 
+In the revisions with ECO 1 the race term of each port is also gated by the
+equality of ``stage_way[4]`` (the way that the primary lookup matched) and
+``shadow_write_way`` (the way of the fill held through its window). No flop or
+port is added.
+
 ECO 2 returns a quad that faults again on its replay with its lanes' error bits
 set, and sets a sticky, maskable interrupt bit. The bits it needs are reserved
 now.
