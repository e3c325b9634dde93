======================
Ucluelet-LLC interface
======================

Ucluelet-LLC takes requests and core writebacks from the coherent interconnect and answers on a
response channel. It sends snoops to the cores through the interconnect on a channel of its own,
reads lines from the memory controller and writes lines back to it, and is programmed over a
32-bit AHB-Lite slave port. This document gives everything that can be seen at those ports and
registers, so that the block can be verified from it. The reasons behind the rules are in the
Ucluelet-LLC specification.


Handshake
=========

Every channel except AHB-Lite is a valid/ready channel on clk. A transfer happens on a rising edge
of clk at which valid and ready are both 1. Once valid is raised, it stays 1 and the payload stays
stable until the transfer. Ready may rise and fall at any time. The block keeps these rules on its
outputs and expects them on its inputs, and its ready outputs never depend on valid in the same
cycle. Every port
is driven from or captured in a register, except ahb_hreadyout, which is decoded from two.

A line is two beats. Beat 0 holds bytes 0 to 15 of the line (address bit 4 = 0) and beat 1 bytes
16 to 31. Wherever a line crosses a channel, beat 0 goes first and the two beats are consecutive
transfers on that channel, with no other transfer between them. The channel may stay idle between
the beats.


Ports
=====

Clocks, resets and test
-----------------------

==========  ===  =====  ================================================================================
Port        Dir  Width  Meaning
==========  ===  =====  ================================================================================
clk         in   1      core clock, 8.333 ns
rst_n       in   1      core domain reset, active low, asynchronous assertion
hclk        in   1      fabric clock, 20 ns, asynchronous to clk
hresetn     in   1      fabric domain reset, active low, asynchronous assertion
test_mode   in   1      bypasses the reset synchronisers, 0 in functional mode
scan_en     in   1      scan shift enable and test enable of the clock gates, 0 in functional mode
scan_in     in   9      chains 0 to 7 on clk, chain 8 on hclk
scan_out    out  9      0 in the RTL, the chain outputs after scan insertion
==========  ===  =====  ================================================================================

Requests (req)
--------------

==========  ===  =====  ================================================================================
Port        Dir  Width  Meaning
==========  ===  =====  ================================================================================
req_valid   in   1
req_ready   out  1
req_op      in   2      0 RD_SHARED, 1 RD_UNIQUE, 2 WRITE, 3 reserved
req_addr    in   36     byte address, bits [6:5] equal to this slice's interleave value
req_core    in   2      requesting core
req_part    in   2      partition of the request
req_txn     in   6      transaction ID, returned on the response
req_wdata   in   128    WRITE only, the beat selected by req_addr[4]
req_wstrb   in   16     WRITE only, byte strobes of that beat, bit i for bits [8i+7:8i]
==========  ===  =====  ================================================================================

A read returns the whole line whatever req_addr[4:0] holds. A write carries one beat. A WRITE with
no strobe set writes nothing and is still acknowledged, after any INVALIDATE it needs. Otherwise it
is handled as any WRITE, so a miss reads and installs the line and the line becomes dirty.

Core writebacks (wbk)
---------------------

==========  ===  =====  ================================================================================
Port        Dir  Width  Meaning
==========  ===  =====  ================================================================================
wbk_valid   in   1
wbk_ready   out  1
wbk_addr    in   36     line address with bit [4] = beat number and [3:0] = 0
wbk_core    in   2      core writing back
wbk_part    in   2      partition charged if the line goes to memory
wbk_data    in   128    beat data
wbk_dirty   in   1      the core changed the line, the same on both beats
wbk_last    in   1      1 on beat 1
==========  ===  =====  ================================================================================

A writeback produces no response.

Responses (rsp)
---------------

===========  ===  =====  ===============================================================================
Port         Dir  Width  Meaning
===========  ===  =====  ===============================================================================
rsp_valid    out  1
rsp_ready    in   1
rsp_data     out  128    read beat, 0 on a write acknowledgement or an error response
rsp_core     out  2      req_core of the request
rsp_txn      out  6      req_txn of the request
rsp_err      out  1      see Errors and poison below
rsp_last     out  1      1 on beat 1 of a read and on the only beat of any other response
rsp_nocache  out  1      0 in the base design
===========  ===  =====  ===============================================================================

Snoops (snp)
------------

==========  ===  =====  ================================================================================
Port        Dir  Width  Meaning
==========  ===  =====  ================================================================================
snp_valid   out  1
snp_ready   in   1      1 when the snoop is delivered and every core in snp_mask has acted on it
snp_addr    out  36     line address, [4:0] = 0
snp_op      out  1      0 INVALIDATE, 1 RECALL
snp_mask    out  4      one bit per core, never 0
==========  ===  =====  ================================================================================

For INVALIDATE, "acted" means that every core in the mask has invalidated its copy, and a core
with no copy simply acknowledges. For RECALL it means that the core has taken the recall, and its
writeback of the line follows on wbk, dirty or not. A core whose eviction writeback of the line is
already on its way takes the recall and sends nothing more, because that writeback answers it.

Memory reads (mem_rd) and fills (mem_fill)
------------------------------------------

==============  ===  =====  ============================================================================
Port            Dir  Width  Meaning
==============  ===  =====  ============================================================================
mem_rd_valid    out  1
mem_rd_ready    in   1
mem_rd_addr     out  36     line address, [4:0] = 0
mem_rd_id       out  3      MSHR number
mem_fill_valid  in   1
mem_fill_ready  out  1
mem_fill_data   in   128    beat data
mem_fill_id     in   3      mem_rd_id of the read being answered
mem_fill_err    in   1      the beat is bad, stored poisoned
mem_fill_last   in   1      1 on beat 1
==============  ===  =====  ============================================================================

An ID is used by at most one read at a time. The block sends a new read with an ID only after
both fill beats of the previous read with that ID have been transferred. Fills of different IDs
may return in any order, and the memory controller answers every read with exactly one fill. A
fill beat that breaks this rule (a beat 1 with no beat 0 before it, or a beat 0 while another fill
is half received) is taken and dropped.

Memory writebacks (mem_wb)
--------------------------

=============  ===  =====  =============================================================================
Port           Dir  Width  Meaning
=============  ===  =====  =============================================================================
mem_wb_valid   out  1
mem_wb_ready   in   1
mem_wb_addr    out  36     line address with bit [4] = beat number and [3:0] = 0
mem_wb_data    out  128    beat data
mem_wb_err     out  1      the beat carries a poisoned word
mem_wb_last    out  1      1 on beat 1
=============  ===  =====  =============================================================================

Lines leave in the order in which they entered the writeback buffer, and back-to-back lines leave at
one beat per cycle while mem_wb_ready is 1. The memory controller must
answer a mem_rd issued after a line's beat 1 has been transferred on mem_wb with that written data.

AHB-Lite
--------

===============  ===  =====  ===========================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ===========================================================================
ahb_hsel         in   1      slave select
ahb_haddr        in   12     byte address, bits [1:0] ignored
ahb_htrans       in   2      a transfer when bit 1 is set (NONSEQ or SEQ)
ahb_hwrite       in   1
ahb_hsize        in   3      only 32-bit accesses are defined, a narrower one acts on the whole word
ahb_hwdata       in   32
ahb_hready       in   1      the previous transfer on the bus has completed
ahb_hreadyout    out  1      0 only for the wait states after hresetn (see Resets at the ports)
ahb_hrdata       out  32
ahb_hresp        out  1      always 0 (OKAY)
ahb_irq          out  1      level interrupt on hclk, from a register
===============  ===  =====  ===========================================================================

The slave takes an address phase at a rising edge of hclk with ahb_hsel, ahb_hready and
ahb_htrans[1] all 1. A read returns its data in the following data phase. A write takes
ahb_hwdata in the following data phase.


Responses by operation
======================

================================  =====  ==========================================================================
Request                           Beats  Fields
================================  =====  ==========================================================================
RD_SHARED, RD_UNIQUE              2      beat 0 with rsp_last 0, then beat 1 with rsp_last 1, rsp_err per beat
WRITE                             1      rsp_data 0, rsp_last 1, rsp_err when a partly written word was uncorrectable
reserved operation (req_op = 3)   1      rsp_data 0, rsp_last 1, rsp_err 1, no change to any state
================================  =====  ==========================================================================

Every request gets exactly one response. Responses of different requests may leave in any order, so
they are matched by rsp_core and rsp_txn, and a core must keep its outstanding transaction IDs
distinct. Beat 1 of a read is presented in the cycle after beat 0 is transferred, and no other beat
comes between them.

A RD_UNIQUE whose line was shared by other cores, and a WRITE to a line that cores held, send an
INVALIDATE. Their response leaves only after that snoop's transfer on snp. A snoop leaves on snp
only after every response beat that was in the response queue or in the data stages when the
snoop was created. A response of an earlier request to the snoop's line is always among them, so a
snoop never overtakes a response of its line. Snoops leave in the order in which they were
created.


Latency and throughput
======================

The figures below hold with every ready input at 1 and no other traffic unless stated.

==================================  ======================================================================
Measure                             Value
==================================  ======================================================================
read hit latency                    the request is transferred at edge t. Beat 0 is on rsp from edge t+7
                                    and beat 1 from edge t+8, so they are transferred at edges t+8 and
                                    t+9. The latency is the 7 cycles from t to t+7.
read hits to distinct sets          one beat per cycle sustained, 16 bytes x 120 MHz = 1.92 GB/s, over a
                                    steady window of at least 1,000 cycles
request acceptance                  at most one request per cycle. The response credit limits read hits to
                                    one every two cycles on average.
partial write                       the issue slot four cycles after it is left idle
miss, write and snoop latency       not fixed. They depend on memory, quotas, replays and backpressure.
configuration write                 used by operations picked in the core domain within 0.5 us of the
                                    write's data phase
status and counters                 a change in the core domain is visible to AHB reads within 0.5 us
==================================  ======================================================================

The two read-hit figures are reported by the workload run of the testbench as
``FIGURE read_hit_latency_cycles`` and ``FIGURE read_hit_gbps``.


Errors and poison
=================

=================================================  ==========================================================
Event                                              Visible as
=================================================  ==========================================================
single-bit error in a data word or a tag           corrected data, CE_COUNT rises, CE_ADDR and CE_INFO updated
uncorrectable data word in a read beat             rsp_err on that beat, UE_COUNT rises, UE_ADDR and UE_INFO
                                                   updated (source data)
poisoned data word in a read beat                  as an uncorrectable word, with syndrome 0x03
fill beat with mem_fill_err                        UE logged (source memory fill), the beat's words stored
                                                   poisoned, rsp_err on that beat when it answers a read miss
partial write into an uncorrectable word           rsp_err on the acknowledgement, the word stored poisoned.
                                                   A word of the beat with no strobe set is not rewritten.
write miss whose written beat came with            rsp_err on the acknowledgement
mem_fill_err
whole-word write over a poisoned word              the word stored clean, no error
eviction of an uncorrectable or poisoned word      mem_wb_err on its beat
uncorrectable tag                                  UE logged (source tag), the way never matches, and
                                                   when it is evicted it is dropped with no mem_wb and no
                                                   snoop
=================================================  ==========================================================

A corrected word is not rewritten, so each later read of it logs again. The logs take one event of
each kind per cycle, so a count rises by one in each cycle with at least one event of its kind, and
the address and information registers hold one of that cycle's events.


Requests that meet
==================

The block is correct for any mix of requests at any spacing. The table gives the outcome where
requests meet on one address or resource, or says that the order is free. "Served" means that the
request took its outcome in the state loop. A read returns, for every byte, the value of a write
that was served before it and not overwritten by a later write served before it.

=====================================================  ==========================================================================
Case                                                   Outcome
=====================================================  ==========================================================================
reads of one line by several cores                     all served, S with every reader present, responses in any order
requests to a line with an open miss                   each waits and is served after the fill, as a hit. Exactly one mem_rd
                                                       leaves for the line.
requests to a line that is U in core d                 one RECALL to d. Every request waits until d's writeback has been
                                                       written into the line.
RD_SHARED or RD_UNIQUE from the core that holds U      one RECALL to that core, which it ignores when its eviction writeback
                                                       of the line is already on its way. The request waits until that
                                                       core's writeback has been written into the line.
RD_UNIQUE from c to a line held S by others            INVALIDATE to the others, then c's response, and the line is U(c)
WRITE to a line held by cores                          INVALIDATE to every holder, then the acknowledgement
writes to one beat in consecutive cycles, from one     merged in the order served, every strobed byte kept. A read issued one
core or several                                        to three cycles after a write returns the written bytes.
requests outstanding together, even from one core      complete in any order. A core that needs a write ordered before a
to one address                                         later access waits for the write's acknowledgement.
clean writeback (wbk_dirty 0) of a dirty line          the line stays dirty and its data still reaches memory on eviction
requests to a line in the writeback buffer             wait until the line's beat 1 has been transferred on mem_wb, then miss
                                                       and read it from memory
a victim line and then the core's recalled             both enter the writeback buffer, the victim first, so memory ends with
writeback of it                                        the core's data
two misses to one set before the first fill            each reserves a different way, both lines are installed, no line is
                                                       overwritten
requests to one set at spacings 1, 2 and 3             the same data, responses and coherence outcome as with the requests far
                                                       apart. The victim ways may differ.
every way of the partition's mask reserved or          the request waits for a fill or a merge, and other partitions go on
merging
same MSHR ID                                           a new mem_rd with that ID only after its fill has completed
MSHRs all busy, or the partition's miss quota          the request waits for an MSHR to be freed, one of its own partition's
reached                                                when the quota is reached. A recall takes an MSHR but is not charged
                                                       to any miss quota.
writeback buffer full, or the partition's              misses with dirty victims wait. wbk_ready may fall until an entry
writeback quota reached                                drains or a core writeback in flight returns its reservation.
snoop queue (four entries) full                        requests that need a snoop wait until one leaves on snp
rsp_ready held low                                     responses wait in the ten-beat queue. Requests wait in the two-entry
                                                       request ingress once no credit is left, and req_ready falls when it is
                                                       full, so seven read hits are taken (five charged against the ten beats
                                                       and two in the ingress). Fills wait in the two-line fill buffer and
                                                       mem_fill_ready falls when it is full. No response is lost or repeated.
snp_ready held low                                     snoops wait, and responses that wait for a snoop hold the responses
                                                       behind them
requests to a line with a snoop not yet transferred    wait until that snoop has been transferred on snp, so no core sees a
                                                       WRITE's data while another still holds the old copy
several waiting requests and new requests              at most eight requests wait in the replay queue and two in the request
                                                       ingress, and req_ready falls when the ingress is full. Requests of other
                                                       partitions keep being served while the replay queue has room. While it
                                                       is full, new requests of every partition wait.
way mask or quota changed under traffic                operations picked before the change arrives use the old value and later
                                                       ones the new. Lines outside a new mask stay and still hit. A partition
                                                       keeps MSHRs and writeback entries above a lowered quota until they are
                                                       freed, and takes no new one until it is below the quota.
AHB access during rst_n                                taken normally, as described under Resets at the ports
=====================================================  ==========================================================================


Register map
============

The registers are 32-bit words at the byte addresses below. Unmapped addresses read 0 and ignore
writes, and every access is answered OKAY. Only a transfer sampled just after hresetn gets wait
states (see Resets at the ports). Reserved bits read 0.

=======  =============  ==================  ===================================================================  ==========
Address  Name           Access              Fields                                                               Reset
=======  =============  ==================  ===================================================================  ==========
0x000    WAY_MASK       RW                  [4p+3:4p] way mask of partition p                                    0xFFFF
0x004    MISS_QUOTA     RW                  [4p+3:4p] MSHRs partition p may hold, 1 to 8, 9 to 15 act as 8       0x8888
0x008    WB_QUOTA       RW                  [4p+3:4p] writeback entries partition p may hold, 1 to WB_DEPTH,     WB_DEPTH in
                                            larger values act as WB_DEPTH                                        each field
0x00C    OCC_QUOTA01    RW                  [10:0] partition 0, [26:16] partition 1, in lines                    0x04000400
0x010    OCC_QUOTA23    RW                  [10:0] partition 2, [26:16] partition 3                              0x04000400
0x014    OCC_COUNT01    RO                  [10:0] partition 0, [26:16] partition 1, valid lines owned           0
0x018    OCC_COUNT23    RO                  [10:0] partition 2, [26:16] partition 3                              0
0x01C    STATUS         RO                  [3:0] over_quota, [4] ready, [15:8] reserved for the changes after   0
                                            freeze, read 0
0x020    IRQ_ENABLE     RW                  [0] corrected, [1] uncorrectable, [2] over quota                     0
0x024    IRQ_STATUS     RO                  [0] CE_COUNT not 0, [1] UE_COUNT not 0, [2] any over_quota bit       0
0x028    CE_COUNT       RO, write clears    [15:0] corrected errors, saturating at 0xFFFF                        0
0x02C    CE_ADDR        RO                  [31:0] address[35:4] of the latest corrected error                   0
0x030    CE_INFO        RO                  [7:0] syndrome, [9:8] source (0 tag, 1 data), [31] valid             0
0x034    UE_COUNT       RO, write clears    [15:0] uncorrectable errors, saturating at 0xFFFF                    0
0x038    UE_ADDR        RO                  [31:0] address[35:4] of the latest uncorrectable error               0
0x03C    UE_INFO        RO                  [7:0] syndrome, [9:8] source (0 tag, 1 data, 2 memory fill),         0
                                            [31] valid
0x040    ERR_INJECT     RW                  [7:0] data check-bit mask, [13:8] tag check-bit mask, [16] arm       0
                                            data, [17] arm tag (write 1, read 0)
0x044    QUOTA_REFUSED  reserved            reads 0 and ignores writes in the base design                        0
=======  =============  ==================  ===================================================================  ==========

Field rules
-----------

* A write to WAY_MASK, MISS_QUOTA or WB_QUOTA with any zero field is ignored as a whole and the
  register keeps its value.
* over_quota[p] is 1 when the occupancy count of partition p is at or above its quota. A quota of 0
  is therefore always over, and a quota of 1024 is over only when the partition owns every line.
* STATUS.ready is 1 when the core domain has finished its initialisation and holds the current
  configuration. It reads 0 while a configuration transfer is pending or queued, so it is 0 after
  either reset until the configuration has arrived.
* ahb_irq is 1 when some bit is 1 in both IRQ_ENABLE and IRQ_STATUS, registered on hclk.
* A write of any value to CE_COUNT or UE_COUNT clears that whole log in the core domain (count,
  address, syndrome, source and valid bit). Reads show the cleared log within 1 us. An error in the
  same clk cycle as the clear is kept as the first entry of the new log.
* A tag error is logged only for a way that holds or reserves a line, on the lookup of a request or
  core writeback. Its address is the looked-up line with bit 4 = 0, not the line of the bad way, and
  its six-bit syndrome reads as [5:0] of the syndrome field. A request is looked up, and logs, each
  time it is woken, and the number of its lookups is free.
* A data error is logged once per beat read, with the beat's address. Each log takes the syndrome
  of the lowest word of the beat with an error of that log's kind.
* A fill beat with mem_fill_err is logged as one uncorrectable error with source memory fill,
  syndrome 0 and the beat's address. Beat 0 and beat 1 of one fill are logged in consecutive
  cycles.
* When several events of one kind happen in one cycle, one is logged, in the order of priority beat
  1 of a data read, beat 0 of a data read, tag, fill, and the count rises by one.
* The OCC_QUOTA fields store the 11 bits written. A quota above 1024 is never reached.
* A read right after a write to the same register returns the written value. ahb_haddr[11:2] is
  decoded in full, so 0x400 does not alias 0x000, and ahb_hsize, ahb_htrans[0] and ahb_haddr[1:0]
  are ignored. ahb_hrdata is 0 outside a read data phase.

Error injection
---------------

Writing 1 to an arm bit arms the injection with the mask written in the same access. The next
operation that writes data (a fill, a core writeback into its line or a write hit) XORs the data
mask into the stored check byte of every word it writes, and for a partial write this happens at its
merge write-back. The next tag write (a fill) XORs the tag mask into the check bits of the way
written. Then the injection disarms. Arms, like log clears, travel with the configuration, so two
written less than 0.5 us apart may act as one, with the later mask. An arm written during rst_n
takes effect after the core domain is ready. A mask with one bit set gives a
corrected error on the next read of the word, with syndrome equal to the mask, because check bits
have unit columns. Two bits give an uncorrectable error.

The outcome of an injection into a word that the same operation stores poisoned is free.

For example, write 0x0001_0005 to ERR_INJECT and then a WRITE of a whole beat (req_wstrb 0xFFFF)
to a line that hits. The next read of that line returns rsp_err on that beat, UE_COUNT rises by one
and UE_INFO shows syndrome 0x05 and source data. Write 0x0001_0001 instead, and the read returns
good data, CE_COUNT rises by one, because both words of the beat are decoded in the same cycle, and
CE_INFO shows syndrome 0x01.


Resets at the ports
===================

The minimum length of each reset and the reasons for it are in the Ucluelet-LLC specification,
Clocks and resets. Each reset takes effect on release at the second rising edge of its clock after
the pin rises. A reset ends for a port in the first cycle in which the port can accept a transfer,
and an access presented in that cycle is taken.

=========================  ==============================================================================
Reset                      Seen at the ports
=========================  ==============================================================================
rst_n asserted             at once, req_ready, wbk_ready and mem_fill_ready 0, rsp_valid, snp_valid,
                           mem_rd_valid and mem_wb_valid 0. Transfers in flight on either side are
                           dropped, and the environment is reset with the block.
after rst_n is released    the ready outputs stay 0 for the 2-cycle synchroniser and the 256-cycle sweep,
                           and until a configuration has arrived from the register block. A request
                           presented in the first cycle after that is taken and follows the programmed
                           configuration. The cache is empty.
AHB-Lite during rst_n      transfers are taken normally. Configuration writes are kept and used when the
                           core domain is ready. STATUS.ready reads 0 within three hclk cycles of the
                           assertion. Other status registers show the last snapshot before the reset until
                           the first one after it, which shows logs, counts and occupancy cleared.
hresetn asserted           ahb_hreadyout 1, ahb_hresp OKAY, ahb_hrdata 0 and ahb_irq 0. Every
                           configuration register returns to its reset value. The core ports keep working.
after hresetn is released  a transfer sampled on the first or second rising edge of hclk after the release
                           is held with ahb_hreadyout 0 until the registers leave reset, and completes
                           at the fourth edge (two wait states or one). Later transfers have none. The
                           defaults reach the core domain within 0.5 us, and
                           operations picked before that use the old configuration. Status registers read
                           0 until the first snapshot after the release.
both resets                as each alone, with the release order free. The core ports open after the sweep
                           and the arrival of the default configuration.
=========================  ==============================================================================


Integration
===========

The block relies on its environment for the following rules.

* rst_n is the reset of the chip's core clock domain. The cores, the interconnect and the memory
  controller's channel state for this slice are reset with it, so no transfer, fill ID or writeback
  beat crosses it.
* Every request address has bits [6:5] equal to this slice's interleave value.
* A core that holds a line U writes it back on wbk when it evicts it and when it is recalled,
  with wbk_dirty telling whether it changed the line.
* snp_ready is raised only when every core in snp_mask has acted on the snoop.
* A response that has left on rsp reaches its core before any snoop that leaves on snp later.
* A core ignores a RECALL or INVALIDATE for a line that it holds in I. A RECALL reaching a core in S
  or an INVALIDATE reaching a core in U is a protocol error, which the testbench's core models
  flag.
* The memory controller answers each read exactly once with the ID it was given, and serves a read
  that follows a writeback of the same line with the written data.
* The AHB-Lite master makes only 32-bit accesses.
