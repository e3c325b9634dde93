==========================
Ucluelet-LLC specification
==========================

Ucluelet-LLC is one slice of the last-level cache of a quad-core automotive safety processor. The
processor has four slices, one per core, and the interconnect sends each line to exactly one of
them. A slice holds 32 KB as 1024 lines of 32 bytes in four ways of 256 sets. It serves reads,
writes and writebacks from the coherent interconnect at up to one 128-bit beat per cycle on a
120 MHz core clock, and it reaches the memory controller over 128-bit fill and writeback channels.

The slice is inclusive of the cores' caches. Every line carries a four-bit presence vector, which
serves as the snoop filter, so snoops go only to the cores that can hold the line. The slice is
shared by four cache partitions. A partition allocates only in the ways of its own mask and is held
to its own miss, writeback and occupancy quotas, which software sets over a 32-bit AHB-Lite port.
In this document "partition" always means a cache partition, never a piece of the layout.

The block is built flat in IHP SG13G2 as one sign-off level, ``ucluelet_llc``, with 14 SRAM macros
and about 49,000 standard cells from synthesis, against an estimate of 31,000 in the requirements.
Every port, field and register is listed in the Ucluelet-LLC interface document, which also gives
the latency, throughput and ordering that can be seen at the ports.


Addresses
=========

The interconnect interleaves the four slices on address bits [6:5], so every line that reaches
this slice has one value there. We index the 256 sets with bits [14:7] and keep bits [35:15] and
[6:5] as a 23-bit tag. Keeping [6:5] in the tag lets the slice rebuild the full line address of a
victim without knowing its own slice number. Bit [4] selects the beat within the line and bits
[3:0] the byte.

================  ===========  ===========================================
Field             Bits         Use
================  ===========  ===========================================
tag, high part    [35:15]      tag bits [22:2]
set               [14:7]       set index, 256 sets
tag, low part     [6:5]        tag bits [1:0], this slice's interleave
beat              [4]          beat 0 holds words 0 and 1, beat 1 words 2 and 3
byte              [3:0]        byte within the beat
================  ===========  ===========================================

For example, address 0x1_2345_5660 has set 0xAC, beat 0 and the tag {0x2468A, 2'b11}.


Memories
========

Every macro sits behind a wrapper module. BIST inputs are tied off and A_DLY and B_DLY are tied to
1, as the datasheet recommends.

=====  ===================================  =====  ===========================================  ==============================
Array  Macro                                Count  Word                                         Address
=====  ===================================  =====  ===========================================  ==============================
data   RM_IHPSG13_1P_512x64_c2_bm_bist      8      one 64-bit word of a line                    {set, way[0]}, macro by way[1] and word
check  RM_IHPSG13_1P_512x32_c2_bm_bist      2      the four 8-bit check bytes of a line         {set, way[0]}, macro by way[1]
tag    RM_IHPSG13_1P_256x64_c2_bm_bist      2      two ways of 23-bit tag and 6 check bits      set, macro 0 holds ways 0 and 1
state  RM_IHPSG13_2P_256x32_c2_bm_bist      2      two ways of state, PLRU bits in macro 0      set, port A reads, port B writes
=====  ===================================  =====  ===========================================  ==============================

Bank b is the pair of ways with way[1] = b. It has data macros D_b0 to D_b3, holding words 0 to 3
of its lines, and check macro C_b, whose byte k holds the check bits of word k. Data is protected
by a (72,64) SEC-DED code per word and tags by a (29,23) code per way. Both codes are Hsiao codes in
which check bit i has the unit column, so a syndrome equal to a unit column marks a check-bit error,
which is corrected like any other single error.

The state of one way is ten bits.

===========  =====  ==================================================================
Field        Bits   Meaning
===========  =====  ==================================================================
valid        1      the way holds a line
dirty        1      memory does not have the slice's data
coherence    2      I (no core holds it), S (cores hold it shared), U (one core holds
                    it unique) or P (the way is reserved for a fill)
owner        2      the partition that allocated the line
presence     4      one bit per core that may hold the line
===========  =====  ==================================================================

Each set also has a 3-bit tree PLRU. The state array has no protection of its own, because the
requirements ask for none. This is listed under known limits.


Pipeline
========

Stage Pn works in cycle n after the request is registered. An SRAM macro samples its inputs at the
clock edge that ends the stage computing them, so there is no register at a macro's input pins.
Its outputs are registered at the pins at the end of the access cycle that follows. Once picked in
P0, an operation moves one stage per cycle and never stalls. An operation that cannot complete
leaves the pipeline at P3 and replays.

=====  ==========================================================================================
Stage  Work
=====  ==========================================================================================
P0     Request in the ingress register. The arbiter picks a fill, a core writeback, a woken
       replay or a new request, in that order, and the pick drives the tag macro address. A fill
       writes its tag here.
P1     Tag access. The P1 register drives the state read address. The line address is compared
       with the MSHRs, open recalls, the writeback buffer and the snoop queue.
P2     Tag SEC-DED correction and four-way compare, registered. State access, registered at the
       macro. The set is compared with the last two state writes.
P3     The state loop decides the outcome and writes the next state into port B of both state
       macros. The data command is registered.
P4     The data command drives the slot A macros (words 0 and 1 and the check word).
P5     Slot A read data registered at the macros. Slot B macros (words 2 and 3) sampled.
P6     Beat 0 SEC-DED correction into the response queue. Slot B read data registered.
P7     rsp_valid with beat 0, and beat 1 corrected into the queue. Beat 1 leaves in cycle 8.
=====  ==========================================================================================

A read hit therefore returns its first beat in cycle 7, exactly on the requirement, with no spare
cycle. A register added anywhere on the hit path breaks the latency target, so timing on that path
is met by placement, sizing and clock skew and never by another stage.

Data slots
----------

Each operation owns two data slots. Slot A is sampled at the end of P4 and uses the word 0 and
word 1 macros and the check macro of its bank. Slot B is sampled at the end of P5 and uses the
word 2 and word 3 macros. Operation n+1 uses slot A in the cycle in which operation n uses slot B,
and the two touch disjoint macros, so operations issue back to back with no bank conflict.

The check macro is read and written only in slot A. Slot B uses the check bytes held from slot A.
A whole-line write (a fill or a core writeback) computes all four check bytes in P4 and writes
them with words 0 and 1 in slot A.

==========================  ==================================================================
Operation                   Use of the slots
==========================  ==================================================================
read hit                    reads the line, both beats go to the response queue
miss with a dirty victim    reads the victim line into the writeback buffer
fill or core writeback      writes the whole line
write, whole words          writes each fully strobed word and its check byte, with no read
write, partial              reads its beat and the check word, merges the strobed bytes,
                            re-encodes and writes back in the slots of the issue cycle four
                            cycles after its own
==========================  ==================================================================

A word of a write beat is fully covered when its eight strobes are all set and partial when some
but not all are. The arbiter computes the same test at P0 and always leaves the issue slot four
cycles after a partial write idle, so its merge has the slots to itself. A write with no strobe set
writes nothing and is acknowledged like any other write.

The state loop
--------------

The state loop is the one-cycle path in P3 and the critical path of the design. It takes the
registered state read, bypasses it from the two previous state writes when the set matches, decides
the outcome, picks the victim within the requester's way mask and encodes the next state into port
B of both state macros. The state read of operation n is sampled on the same edge as the write of
operation n-2 and before the write of n-1. The two-port macro has no collision handling, so both
writes come from two bypass registers. The set compares are made in P2 and registered, so the loop
sees only a 3:1 select. Every operation in P3 writes the state word of its set, unchanged when
nothing changes, so the bypass registers always hold the last two writes.

The P1 address compares get the same treatment. A new MSHR, recall, writeback-buffer entry or
snoop allocated at P3 by operation n-1 or n-2 is not yet visible to the registered compares of
operation n, so its line is compared with the line of n directly and combined in P3. A request whose awaited
event happens between its P1 compare and its entry into the replay queue is entered as already
woken, so it never waits for an event that has passed.

Merges are tracked in the loop itself. A partial write issued in cycle m writes its merged beat at
the end of cycles m+8 and m+9, while an operation issued in cycle m+k reads its data at the end of
cycles m+k+4 and m+k+5. For k from 1 to 3 the read comes first (k = 4 is the idle slot), so the
loop keeps the set and way of the merges of n-1, n-2 and n-3. A request that hits such a way
replays until the merge is written, and the way is never a victim.

The victim is chosen among the ways of the requester's mask that are neither in P nor merging. An
invalid
candidate is taken first, the lowest-numbered one. Otherwise the tree PLRU picks among the
candidates as below. When no candidate is left the request replays.

=========  =========================================================================
PLRU bit   Meaning
=========  =========================================================================
plru[0]    1 points the victim at ways 2 and 3, 0 at ways 0 and 1
plru[1]    1 points at way 1, 0 at way 0
plru[2]    1 points at way 3, 0 at way 2
=========  =========================================================================

A half or a way that holds no candidate is skipped whatever its bit says. A served hit and a fill
update the bits on the path to their way so that they point away from it. A miss that reserves a
way leaves the PLRU unchanged.

A miss marks its victim way P, so no later request hits it or picks it, and the fill clears P. A
request whose tag matches a way in P replays until the fill of that line lands, or until the
writeback of the line that was there has landed.


Request outcomes
================

Every request leaves P3 with one of four outcomes.

=======  =====================================================================================
Outcome  Meaning
=======  =====================================================================================
serve    the request completes from the slice. A read hit returns two beats, and a write merges and
         is acknowledged with one beat
miss     an MSHR is allocated, the victim way is marked P and a memory read leaves on mem_rd.
         The response comes from the fill.
recall   the line is U in a core, the requester included. A RECALL snoop is sent and the
         request replays.
replay   the request waits in the replay queue for the event that frees it
=======  =====================================================================================

A reserved operation code (req_op = 3) is served with a one-beat error response and changes no
state.

The replay queue has eight entries. A replayed request waits there for its event and re-enters at
P0 only then, ahead of new requests. Woken entries are picked round robin, and while a woken entry
waits for response credit no new request is taken. A new request is picked only while the free
replay entries outnumber the requests in P1 to P4 that could still replay, since the queue is
written at the end of P4. Otherwise new requests of every partition wait in the two-entry request
ingress, and req_ready falls when it is full. This keeps the queue from overflowing and keeps
spinning entries from taking issue slots.

==========================================================  ==================================
Cause of a replay                                           Wakes on
==========================================================  ==================================
line has an open miss, or its tag matches a way in P        the fill of the line
line has an open recall                                     the awaited writeback landing
line has a partial-write merge in flight                    the merge written
line has a snoop still queued                               that snoop's transfer on snp
line is in the writeback buffer                             that entry drained to memory
no MSHR free, or the partition's miss quota reached         an MSHR freed
no writeback-buffer entry free for a dirty victim, or the   a writeback-buffer entry drained, or
partition's writeback quota reached                         a core writeback landing in its line
                                                            and returning its reservation
no snoop-queue entry free                                   a snoop leaving on snp
every masked way in P or merging                            a fill or a merge written
==========================================================  ==================================

Miss and writeback quotas are at least 1, so a partition's replayed requests always have an event
to wait for.

The response queue holds ten beats, its output register included. Every operation that produces a
response is charged against it at P0, counting beats still in flight.

===============================  ======
Operation                        Charge
===============================  ======
read                             2
write or reserved operation      1
fill of a read miss              2
fill of a write miss             1
core writeback                   0
===============================  ======

A request that misses or replays returns its charge at P4. A fill waits in the fill
buffer while the queue has no room, and mem_fill_ready falls when the fill buffer is full, so
rsp_ready can stall at any time without losing data. The queue is sized so that read hits to
distinct sets keep one beat per cycle on rsp while the credit of a beat that leaves returns through
the registered rsp_ready.


Coherence
=========

Cores hold lines shared (S) or unique (U). The slice records I, S or U(c) for each line along with
the presence vector. A core that holds U writes the line back when it evicts it and when it is
recalled, dirty or not, and wbk_dirty says whether its data changed.

===============  =============  ======================================================================
Request from c   Line           Action
===============  =============  ======================================================================
RD_SHARED        I or S         data, presence gains c, S
RD_UNIQUE        I or S         INVALIDATE to the other holders, data, presence is c alone, U(c)
WRITE            I or S         INVALIDATE to every holder, merge, dirty, presence cleared, I
any request      U(d)           RECALL to d, replay until d's writeback lands. d may be c itself, which
                                ignores the RECALL when its eviction writeback is already on its way.
WRITEBACK        U(c)           write the line, dirty becomes dirty OR wbk_dirty, presence cleared, I
WRITEBACK        anything else  to the writeback buffer and on to memory, slice unchanged
eviction         dirty          the slice's line to the writeback buffer, and on to memory
eviction         S              INVALIDATE to the holders
eviction         U(d)           RECALL to d. The old line stays open in the MSHR until d's writeback
                                has gone to the writeback buffer behind it.
===============  =============  ======================================================================

A clean core writeback never clears the dirty bit. For example, a WRITE to line X leaves X dirty in
state I. Core 1 then reads X with RD_UNIQUE and evicts it unchanged with wbk_dirty = 0. X stays
dirty, so its later eviction still sends the written data to memory.

A core writeback into U(c) writes the whole line, even when wbk_dirty is 0, and leaves the PLRU
alone. A core writeback of any other line, which is usually the answer to the RECALL of an eviction,
goes to the writeback buffer and on to memory whatever the tag lookup shows, even when wbk_dirty is
0, and the slice's state and data stay as they are. The old tag of an evicted line stays in the tag
array until the fill of the new line writes it, so the writeback may still find it in a way in P. A
core writeback clears every open recall of its line, whichever core sent it.

A victim in U(d) may get its RECALL after d has already written the line back on its own, and a
line can be recalled twice when a request's recall and an eviction's recall overlap. A core
therefore takes a RECALL for a line that it no longer holds and sends nothing. Writebacks have a channel of
their own, so a recall answer never waits behind a request that waits for it. The writeback
channel stalls only on a full writeback buffer or the partition's writeback quota, and the buffer
drains to memory unconditionally.

Snoop order and completion
--------------------------

A snoop must not overtake a response of its line that a core still has to receive, or the core
would ignore the snoop and then install stale data. A snoop created at P3 therefore counts the
response beats ahead of it, those already in the response queue and those of operations in P4 to
P6, and it leaves on snp only after all of them have left on rsp. Earlier responses of its line
are always among them, because a request to a line with an open miss replays and never leaves a
response still waiting for memory. The snoop queue has four entries and sends them in the order in
which they were created.

The snoop does not wait for the responses of misses that are still waiting for memory. An earlier
version of this rule did, and the message model found it deadlocks. A held write acknowledgement at
the head of the response queue waits for its INVALIDATE, the INVALIDATE waits for a fill of another
line, and that fill's beats wait behind the held acknowledgement.

While a snoop is queued, its line is not finished. A request to a line with a snoop not yet
transferred replays and wakes when that snoop transfers, and the snoops allocated by n-1 and n-2
are compared like their MSHRs. Otherwise a core could read a WRITE's new data while another core
still holds the old copy, or a stale RECALL or INVALIDATE could reach a core that has since taken
the line again.

A transfer on snp means that the interconnect has delivered the snoop and every core in snp_mask
has acted on it. For INVALIDATE the cores have invalidated their copies. For RECALL they have taken
it, and the writeback follows on wbk. The response to a RD_UNIQUE and the acknowledgement of a
WRITE that sent an INVALIDATE are held in the response queue until that snoop's transfer on snp, so
a core never receives U, or a write completion, while another core may still read the old data.


Miss unit, buffers and quotas
=============================

The miss unit holds eight MSHRs. Each holds the line address, the way reserved for the fill, the
requester's core, partition and transaction IDs, the operation, the data and strobes of a write
miss and a recall flag. A request that finds a line U(d) in another core also takes an MSHR for its
recall, which stays open until d's writeback lands. A recall is not charged to the miss quota,
because it waits only for a core writeback and reads nothing from memory. Memory reads leave on mem_rd with the MSHR
number as ID.

Fills return on mem_fill in any order between MSHRs, two beats a line with beat 0 first, and the two
beats of one fill are consecutive transfers. They are collected in a two-line fill buffer. A fill
enters the pipeline at top priority and writes tag, state and data. For a read miss its beats go to
the response queue. For a write miss the write data is merged into the line before it is encoded,
and the write is acknowledged. Other requests to the line replay until the fill has landed and then
hit.

The writeback buffer has WB_DEPTH entries (planned 4, accepted 2 to 6, built with 2 as the Cells
section explains). Each holds a line, its
address and the partition charged for it, which is the requester's partition for a victim and
wbk_part for a core writeback. A core writeback reserves an entry and a unit of its partition's
writeback quota when it is picked at P0, because only its lookup tells whether it goes to memory,
and it returns the reservation at P3 when it lands in its line. It is picked only when an entry
would still be left for a request in P3, so a victim and a core writeback never take the same last
entry. The buffer drains in order on
mem_wb, beat 0 first. The memory controller
must serve a later read of the same line with the written data, because the slice lets a miss to
that line leave on mem_rd as soon as the entry has drained.

Per-partition quotas bound the MSHRs and writeback entries that a partition holds. A miss holds
its MSHR against the quota until the fill has landed and any recall of its victim is done. A quota
that would be zero cannot be written. Per-partition counters track the valid lines that each
partition owns. The count of the new owner rises when a fill lands, and the count of a valid
victim's owner falls at P3 of the miss that evicts it. A registered comparison with the occupancy quotas gives
over_quota[3:0], which in the base design is status only.


Errors and poison
=================

A single-bit error in a tag or data word is corrected on the way out, logged as a corrected error,
and left in the array. A double-bit error is logged as uncorrectable. A read beat that holds an
uncorrectable word leaves with rsp_err set.

A way whose tag is uncorrectable never matches, because its line address is unknown. A request for
that line misses and fetches it into another way. When such a way is chosen as a victim it is
dropped, with no writeback and no snoop, and its owner's occupancy count falls. Its data is lost,
which the uncorrectable-error log reports with source tag. Writing it back to an address rebuilt
from a corrupt tag would damage an unrelated line in memory.

An uncorrectable error is never re-encoded as good data. A merge into an uncorrectable word, a fill
beat that arrived with mem_fill_err and the eviction of an uncorrectable word all store or carry
poison.
A poisoned word is stored with its own computed check bits XOR 8'h03. The syndrome 0x03 has even
weight and is no column of the code, so every poisoned word reads as uncorrectable whatever its
data, and the log shows syndrome 0x03. A word fully overwritten by a write is stored clean again.
A partial write writes back only the words that its strobes touch, so an untouched word of its beat
keeps its stored bits, errors included. A
beat with an uncorrectable or poisoned word leaves on mem_wb with mem_wb_err, and a read of it
returns rsp_err.

The error-injection register flips chosen check bits on the next tag or data write, so the
testbench can reach correction, detection and poison from the ports. Its fields and the log
registers are in the Ucluelet-LLC interface document, Register map.


Register block and clock crossings
==================================

A 32-bit AHB-Lite slave on hclk holds the way masks, the miss, writeback and occupancy quotas, the
occupancy counts, error logs for corrected and uncorrected errors, status and an interrupt enable.
It answers OKAY, with zero wait states except for a transfer sampled while hresetn's synchroniser
still holds the registers, which waits until they leave reset. The error logs, counts and occupancy live in the
core domain, and the register block shows snapshots of them.

Configuration crosses to clk through a four-phase request and acknowledge handshake with the data
held stable in a holding register. Any change starts a new transfer. Status returns as a snapshot
through the same kind of handshake, repeated continuously. Only the two-flop wrapper llc_sync2
synchronises, and it carries only the request and acknowledge levels. The data buses cross
unsynchronised, because the protocol holds them stable while the other side captures them.

Two rules keep the crossings correct across a reset of either side, in any cycle of a transfer:

* A side leaving reset holds its request low until the other side's acknowledge is low.
* A holding register changes only while its request and the other side's acknowledge are both low,
  and its own domain's reset does not clear it. A reset in the middle of a capture therefore never
  changes the data under the capture.

STATUS.ready is the snapshot's ready bit AND the core domain's ready level synchronised into hclk,
and it reads 0 while a configuration transfer is pending or queued. It is therefore 0 after either
reset until the configuration has arrived.

ahb_irq is a level output from a register on hclk. Status reaches the hclk side a few hundred
nanoseconds after it changes in the core domain, so the interrupt follows its cause with that
delay.


Clocks and resets
=================

=======  ====  ================================  ===================================================
Clock    Port  Period                            Reaches
=======  ====  ================================  ===================================================
core     clk   8.333 ns (120 MHz)                everything but the register block
fabric   hclk  20 ns (50 MHz), asynchronous      the register block and its side of the crossings
=======  ====  ================================  ===================================================

Both clocks enter at pins and reach their registers undivided, so no port sees a divided clock.
Clock gates appear only through a wrapper around sg13g2_slgcp_1, on wide register banks (writeback
buffer entries, fill buffer, response queue, MSHR data and replay queue), with the test enable on
scan_en.

rst_n and hresetn are asserted asynchronously and released through a two-flop reset synchroniser
in their own domain, which test_mode bypasses. The chip drives rst_n as the reset of its whole core
clock domain, so the cores, the interconnect and the memory controller's channel state for this
slice are reset with it and no transfer crosses it. hresetn is the reset of the fabric.

rst_n alone
-----------

On assertion every control register of the core domain is reset at once. Every ready and valid
output of the core ports falls, and the pipeline, MSHRs, replay, snoop and response queues, fill
buffer and writeback buffer are emptied. The error logs, counts and occupancy are cleared. Dirty
lines are lost with the rest of the chip's core domain.

After release the core domain writes every state word invalid, one set per cycle for 256 cycles.
In the same cycles every way of both tag macros is written with tag 0 and its check bits, so a way
that has never been filled reads as a clean tag and logs no error when a miss reserves it. The
register block keeps its values. When the synchronised "ready" level of the core domain rises,
it resends the configuration. req_ready, wbk_ready and mem_fill_ready rise only when the sweep is
done and a configuration has arrived since the reset, so the first request after initialisation
already follows the programmed masks and quotas.

AHB accesses during rst_n are taken normally. A write to a configuration register is kept and sent
when the core domain is ready. STATUS.ready reads 0 within three hclk cycles of the assertion. The
other status registers keep the last snapshot taken before the reset until the first snapshot
after it, which shows the logs, counts and occupancy cleared.

hresetn alone
-------------

The register block returns to its reset values, ahb_irq falls and the AHB outputs show an idle
slave. After release it sends the default configuration once the core domain's acknowledge is low.
The core domain keeps its cache content, logs and counts, and its ports keep working throughout.
Operations picked before the defaults arrive use the old configuration, and those picked after use
the defaults. Status registers read their reset values until the first snapshot after the release.

Both resets
-----------

When both resets overlap, each domain behaves as above and the order of release is free. The core
ports open when the sweep is done and the default configuration, sent after hresetn, has arrived.

Minimum lengths
---------------

=======  =====================  =========================
Reset    Minimum length         Taken by the domain after
=======  =====================  =========================
rst_n    4 clk cycles (33 ns)   2 clk edges after release
hresetn  4 hclk cycles (80 ns)  2 hclk edges after release
=======  =====================  =========================

These lengths are long enough because nothing needs a clock to be cleared. Every control register
takes the reset asynchronously, so the pipelines, queues and handshakes are cleared at the
assertion itself. Wide data registers have no reset, and their valid bits guard them. The latches
of the clock gates have no reset either. Their enables come from reset registers, so they are
correct after the first low phase of the clock, which one cycle covers. A macro access cut by the
assertion may leave one word undefined. This is harmless, because the sweep after rst_n marks every
line invalid and rewrites every tag.

The other domain needs no part of the reset. A handshake recovers by the two rules above, whatever
cycle the reset hits. The hclk side sees an rst_n of the minimum length because the core domain's
ready level (core_up of the configuration receiver) is low from the assertion until the first clk
edge after the synchronised release, for the pulse and two to three clk cycles more. At four clk
cycles that is at least about 50 ns, which spans two hclk edges. A shorter rst_n may be missed by
the hclk side, and the core ports then stay closed. Four cycles also leave a margin of three
cycles over the clock gates' need, and the chip's reset generators and the testbench can drive
either reset from their own clock.


Scan and test
=============

The sign-off modes are ``func`` and ``shift``. In shift both clocks run at 40 ns (25 MHz) with
scan_en and test_mode at 1. There are nine mux-D scan chains. Chains 0 to 7 are on clk and balanced
within 5%, and chain 8 is on hclk. With about 11,500 core-domain flops a core chain is about 1,440
flops long, so one load takes about 58 us at 25 MHz. No chain mixes clocks or ends on a
synchroniser's first stage. test_mode bypasses the reset synchronisers, so rst_n and hresetn
control the flops directly during test. The scan ports stand in the RTL with scan_out tied low
until insertion. The SRAM macros are not scanned and their BIST ports are tied off.


Floorplan
=========

The data flow sets the floorplan. The 256-bit line paths run between the data macros, the ECC and
merge logic, the response queue and the buffers. The macros block Metal1 to Metal4, so these paths
must not cross them. We therefore put the macros in two columns against the west and east edges,
one bank in each, and keep the middle of the die as a spine of standard cells that every macro
channel opens onto.

::

                   north: req_*, wbk_*, rsp_* over the spine
    +--------------+-------------------------------+--------------+
    | S0           | ingress, response queue head  | T1           |
    | loop channel | P0-P2 control, replay queue   | tag channel  |
    | S1           | response queue, ECC, merge    | T0           |
    |              | MSHRs, occupancy, quotas      |              |
    | C_0          | register block, snoop queue   | C_1          |
    | D_03         | memory interface              | D_13         |
    | D_02         |                               | D_12         |
    | D_01         |                               | D_11         |
    | D_00         | fill buffer, writeback buffer | D_10         |
    +--------------+-------------------------------+--------------+
       west: snp_*, ahb_*    south: mem_rd_*, mem_fill_*, mem_wb_*    clk (SE)

Bank 0 fills the west column from the south edge and bank 1 the east column. The two data macros of
a pair face each other across a channel, the lower one MX with its pins on top and the upper one R0
with its pins below. The channel holds their read-data registers, input drivers and hold cells, and
it opens on the spine, so line data reaches the spine without crossing a macro. The check macro
sits above its bank with its pins facing south into a channel of its own. The state pair tops the
west column with the state loop in its channel, which is the far corner from the clock entry. The
tag pair tops the east column. The hit vector and corrected tags travel to the loop in P2, which has
time to spare. The writeback and fill buffers sit over the south pins. Macros are placed R0 or MX
only, with a halo of at least 40 um.

=====  ==========================================================================================
Edge   Pins
=====  ==========================================================================================
north  req_*, wbk_*, rsp_*
south  mem_rd_*, mem_fill_*, mem_wb_*
west   snp_*, ahb_*, hclk, hresetn
east   rst_n, test_mode, scan_en, scan_in, scan_out, and clk within 100 um of the southeast corner
=====  ==========================================================================================

The snoop and AHB-Lite port registers sit on the spine's west side, and their wires cross the west
column on Metal5. The west and east pins are spread along the whole edge, 100 um in from the core's
corners, so the port wires drop onto the spine over its full height. Each check macro is narrower
than the data macros and stands on the spine side of its column, which leaves a pocket on the edge
side. The pockets get no cells, because cells there reach the spine only through the gaps between
macros. The floorplan scripts find every object by query and derive these positions from
the data flow, so the figures here are a starting point.

Signals route on Metal1 to Metal5, and only Metal5 crosses the macros. The supply grid uses Metal5
stripes, which cross the macros' Metal4 supply pins, and TopMetal1 stripes, which carry the block's
supply pins. TopMetal2 belongs to the chip and stays empty. The block is one flat level, so the
whole static IR-drop limit of 3% per rail belongs to its own grid. The chip's grid above it has a
budget of its own.


Sizes and margins
=================

Core area
---------

The core is sized at 46% utilization, counting standard cells and macros over the core area at the
floorplan, from the synthesized netlist, as the flow and the sign-off figure count it.

==================================  =====  ====================  ============
Macro                               Count  Size (um)             Area (mm2)
==================================  =====  ====================  ============
RM_IHPSG13_1P_512x64_c2_bm_bist     8      784.48 x 191.34       1.2008
RM_IHPSG13_1P_512x32_c2_bm_bist     2      416.64 x 191.34       0.1594
RM_IHPSG13_1P_256x64_c2_bm_bist     2      784.48 x 118.78       0.1864
RM_IHPSG13_2P_256x32_c2_bm_bist     2      702.83 x 136.97       0.1925
total                               14                           1.7392
==================================  =====  ====================  ============

We first estimated 0.65 mm2 of standard cells before scan. The first synthesis gives 0.92 mm2
once the buffers that ABC inserts are removed, so the core needs (0.92 + 1.739) / 0.46 = 5.78 mm2.
At a width to height of 3:2 that is about 2,945 by 1,963 um. The flow takes the cell area from the
synthesized netlist and repeats this sum, so the core follows the netlist as it changes, and snaps
it to the site grid of 0.48 um by 3.78 um. On run 46 the core is 2,938.6 by 1,954.3 um. The die
adds 20 um on every side of the core for the pins and the edge of the supply grid.

Scan flops (sg13g2_sdfrbp_1 at 68.9 um2 instead of 52.6 um2 for about 11,900 flops), timing
repair and later the hold cells and clock tree add to this. After detailed placement the cells
cover 1.35 mm2 and the utilization is 53%. Outside the macros the average cell density is still
only about 33%, so the channels and the spine can be filled densely near the macro pins where the
data flow needs it.

Columns and channels
--------------------

A halo of 40 um on every macro is a hard placement blockage. Between the two macros of a facing
pair the flow leaves 100 um, which is both halos and 20 um of rows for the pair's 128 read
registers and the input drivers and hold cells of both macros, about 12,000 um2 at 75% density
along the 784 um macro. Every other gap, including two macros that stand back to back, is the two
halos, 80 um. Each macro is placed on the first row at or above its gap, so the facing gaps are 100.5
to 103.5 um in the layout and the others 80.8 um. The table gives the stacks of run 46.

=======================  =======================================================================  ===========
Column                   Stack from the south (gaps in um)                                        Height (um)
=======================  =======================================================================  ===========
west                     D_00, 103.5, D_01, 80.8, D_02, 103.5, D_03, 103.5, C_0, 80.8, S_1,        1,804
                         101.2, S_0
east                     D_10, 103.5, D_11, 80.8, D_12, 103.5, D_13, 103.5, C_1, 80.8, T_0,        1,767
                         100.5, T_1
=======================  =======================================================================  ===========

The check macro's pins face south, so it faces the back of the data macro below it across a full
100 um channel, which holds its 32 read registers and 108 inputs with their hold cells (about 4,000
um2). The state pair has the same 100 um channel as the other pairs. Its channel opens on the
spine, and the loop, its bypass registers and the occupancy comparison spread from it onto the
spine. ``make check-loop`` measures the room that is left for a change after freeze as the free
sites within 50 um of the loop's cells. Run 46 has 21,189 of them (38,445 um2) around the loop's
150 registers and 901 logic cells, whose middle 90% lie within 990 by 99 um beside the state
pair, and 17,538 (31,821 um2) within 50 um of its registers.

The west column leaves 150 um of the 1,954 um core height spare and the east column 187 um. Each
column is 784.48 um wide, so the spine between the macro edges is 2,938.6 - 2 x 784.48 = 1,369.6 um
wide, or 1,289.6 um between the halos. Its vertical tracks (Metal2 and Metal4 at 0.48 um) number
about 5,400, far above the roughly 800 north-south signals that cross it.

Cells
-----

We first expected about 9,000 flip-flops and about 31,000 standard cells as placed, including
scan, the clock gates and about 3,000 hold cells at the macro inputs. That figure was an estimate
made before the RTL. The first synthesis, with WB_DEPTH = 4, had 11,935 flip-flops, 49 clock gates
and 49,440 cells once ABC's buffers were removed. Each writeback entry costs about 900 cells, so
WB_DEPTH is set to 2, the smallest accepted depth and the one nearest the estimate. No other setting
closes a gap of this size, so the planned count is corrected to what the frozen netlist places,
and nothing is padded or cut.

The corrected plan is 69,500 standard cells after detailed placement, within 10%, which is the
count that ``make check-size`` holds. The cell ceiling of the sign-off limits (62,000, held against
the synthesized logic cells without buffers and ties) is a separate bound and is met with 48,901.
The table gives the cells of run 11 by kind, counted by ``flow/checks/cell_kinds.py`` after
detailed placement and in the final database.

===========================  ===============  ================
Kind                         After placement  Final database
===========================  ===============  ================
logic                        37,023           37,023
flip-flops, all scan         11,516           11,516
clock gates                  45               45
clock gate copies            0                3,908
clock buffers                0                1,765
hold cells                   0                598
repair buffers               14,343           16,084
port buffers                 964              964
SRAM read buffers            735              735
ties                         4,926            4,926
antenna diodes               0                691
all, without fill            69,552           78,255
===========================  ===============  ================

Each clock gate is copied by the clock-tree stage into copies that drive at most four registers
within 40 um of each other, in place of leaf buffers. A gate that clocks a whole register bank
would otherwise put a subtree of its own below a leaf of the main tree, over a nanosecond later
than the other registers. Four is also what one sg13g2_slgcp_1 drives within the clock slew limit:
a copy with four registers and its wire loads 16 fF and gives 0.12 ns of slew at the slow corner,
so eight would pass the 150 ps limit at the typical corner. In run 11 the 3,908 copies cost
120,541 um2, 7.7% of the cell area. In run 10 each enable net drove 43 to 134 of them through its own
buffer tree.


Timing budget
=============

All figures are at the slow corner (1.08 V, 125 C) with 5% derate and 250 ps setup uncertainty on
the 8.333 ns period, from the kit's Liberty models at a 0.1 ns clock slew. Register figures are
for sg13g2_sdfrbp_1 (clock to output about 0.45 ns at slow, 0.17 ns at fast, setup about 0.2 ns).
The macro figures come from the Liberty models, and the logic and wire figures are estimates until
the placed design is timed.

======================  ==========================================================  ==============================================
Path                    Need                                                        Budget
======================  ==========================================================  ==============================================
data macro read         6.48 to 6.53 ns access (10 to 34 fF), 6.86 ns derated,      about 1.0 ns for the wire to the read register
                        7.31 ns with setup and uncertainty                          and the skew, shared with the correction path
                                                                                    as described below
check macro read        6.45 to 6.50 ns access, 6.83 ns derated                     as the data read
macro read data load    A_DOUT drives at most 0.064 pF                              a buffer within about 100 um of the pin where
                                                                                    the read register stands farther away
beat correction         read register, bank select, syndrome, decode and error      7.4 ns after clock to output, setup and
(P6, P7)                flags into the response queue and the error log in one      uncertainty. The bank select must come after
                        cycle                                                       the decode, so that its fan-out is off the path.
tag read                5.22 to 5.27 ns access, 5.53 ns derated                     registered at the pins, about 2.3 ns slack,
                                                                                    correction and compare in P2
state read              5.32 to 5.37 ns access, 5.64 ns derated                     registered at the pins, about 2.2 ns slack
state loop              about 20 logic levels and 700 um of wire, from a register   7.6 ns after clock to output and uncertainty,
                        to port B of the state macros (negative setup, budgeted     about 5.6 ns used with derate, at least 1.0 ns
                        as 0)                                                       slack at sign-off, kept for the first change
macro input hold        data and mask pins 0.99 ns at slow and 0.37 ns at fast,     about 0.61 ns at slow and 0.26 ns at fast
                        address pins 0.85 and 0.34 ns (up to 1.22 and 0.48 ns at    added by one sg13g2_dlygate4sd3_1 per pin
                        the slowest characterised slews)                            (0.66 to 0.8 ns slow, 0.29 to 0.37 ns fast),
                                                                                    sized from STA on about 1,720 macro inputs and
                                                                                    placed in the channels
ports                   3.3, 3.75, 4.2 and 10 ns outside, measured from the mean    every port buffered at its pin, and every
                        clock arrival of the block's registers                      port register but rsp_data and rsp_err within
                                                                                    150 um of it, at least 2.8 ns slack on the
                                                                                    memory controller outputs, more elsewhere
======================  ==========================================================  ==============================================

The read hit pays the wire from a column to the spine and on to the rsp pins at the north edge, up
to about 1,500 um. The read registers are placed by the data flow next to the check trees, and each
SRAM output drives an sg13g2_buf_4 across the halo from its pin, so that the pin sees under 20 fF
and the register's wire is driven by the buffer. The rsp_data and rsp_err registers stand next to
the last level of the response multiplexer rather than at their pins. The rsp outputs leave about
4 ns after those registers, so the long wire to the north edge is on the side with time to spare.
The clock tree must not make the SRAM clocks later than the read registers' clocks. No register can
be added on this path.

Port budgets are counted from the mean clock arrival at the block's registers, so the insertion
delay cancels and only a register's distance from the mean (at most about 0.3 ns) counts. An input
register whose clock arrives late may need a hold cell, because the minimum outside delay is 0.

The core clock insertion delay must stay at or under 3.0 ns and the skew at or under 0.6 ns,
counted over every sink, macro clock pins included. The tree is balanced over all sinks. A lead of
the macro clock pins, if used at all, stays under 0.2 ns, because register arrivals alone are
expected to spread by about 0.35 ns over a die of this size. The insertion limit is the tighter
margin of the two. The state loop in the northwest corner is about 4.65 mm of Manhattan distance
from the clock pin at the southeast corner, so the trunk must be driven at about 0.45 ns per mm to
leave 1 ns for the last levels of the tree. Clock nets route on Metal4 and Metal5 only, whose
resistance is about a quarter of that of Metal2 and Metal3.


Protocol models
===============

Coherence and replay are a main job of this block, so both were model-checked in Murphi before the
coherence RTL. ``make model`` runs them outside CI with rumur. The message model has two cores, the
slice and memory and treats a message that a state does not expect as an error. The pipeline model
runs P0 to P3 cycle by cycle on one set with its MSHRs, replay queue, writeback buffer, pending
merges and only the bypasses stated above. Both check ownership (a single writer, and a presence
vector that covers every holder and every read in flight), data (every copy and every read has the
latest value, a clean line equals memory, no write is lost), order (a RECALL reaching a core in S,
or an INVALIDATE reaching a core in U, is an error) and deadlock.

==============================  ====================================================  =========  ======  =============
Model                           Size                                                  States     Time    Result
==============================  ====================================================  =========  ======  =============
messages                        2 cores, 2 lines, 2 ways, 2 MSHRs, response queue 2,  2,398,034  161 s   no error,
                                snoop queue 2, writeback buffer 2                                        liveness proved
pipeline                        2 cores, 2 lines, 1 way, 2 MSHRs, replay queue 2,     1,852,391  86 s    no error
                                writeback buffer 1, snoop queue 1, 2 requests
pipeline, 3 requests            as above, searched to depth 28                        4,815,813  198 s   no error
==============================  ====================================================  =========  ======  =============

In the pipeline model, liveness took too long, so deadlock is checked by two progress invariants:
every replay waits for an event still to come, and every request waits for something still to
come. Each check was seen to fail once on a model with one rule of this specification taken out.

===============================================  ==================================================
Rule taken out                                   Failure
===============================================  ==================================================
dirty OR wbk_dirty on a core writeback           a clean line differs from memory
RD_UNIQUE response held for its INVALIDATE       two writers
snoop waits only for the beats ahead of it       deadlock
snoop queue in the P1 compare                    stale data read, and a RECALL reaching a core in S
second state bypass register                     one way reserved twice (review R1 and R3)      
bypass of allocations by n-1 and n-2             RD_UNIQUE one cycle after a merge misses the merge
merging way excluded from victim choice          a merge into a way that no longer holds its line
already-woken entry into the replay queue        a replay waiting for an event that has passed
replay admission rule                            replay queue overflow
===============================================  ==================================================

The models found two faults in the first form of this specification, which are fixed above. A
queued snoop did not block its line, so a read could see a WRITE's new data while another core still held the old copy, and a
stale snoop could reach a core that had taken the line again. A snoop that waited for every
response charged before it deadlocked behind a held response. Each counterexample is planned as a
case of the testbench run test=review_coherence.

The model writers also settled these points, which the rest of this specification follows:

* A core writeback that lands closes both the recall of its line and an eviction's open old line.
  Otherwise a WRITE that recalled a line which was then evicted would replay forever.
* A RECALL or INVALIDATE that reaches a core in I is ignored.
* A response that has left on rsp reaches its core before any snoop that leaves on snp later.
* A WRITE takes effect when its acknowledgement is generated, once merged and after its INVALIDATE
  has transferred.
* The victim of a miss keeps its old tag in P until the fill writes the new tag at its P0, so a
  request for the old line matches a way in P and replays.
* A replay on a line compare wakes on any event of that line.

The message model leaves out pipeline timing, byte strobes, quotas, poison, more than one request
per core and the order within req and wbk, all of whose orders it explores. It also sends nothing of
the slice's own copy when it evicts a line in U(d), while the design writes a dirty copy to the
writeback buffer ahead of d's writeback, which the buffer's order makes harmless. The pipeline
model leaves out the data stages P4 to P7 (a merge writes five cycles after its P3), the idle issue
slot, the response queue and its credits, quotas, poison, whole-word writes, the PLRU (one way),
the fill buffer and the cores' own evictions. Its full search has at most two requests
outstanding, and three requests, which are needed to fill the replay queue, are searched to depth
28 only.


Changes after netlist freeze
============================

Two functional changes are planned after the netlist is frozen. Each is a script on the routed
database that adds or moves at most 300 cells, with the clock tree and all other placement frozen,
its flops on existing clock leaves and in the scan chains, proved equivalent to the changed RTL and
signed off again.

Occupancy eviction
------------------

A partition at or over its occupancy quota must evict one of its own valid lines within its way
mask. This lands in the victim choice of the state loop. The base design already registers
over_quota[3:0] next to the loop and keeps the loop's slack and free sites within 50 um of it.

When the partition owns no valid line within its mask in the set, evicting another partition's line
would let it grow past its quota at the others' expense. For example, with a quota of 64 lines, a
partition that holds one line in each of sets 0 to 63 and then reads one new line in each of the
other 192 sets would end with 256 lines. The miss is therefore served uncached. The fill goes to the
response with rsp_nocache = 1 and is not installed, and the core must not cache it. A WRITE in this
case is merged into the fill line and carried to memory through the writeback buffer, and then
acknowledged. rsp_nocache exists from the base design on and reads 0 there.

The count of a partition can still pass its quota by the misses already decided when over_quota
rose, at most its miss quota plus the two operations the registered comparison lags by.

Quota-refusal flags
-------------------

Four sticky flags, one per partition, record that a partition's miss or writeback quota refused a
request, and a write of one clears a flag over AHB-Lite. The base design registers the refusal
decision per partition, carries it into the status snapshot on reserved bits that read as zero, and
leaves the address 0x044 unused for the flags.


Known limits
============

* The state array has no protection. A flipped state bit can lose a dirty line, a holder or a
  reservation without any log.
* The request channel is shared by all cores and partitions. When req_ready falls, because the
  replay queue is near full, the response queue has no credit or the pipeline is initialising, every
  core waits behind the request at the head. A partition whose requests fill the replay queue slows
  the new requests of the others.
* A corrected error is not written back. A tag or data word with one bad bit is corrected and logged
  on every read, so the corrected count rises with each access, and a second error in that word
  becomes uncorrectable.
* The logs keep one event per cycle for each kind. When several errors happen in one cycle, one is
  logged and counted. The counts saturate at 65,535.
* A core writeback of a line that is not present always goes to memory, even when neither copy is
  dirty.
* The read hit meets its seven-cycle latency with no spare cycle.
* A partial write costs the issue slot four cycles after it.
* Under backpressure on rsp, snoops wait for earlier responses, so a RD_UNIQUE or WRITE that needs
  an INVALIDATE completes later.
* A response held for its INVALIDATE also holds the responses queued behind it, because the
  response queue keeps issue order.
* A line whose tag becomes uncorrectable is lost when its way is evicted. The log reports it.
* A core can get a RECALL for a line that it has already written back, and must ignore it.
* In the base design the occupancy quota is status only, so a partition can hold any number of
  lines within its mask.
* Dirty data in the slice is lost at rst_n, with the rest of the chip's core domain.
* The memory controller must serve a read that follows a writeback of the same line with the written
  data.
