==========================
Ucluelet-LLC design review
==========================

The specification of Ucluelet-LLC was reviewed against the requirements before any design work,
by working concrete cases through it and recomputing its budgets. A second review of it followed.
Every finding below showed a failing case, and the specification was fixed for each. No
requirement was eased. The fixes are part of the Ucluelet-LLC specification, and each finding is
covered by the test or run named in the last column. A name of the form test=NAME is a run of the
top-level testbench, and the message and pipeline models are the two Murphi models that
``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Same-set requests A, B and C issue in cycles 0, 1 and 2. C's state read is sampled on the
       edge that writes A's state, and a one-entry bypass covers only B, so C misses A's U(0) and
       is served without a recall. The same gap in the P1 address compare gives one line two MSHRs
       and two ways.
     - serious
     - Two bypass registers hold the writes of n-1 and n-2, with the set compares made in P2 and
       registered. MSHR, recall, writeback-buffer and merge allocations by n-1 and n-2 are
       compared directly.
     - test=review_pipeline, and the pipeline model
   * - R2
     - With registers at the macro input pins as well as sampling at the end of the computing
       stage, the first read-hit beat leaves in cycle 8 or 9, not 7.
     - serious
     - One timing model. A macro samples its inputs at the edge ending the stage that computes
       them, and its outputs are registered at the pins. First beat in cycle 7.
     - test=workload, FIGURE read_hit_latency_cycles
   * - R3
     - Two misses to one set before the first fill pick the same invalid way. The second fill
       overwrites the first line while a core still holds it, and a write miss's data is lost.
     - serious
     - The victim way is marked P at P3. A way in P is never hit and never a victim, the fill
       clears it, and a requester whose masked ways are all in P replays.
     - test=review_pipeline
   * - R4
     - Byte writes W1 and W2 to one beat in consecutive cycles. W2 reads before W1's merge is
       written and writes the old byte back, and reads one to three cycles after a write get old
       data.
     - serious
     - A request to a line with a merge in flight replays until the merged beat is written. The
       merge writes back in the issue cycle four after its own, which is always left idle.
     - test=review_pipeline
   * - R5
     - With an eight-beat response queue and a registered rsp_ready, read hits reach 8 beats in 9
       cycles (1.71 GB/s). Fills and write acknowledgements were not charged, so beats are lost
       with rsp_ready low.
     - serious
     - Ten-beat response queue. Every response-producing operation is charged at P0 with beats in
       flight. Fills wait in the fill buffer and mem_fill_ready falls when it is full.
     - test=workload, FIGURE read_hit_gbps, and test=backpressure
   * - R6
     - Seven requests on open misses overflow a four-entry replay queue, or spinning entries take
       every issue slot. A miss or writeback quota of zero leaves entries with nothing to wait for
       and stops every core.
     - serious
     - Eight-entry replay queue woken by the awaited event. A new request is picked only while
       free entries outnumber the requests in P1 to P3 that could replay. Zero quotas cannot be
       written.
     - test=review_pipeline and test=quotas, and the pipeline model
   * - R7
     - A partial write into a word with a double-bit error, its eviction, or a fill with
       mem_fill_err writes fresh check bits, so later reads return bad data with rsp_err low.
     - serious
     - Poison is stored instead, mem_wb_err carries it to memory, reads of it return rsp_err, and
       an error-injection register reaches these cases from the ports.
     - test=errors
   * - R8
     - rst_n alone in mid-traffic. A stale fill for MSHR 0 is installed as a new line, the memory
       controller takes the next writeback's beat 0 as an old beat 1, and nothing triggers the
       configuration resend.
     - serious
     - rst_n is defined as the reset of the chip's whole core clock domain, memory controller
       channel state included. The core domain's ready level, synchronised into hclk, starts the
       resend, and req_ready waits for the configuration.
     - test=reset_core and test=reset_minimum
   * - R9
     - After the first change, a partition at its occupancy quota whose mask moved away from its
       lines has no own valid line in the mask, and only its blocked requests could lower its
       count.
     - serious
     - The first change falls back when no own valid line lies within the mask. R17 settles the
       fallback as an uncached fill.
     - test=review_coherence in the base design, planned on the changed netlist
   * - R10
     - A 0.3 to 0.5 ns lead of the macro clocks plus about 0.35 ns of register spread exceeds the
       0.6 ns skew limit over all sinks.
     - serious
     - Tree balanced over all sinks, any macro lead under 0.2 ns, macro input hold met by delay
       cells sized from STA.
     - planned: skew and insertion-delay script after clock tree synthesis, every sink and corner
   * - R11
     - With the tag and state pairs north of the spine, about 800 north-south signals share a
       370 um gap on Metal2 and Metal4, 72 to 87% of its usable tracks before local wiring.
     - moderate
     - The state pair moves to the top of the west column and the tag pair to the top of the
       east column, leaving the spine clear.
     - planned: global route of the first placed floorplan, overflow and spine congestion
   * - R12
     - A partition's mask is way 0, which holds line X. A partial write to X issues in cycle 0 and
       writes its merge at the end of cycle 8. A read of line Y in the same set issues in cycle 1,
       misses and evicts X from cycle 5, before the merge. Memory gets the old bytes and the
       acknowledged write is lost.
     - serious
     - A way with a merge in flight, including merges started by the three preceding
       operations, is no victim. If no masked way remains, the request replays until the merge is
       written.
     - test=review_pipeline, and the pipeline model
   * - R13
     - A read's beats wait behind a low rsp_ready while another core's RD_UNIQUE sends an
       INVALIDATE at once. The reader ignores it, then installs stale data as S. Nothing reports
       that an INVALIDATE has been done, so a writer may get U while old copies remain.
     - serious
     - A snoop leaves only after the response beats ahead of it when it was created, which
       include every earlier response of its line, and a request to a line with a queued snoop
       replays. snp_ready means every core in the mask has acted. A RD_UNIQUE response and a
       write acknowledgement that sent an INVALIDATE are held until its transfer. The message model
       refined the first form of this fix, which waited for every earlier charged beat and
       deadlocked.
     - test=review_coherence, and the message model
   * - R14
     - A miss in cycle 0 evicts dirty line V at P3. A read of V in cycle 1 compared with the
       writeback buffer before V entered it, misses and reads memory before V's data has left. In
       reverse, a request matches an open MSHR in P1, the fill closes it before P3, and the
       request waits for an event that has passed.
     - serious
     - Writeback-buffer, merge and recall allocations by n-1 and n-2 are compared like MSHR
       allocations. A request whose event happened between P1 and its entry into the replay queue
       is entered as already woken.
     - test=review_pipeline, and the pipeline model
   * - R15
     - A WRITE leaves X dirty in I. Core c reads X unique and evicts it unchanged with
       wbk_dirty = 0. Setting dirty to wbk_dirty clears the bit, so the later eviction sends
       nothing to memory and the written data is lost.
     - serious
     - A core writeback leaves dirty as dirty OR wbk_dirty.
     - test=review_coherence, and the message model
   * - R16
     - A fixed check pattern for poison is the correct code of 1 in 256 data words and a
       single-error syndrome for 72 in 256, so about 28% of poisoned words read back as good or
       corrected.
     - serious
     - A poisoned word stores its own check bits XOR 0x03, an even-weight syndrome that is no
       column of the code, so it reads uncorrectable for any data.
     - test=errors
   * - R17
     - With the first change, a partition at its quota that owns no line in a set falls back to the
       base victim choice and evicts another partition's line. With a quota below the number of
       sets, this is the normal case, and a partition with a quota of 64 grows to 256 lines.
     - serious
     - The miss is served uncached. The fill goes to the response with rsp_nocache = 1 and is not
       installed, and a WRITE goes on to memory through the writeback buffer. rsp_nocache exists
       from the base design on.
     - planned on the changed netlist
   * - R18
     - After power-up the tag array holds no codewords, and the sweep after rst_n clears only the
       state array. A miss that reserves an invalid way leaves that way's old tag in place until
       the fill, and the lookups of the set check the tags of reserved ways. A clean part then logs
       tag errors, raises CE_COUNT or UE_COUNT and asserts ahb_irq. From random starts, every
       bench run showed it, with up to about 200 errors (test=quotas, seed 11, cycle 6192:
       CE_INFO 0x80000015, CE_ADDR 0x001a4ad6).
     - serious
     - Fixed after the RTL freeze, as its first change: in the same 256 cycles as the state sweep
       after rst_n, every way of both tag macros is written with tag 0 and its check bits, so a
       way that was never filled reads as a clean tag. An injection armed during the sweep waits
       for the first fill.
     - every bench run from a random start, without the tag step
