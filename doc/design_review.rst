Glasgow-TL1 design review
=========================

Before any design work the plan was reviewed by readers who had no part in
writing it and had only the statement of work and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults that
they could show. Their findings are R1 to R12. A second review of the miss and
replay rules and of the reset scheme added S1 to S4. The plan was fixed as the
table says, and the Glasgow-TL1 specification, interface and microarchitecture
carry the fixes. All failing cases were found by reasoning. The last column
says which covering test or run has been run, on which commit, and what is
still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With issue stopped until both tag copies were written, a miss registered
       in cycle m gave a primary tag write at m+7 and a shadow write at m+11,
       after all older re-checks and before any newer lookup. No hit could ever
       meet a fill in its window, so the race compare was dead logic, and the
       base rule and ECO 1 could not be told apart.
     - high
     - Replay resumes as the primary tag write takes effect, so the replayed
       lookups behind the missed line fall at offsets 3, 2 and 1 of the shadow
       write's window after each miss. The register file counts races. As first
       built, the first replayed lookup (always the missed line, on the filled
       way) read the primary one cycle later and was raced at offset 3 under
       both rules, and its replay squashed every younger race, so the two rules
       still looked alike at the ports (found by the testbench's author). The
       first replayed lookup now reads the primary in the cycle of the write,
       at offset 4, and is not raced.
     - Testbench run race, shadow writes at offsets 0 to 4, same way and other
       way, on the base and the ECO 1 revision. At commit df6bddf the oldest race was always the missed line on its own way, so the rules looked alike. After the replay timing change (5622575) the race run passes at commit 11bced4 with hits on other ways and on the missed line at offsets 3, 2 and 1, each the oldest race of its replay; a scratch copy of the RTL with the late change's compare fails it. The ECO 1 revision's race run (eco/eco1, applied by ``make eco-tree REV=eco1``) passes at 8, 4 and 2 ways, and the base bench fails its race run on the ECO 1 RTL, as the ECO 1 bench does on the base RTL.
   * - R2
     - One shadow tag bit of a resident line flips. Each hit on the line fails
       its re-check, replays, reads the same flops and fails again. No miss
       occurs, so nothing repairs the tag, the queue fills and ``req_ready``
       stays low. A flipped primary valid bit ends the same way.
     - high
     - On a re-check fault the sequencer invalidates the set in both copies
       before the replay. The replay misses and the refill rewrites both
       copies.
     - Testbench run recheck, an injected shadow-tag upset on a resident line.
       The data are right after one refill and the watchdog stays quiet.
       Passes at 8, 4 and 2 ways (commit 6018131).
   * - R3
     - At 2 ways, one quad has lanes in three lines of one set (word addresses
       0x050, 0x151, 0x252). Each fill evicts a line that a whole-quad replay
       needs again, and the quad does not complete under any replacement
       policy.
     - high
     - Lanes that hit and pass their re-check are marked done and held in the
       response register. A replay issues only the lanes that are not done.
     - Testbench run livelock at each supported WAYS, and the pipeline model at
       one set, two ways and three lines. Passed at commit df6bddf; the pipeline model passes (model/FINDINGS.rst).
   * - R4
     - ``reg_clk`` on its own pin with a small local tree (about 70 ps) against
       a balanced ``clk`` tree of about 660 ps. A ``clk`` to ``reg_clk`` path
       has 709 - 590 = 119 ps before clock to output, setup, uncertainty and
       derates, which is -39 ps with no logic. The return path needs about 600
       ps of hold delay.
     - high
     - ``reg_clk`` is made inside as a gated branch of the ``clk`` tree
       (``tl1_icg``), enabled by the phase input ``reg_clk_en``, and declared
       as a generated clock. The tree builder balances it with ``clk``.
     - Flat timing after the clock tree (``make flat-timing``), ``clk`` to
       ``reg_clk`` setup at SS and hold at FF. On the routed levels built
       from the layout scripts of commit 7140284: setup +102.2 ps, hold
       +30.9 ps, ``reg_clk`` to ``clk`` setup +23.2 ps, and leaves that
       exchange data at most 19.2 ps apart. The run as a whole still fails
       setup by 18.1 ps inside the slices and on three request-register
       paths of the top; hold is met (runs/signoff_whole.rst).
   * - R5
     - ``reg_clk`` rises at ``clk`` edges 0, 2 and 4. An error flag that lives
       for the ``clk`` cycle from edge 2 is gone before edge 4 and is never
       counted, so a lone double error there sets no sticky bit and ``irq``
       stays low. Up to eight corrected halves can arrive in one cycle, and a
       one-shot written on ``reg_clk`` lasts two ``clk`` cycles and fires
       twice.
     - high
     - Counts and sticky bits are gathered in ``clk`` flops and read from
       ``reg_clk``. A one-shot becomes a single ``clk`` pulse through an edge
       detector.
     - Testbench run registers, single errors injected on both ``reg_clk``
       phases and back to back, counters and sticky bits against the
       scoreboard. Passed at commit df6bddf.
   * - R6
     - ``req_ready`` from the retry queue's free space. Behind two three-line
       quads, each second pass delays each later quad by a cycle inside the
       block, and later conflict-free hits take 11 cycles. A stream of
       three-line quads fills the queue and latency reaches about 64 cycles.
     - high
     - ``req_ready`` is low while the held quad needs another pass, while issue
       is stopped, while the queue is full and in reset. Quads wait outside the
       block.
     - Testbench run workload, latency of each quad in a stream with three-line
       quads inserted, all at most 10. Passed at commit df6bddf: every conflict-free hit at most 10.
   * - R7
     - The crossbar had two stages in one part of the plan and one in another.
       A three-line quad issues its second pass at edge 2 and would reach the
       response register at edge 11 with two stages.
     - medium
     - One crossbar stage. Two-pass quads are budgeted at 10 cycles, and
       ``hit_latency_cycles`` is the largest latency over one- and two-pass
       conflict-free hits.
     - Testbench run workload with three- and four-line hits in the stream,
       ``hit_latency_cycles`` at most 10. Passed at commit df6bddf: 1,000 and 10.
   * - R8
     - The poison bit lay outside both codes. One upset cleared poison on a
       word filled with SLVERR, both syndromes stayed zero and bad data came
       back with ``rsp_err`` low. The opposite flip on a good word made a
       single error look uncorrectable.
     - medium
     - Poison is a data bit of the upper code, which becomes (138,129) with the
       same nine check bits. The two spare check-word bits are tied low.
     - Testbench run ecc, a single flip at each of the 21 check-word bits on
       clean and on poisoned words. The data are corrected and ``rsp_err``
       equals poison. Passed at commit df6bddf: every one of the 277 stored bits flipped.
   * - R9
     - A slice of 229 x 132 um. Two macro rows take 93.6 um and the south rows
       14 um, which leaves 24.4 um for the tag strip. Its 8,448 flops with
       their read muxes and compares (about 4,230 um2) need about 36 um at 56%,
       so the column needs 144 um against 132.
     - medium
     - The slice is about 207 x 146 um and the die about 1,000 x 215 um, to be
       recomputed at the first synthesis. The specification, section Floorplan,
       now derives a slice core of 207 x 145.8 um.
     - Slice floorplan at the planned column, tag-strip density after global
       placement and overflow after global route. The slice's column is now
       derived from its cells (a 38 um tag strip, die 204.93 x 150.12 um);
       global route has no overflow and detailed routing ends clean, with
       setup at -56.9 ps (commit 9b690c5, runs/slice_route.rst).
   * - R10
     - A split of 2.0% at the top and 1.0% in a partition. At an estimated 1.3
       to 1.6 W/mm2, one feed point per bump on a 50 um M9 array reads about
       2.2 to 2.7% at the top, while a partition's drop is about 0.2%.
     - medium
     - 2.4% at the top and 0.6% in a partition. Each bump is modelled as points
       on the straps under its 16 um pad.
     - Top power and IR analysis with the planned feed points. Sign-off's
       ir check on the first routed top, with no partition's power counted,
       gave 0.81% on VDD and 1.03% on VSS against 2.4% (runs/top_route.rst).
       On the layout of commit 7140284, with every partition counted at its
       own run's power (630.7 mW in all), it gives 7.52% on VDD and 7.81%
       on VSS at the slices, which stays open: the top's grid over the
       partitions has to be redesigned. The sequencer's own drop is
       0.31%, the slice's 0.98% against its 0.6%, which stays open
       (runs/signoff_whole.rst).
   * - R11
     - The plan said the limits hold a level to twice its planned cells, but a
       ``cells`` of twice the plan lets the size check (1.5 times ``cells``)
       pass three times the plan.
     - low
     - ``cells`` is 4/3 of the planned count, so the ceiling is twice the plan.
     - Sign-off's size check at each level on the first netlist. Synthesis at every level is under the ceiling (runs/synthesis.rst); sign-off's size check passes at every level (runs/seq_signoff.rst, runs/slice_signoff.rst, runs/top_route.rst).
   * - R12
     - With synchronous resets behind a two-stage synchroniser,
       ``m_axi_arvalid``, ``s_axil_rvalid`` and ``s_axil_bvalid`` stay high for
       the synchroniser and retiming stages after ARESETn falls, which AXI does
       not allow. A ready output can accept a transfer while the reset is on
       its way.
     - low
     - The synchronisers assert at once (asynchronous clear, off the scan
       chains), and the synchronised reset forces low the valid and ready
       outputs of each port whose neighbour shares that reset, the AXI4 fill
       port under ``rst_n`` and the AXI4-Lite port under ``reg_rst_n`` among
       them. Under the other reset a port closes on a clock edge (S3).
     - Testbench run resets, each reset asserted in each cycle of a transfer on
       each port. No valid or ready is high after the pin of a shared reset
       falls, nor after the closing edge under the other reset. Passed at
       commit 33035e6.
   * - S1
     - At 8 ways Q0 misses line A. The fill's primary tag write takes effect in
       cycle P, Q0 is replayed at P+1 and Q1 at P+2, and Q1 misses line B,
       whose slice asks for a fill. Q0's re-check in cycle P+5 finds a race and
       replays Q0 and everything younger. If B's fill starts at once, B is
       filled into two ways and both copies hit. If the replay waits for B, the
       miss rule restarts at Q1 and Q0 is never answered.
     - high
     - The sequencer holds one fill request at a time and releases it only once
       the missing lookup and all older lookups have passed their re-check. A
       replay drops a request that was not released and restarts from the
       oldest unfinished quad. A lookup that matches two ways is a re-check
       fault.
     - Testbench run race (a replay that overlaps a younger quad's miss) and
       recheck (a double hit), and the pipeline model. Passed at commit df6bddf; the pipeline and message models pass.
   * - S2
     - At 2 ways, a quad with lines A, B and C in one set replays for ever when
       a whole pass is rejected, because the fill of C evicts A or B before
       they are done.
     - high
     - The same release rule. The fill of C is released only once A and B are
       done and held in the response register.
     - Testbench run livelock at 2 ways, and the pipeline model. Passed at commit df6bddf at 2 ways; the pipeline model passes.
   * - S3
     - The top's logic or port gating takes the synchroniser's output, which
       falls asynchronously, as synchronous data, or the top leaves reset
       before the partitions. A flop can go metastable or see the reset an edge
       late, and the top can drive a partition that is still in reset, so the
       first transfer after a reset is lost.
     - high
     - ``tl1_rst_sync``, then two ordinary retiming flops (RESET_STAGES) at
       each level, so all ``clk`` flops leave reset on one edge. Ports take
       transfers under enables built from retimed resets only. A port's valid
       and ready outputs are also gated with the synchroniser's output under
       the reset that its neighbour shares, and under the other reset the
       port closes on a clock edge and completes what it took.
     - Testbench run resets, an access in the first cycle after each reset
       ends, and the four-state simulation after reset (runs/checks.rst).
       ``make reset-fanout`` finds no flop but a first retiming stage that
       takes a synchroniser's output, at any level. The resets run also
       models each neighbour's input delay: with ``reg_rst_n`` falling a
       quarter period before an edge in a stream of hits, and ``rst_n`` before
       a register read and write, every quad and register transfer that the
       neighbour saw taken is answered. On the RTL of commit 15b1c79, whose
       ports closed at once and dropped such a transfer, that case fails
       (the quad is never answered and the master waits for its read), and
       the patches that break the clocked closing are caught by it
       (runs/reset_neighbour.rst). Passed at commit 33035e6 at 8, 4 and 2
       ways.
   * - S4
     - The AXI4-Lite port accepts a write while the ``clk`` logic that carries
       it out is in reset. The write gets OKAY and has no effect, for example
       an injection that does not arm.
     - medium
     - The AXI4-Lite ready and valid outputs are held low while either domain's
       reset is asserted or not yet released.
     - Testbench runs resets and reset_transfer, ``rst_n`` alone during
       register traffic. Passed at commit df6bddf.
