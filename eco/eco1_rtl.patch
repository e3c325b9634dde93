diff -ruN a/rtl/llc_arbiter.sv b/rtl/llc_arbiter.sv
--- a/rtl/llc_arbiter.sv
+++ b/rtl/llc_arbiter.sv
@@ -17,6 +17,7 @@
   input  logic [30:0] fill_line,
   input  logic fill_beat,
   input  logic [1:0] fill_way,
+  input  logic fill_nocache,
   input  logic [1:0] fill_opcode,
   input  logic [1:0] fill_core,
   input  logic [1:0] fill_part,
@@ -109,6 +110,7 @@
     fill_op.entry = fill_ready_entry;
     fill_op.fill_way = fill_way;
     fill_op.fill_error = fill_ready_error;
+    fill_op.nocache = fill_nocache;
 
     writeback_op = '0;
     writeback_op.valid = 1'b1;
@@ -146,6 +148,8 @@
       op_p0.part = replay_op.part;
       op_p0.txn = replay_op.txn;
       op_p0.partial = replay_op.partial;
+      op_p0.nocache = replay_op.nocache;
+      op_p0.mshr = replay_op.mshr;
       op_p0.charge = replay_charge;
       data_p0 = replay_data;
     end else if (request_issue) begin
diff -ruN a/rtl/llc_completion.sv b/rtl/llc_completion.sv
--- a/rtl/llc_completion.sv
+++ b/rtl/llc_completion.sv
@@ -65,6 +65,7 @@
   output logic response_write0_last,
   output logic response_write0_hold,
   output logic [1:0] response_write0_hold_id,
+  output logic response_write0_nocache,
   output logic response_write1_valid,
   output logic [127:0] response_write1_data,
   output logic response_write1_error,
@@ -73,6 +74,7 @@
   output logic response_write1_last,
   output logic response_write1_hold,
   output logic [1:0] response_write1_hold_id,
+  output logic response_write1_nocache,
 
   // writeback buffer
   output logic line_write_valid,
@@ -115,6 +117,7 @@
 
   // what the stages after P4 carry
   typedef struct packed {
+    logic nocache;
     logic valid;
     logic read_response;
     logic fill_response;
@@ -255,7 +258,8 @@
   always_comb begin
     stage_p4.valid = op_p4.valid;
     stage_p4.read_response = decision_p4.read_response;
-    stage_p4.fill_response = decision_p4.fill_response;
+    // the banks hand the line of an uncached write to the writeback buffer, not to the response
+    stage_p4.fill_response = decision_p4.fill_response & ~decision_p4.victim_writeback;
     stage_p4.ack = decision_p4.ack;
     stage_p4.victim_writeback = decision_p4.victim_writeback;
     stage_p4.writeback_index = writeback_index_p4;
@@ -270,6 +274,7 @@
     stage_p4.txn = op_p4.txn;
     stage_p4.line = decision_p4.victim_writeback ? decision_p4.writeback_line : line_of(op_p4.address);
     stage_p4.fill_error = op_p4.fill_error[1];
+    stage_p4.nocache = op_p4.nocache;
   end
 
   always_ff @(posedge clk or negedge reset_n) begin
@@ -306,6 +311,7 @@
   assign response_write0_last = 1'b0;
   assign response_write0_hold = stage_p6.hold;
   assign response_write0_hold_id = stage_p6.hold_id;
+  assign response_write0_nocache = stage_p6.nocache;
   assign response_write1_valid = stage_p7.valid & (stage_p7.read_response | stage_p7.fill_response | stage_p7.ack);
   assign response_write1_data = beat1_data;
   assign response_write1_error = beat1_error;
@@ -314,6 +320,7 @@
   assign response_write1_last = 1'b1;
   assign response_write1_hold = stage_p7.hold;
   assign response_write1_hold_id = stage_p7.hold_id;
+  assign response_write1_nocache = stage_p7.nocache;
 
   // victim beats into the writeback buffer
   assign beat0_write_valid = stage_p6.valid & stage_p6.victim_writeback;
diff -ruN a/rtl/llc_data_banks.sv b/rtl/llc_data_banks.sv
--- a/rtl/llc_data_banks.sv
+++ b/rtl/llc_data_banks.sv
@@ -35,6 +35,10 @@
   input  logic [1:0][1:0]    fill_error,
   input  logic [1:0][255:0]  writeback_line,
 
+  // P4 fill beat merged with the write, for an uncached write
+  output logic [127:0]       merged_beat,
+  output logic               merged_error,
+
   // beats out
   output logic [127:0]       beat0_data,
   output logic               beat0_error,
@@ -216,6 +220,10 @@
     assign fill_merged_beat_p4[64*word +: 64] = merge_word(source_beat_p4[64*word +: 64], command_write_data[64*word +: 64], command_write_strobe[8*word +: 8]);
   end
 
+  // A bad fill beat stays bad unless the write covers it whole.
+  assign merged_beat = fill_merged_beat_p4;
+  assign merged_error = (command_beat ? source_error_p4[1] : source_error_p4[0]) & ~(&command_full);
+
   always_comb begin
     line_p4 = source_line_p4;
     if (command_write_beat) begin
diff -ruN a/rtl/llc_fill_buffer.sv b/rtl/llc_fill_buffer.sv
--- a/rtl/llc_fill_buffer.sv
+++ b/rtl/llc_fill_buffer.sv
@@ -1,7 +1,8 @@
 // Two-line buffer for fills from the memory controller. A beat 0 opens a free
 // entry, the beat 1 that follows completes it, and complete lines are offered to
 // the arbiter oldest first. An entry stays unchanged from its issue until the
-// pipeline releases it after P7, because the data banks read it in P4 to P7.
+// pipeline releases it after P7, because the data banks read it in P4 to P7, except
+// that the fill of an uncached write stores its merged beat back in its P4.
 module llc_fill_buffer (
   input  logic              clk,
   input  logic              reset_n,
@@ -25,6 +26,14 @@
   input  logic              release_valid,
   input  logic              release_entry,
 
+  // merged beat of an uncached write, announced in P3 and written in P4
+  input  logic              rewrite_next,
+  input  logic              rewrite_valid,
+  input  logic              rewrite_entry,
+  input  logic              rewrite_beat,
+  input  logic [127:0]      rewrite_data,
+  input  logic              rewrite_error,
+
   // to the data banks
   output logic [1:0][255:0] fill_line,
   output logic [1:0][1:0]   fill_error
@@ -100,11 +109,18 @@
     end else begin
       state <= state_next;
       older <= older_next;
-      mem_fill_ready <= enable & ((state_next[0] == FREE) | (state_next[1] == FREE) | (state_next[0] == COLLECTING) | (state_next[1] == COLLECTING));
+      mem_fill_ready <= enable & ~rewrite_next & ((state_next[0] == FREE) | (state_next[1] == FREE) | (state_next[0] == COLLECTING) | (state_next[1] == COLLECTING));
     end
   end
 
-  // entry data, written straight from the port
+  // entry data, written from the port
+  // The port is closed in the cycle of a rewrite, so both share one input.
+  logic [127:0] beat_input;
+  logic         error_input;
+
+  assign beat_input = rewrite_valid ? rewrite_data : mem_fill_data;
+  assign error_input = rewrite_valid ? rewrite_error : mem_fill_err;
+
   for (genvar index = 0; index < 2; index++) begin : g_entry
     for (genvar beat = 0; beat < 2; beat++) begin : g_beat
       logic         beat_clock;
@@ -112,7 +128,7 @@
       logic [127:0] beat_data;
       logic         beat_error;
 
-      assign write = target_valid & (target_entry == 1'(index)) & (beat_one == 1'(beat));
+      assign write = (target_valid & (target_entry == 1'(index)) & (beat_one == 1'(beat))) | (rewrite_valid & (rewrite_entry == 1'(index)) & (rewrite_beat == 1'(beat)));
 
       llc_clock_gate u_gate (
         .clock_in    (clk),
@@ -122,8 +138,8 @@
       );
 
       always_ff @(posedge beat_clock) begin
-        beat_data <= mem_fill_data;
-        beat_error <= mem_fill_err;
+        beat_data <= beat_input;
+        beat_error <= error_input;
       end
 
       assign fill_line[index][128*beat +: 128] = beat_data;
diff -ruN a/rtl/llc_lookup.sv b/rtl/llc_lookup.sv
--- a/rtl/llc_lookup.sv
+++ b/rtl/llc_lookup.sv
@@ -1,8 +1,8 @@
 // Tag lookup. The P0 pick drives both tag macros, a fill writes the tag of its way there, and the
 // read data is registered at the macro pins at the end of P1. In P2 the four ways are corrected under
 // the (29,23) code and compared with the requested tag, and the result is registered for the state
-// loop. A way with an uncorrectable tag never matches. Alongside the state sweep after reset, every
-// way of every set is written with tag 0 and its check bits.
+// loop. A way with an uncorrectable tag never matches, and an uncached fill writes no tag. Alongside
+// the state sweep after reset, every way of every set is written with tag 0 and its check bits.
 module llc_lookup
   import llc_pkg::*;
 (
@@ -63,7 +63,7 @@
   end
 
   // P0 drive
-  assign fill_write = op_p0.valid & (op_p0.kind == KIND_FILL);
+  assign fill_write = op_p0.valid & (op_p0.kind == KIND_FILL) & ~op_p0.nocache;
   assign write_tag = tag_of(op_p0.address);
 
   llc_secded_29_23_encode tag_encode (
diff -ruN a/rtl/llc_miss_unit.sv b/rtl/llc_miss_unit.sv
--- a/rtl/llc_miss_unit.sv
+++ b/rtl/llc_miss_unit.sv
@@ -1,8 +1,10 @@
 // Eight MSHRs. A miss takes the lowest free entry at the end of P3 and records its line, the way
-// reserved for the fill, the requester and, for a write miss, the write beat (one cycle later, from
-// P4). Reads leave on mem_rd in entry order with the entry number as ID. An entry also tracks a
-// recall, either of its miss's victim or on its own for a line held unique by a core, and stays
-// busy until the fill has landed and the recalled line's writeback has passed the pipeline.
+// reserved for the fill or that it is served uncached, the requester and, for a write miss, the
+// write beat (one cycle later, from P4). Reads leave on mem_rd in entry order with the entry number
+// as ID. An entry also tracks a recall, either of its miss's victim or on its own for a line held
+// unique by a core, and stays busy until the fill has landed and the recalled line's writeback has
+// passed the pipeline. The entry of an uncached write stays busy until the request is acknowledged,
+// and keeps the error of the written fill beat for that acknowledgement.
 module llc_miss_unit
   import llc_pkg::*;
 (
@@ -17,6 +19,7 @@
   output logic [30:0] fill_line,
   output logic fill_beat,
   output logic [1:0] fill_way,
+  output logic fill_nocache,
   output logic [1:0] fill_opcode,
   output logic [1:0] fill_core,
   output logic [1:0] fill_part,
@@ -34,6 +37,12 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  write_data_t data_p4,
   input  logic clear_recall,
+  output logic [2:0] allocate_index,
+
+  // acknowledgement of an uncached write in P4
+  input  logic release_valid,
+  input  logic [2:0] release_index,
+  output logic release_error,
 
   // write data of the fill in P3
   output write_data_t fill_data,
@@ -60,6 +69,7 @@
   logic [MSHR_ENTRIES-1:0] charged;
   logic [MSHR_ENTRIES-1:0] beat;
   logic [MSHR_ENTRIES-1:0][1:0] way;
+  logic [MSHR_ENTRIES-1:0] nocache;
   logic [MSHR_ENTRIES-1:0][1:0] opcode;
   logic [MSHR_ENTRIES-1:0][1:0] core;
   logic [MSHR_ENTRIES-1:0][1:0] part;
@@ -76,6 +86,12 @@
   logic [MSHR_ENTRIES-1:0] recall_valid_next;
   logic [MSHR_ENTRIES-1:0] busy_next;
   logic [MSHR_ENTRIES-1:0] freed;
+  logic [MSHR_ENTRIES-1:0] held;
+  logic [MSHR_ENTRIES-1:0] held_error;
+  logic [MSHR_ENTRIES-1:0] hold;
+  logic [MSHR_ENTRIES-1:0] released;
+  logic [MSHR_ENTRIES-1:0] kept;
+  logic landing_held;
   logic [3:0][3:0] count;
   logic [3:0][3:0] count_next;
   logic [3:0][3:0] count_base;
@@ -109,13 +125,19 @@
     for (int i = 0; i < MSHR_ENTRIES; i++) begin
       landed[i] = decision.fill_done & (op_p3.mshr == 3'(i));
       recalled[i] = clear_recall & recall_valid[i] & (recall_line[i] == line_of(op_p4.address));
+      hold[i] = landed[i] & landing_held;
+      released[i] = release_valid & (release_index == 3'(i));
     end
   end
 
+  assign landing_held = op_p3.nocache & (op_p3.opcode == OP_WRITE);
+
   assign line_valid_next = (line_valid & ~landed) | (allocate_select & {MSHR_ENTRIES{decision.allocate_miss}});
   assign recall_valid_next = (recall_valid & ~recalled) | (allocate_select & {MSHR_ENTRIES{decision.allocate_recall | decision.victim_recall}});
-  assign busy_next = (busy & ~freed) | allocate_select;
+  assign busy_next = (busy & ~freed) | allocate_select | kept;
   assign freed = busy & ~((line_valid & ~landed) | (recall_valid & ~recalled));
+  // A held entry counts as freed for the miss quota at its fill but stays busy until released.
+  assign kept = hold | (held & ~released);
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -123,6 +145,7 @@
       line_valid <= '0;
       recall_valid <= '0;
       charged <= '0;
+      held <= '0;
       event_mshr <= 1'b0;
       event_recall <= 1'b0;
     end else begin
@@ -130,7 +153,8 @@
       line_valid <= line_valid_next;
       recall_valid <= recall_valid_next;
       charged <= (charged & ~freed) | (allocate_select & {MSHR_ENTRIES{decision.allocate_miss}});
-      event_mshr <= decision.fill_done | (|freed);
+      held <= (held & ~released) | hold;
+      event_mshr <= decision.fill_done | (|(freed & ~kept));
       event_recall <= clear_recall;
     end
   end
@@ -144,6 +168,7 @@
         recall_line[i] <= decision.recall_line;
         beat[i] <= op_p3.address[0];
         way[i] <= decision.way;
+        nocache[i] <= decision.nocache;
         opcode[i] <= op_p3.opcode;
         core[i] <= op_p3.core;
         part[i] <= op_p3.part;
@@ -152,6 +177,18 @@
     end
   end
 
+  // error of the written beat of an uncached write's fill
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < MSHR_ENTRIES; i++) begin
+      if (hold[i]) begin
+        held_error[i] <= op_p3.fill_error[op_p3.address[0]];
+      end
+    end
+  end
+
+  assign release_error = held_error[release_index];
+  assign allocate_index = free_index;
+
   // miss quota counts, charged while the entry is busy
   // The frees are counted apart from the allocation, which comes late from the state loop.
   always_comb begin
@@ -213,6 +250,7 @@
   assign fill_line = line[fill_id];
   assign fill_beat = beat[fill_id];
   assign fill_way = way[fill_id];
+  assign fill_nocache = nocache[fill_id];
   assign fill_opcode = opcode[fill_id];
   assign fill_core = core[fill_id];
   assign fill_part = part[fill_id];
diff -ruN a/rtl/llc_pkg.sv b/rtl/llc_pkg.sv
--- a/rtl/llc_pkg.sv
+++ b/rtl/llc_pkg.sv
@@ -57,7 +57,9 @@
     way_state_t [3:0] way;
   } set_state_t;
 
+  // Fields added after the netlist freeze lead each structure, so the frozen fields keep their bits.
   typedef struct packed {
+    logic nocache;
     logic valid;
     logic [1:0] kind;
     logic [1:0] opcode;
@@ -81,6 +83,8 @@
 
   // Outcome of the state loop for the operation in P3
   typedef struct packed {
+    logic nocache;
+    logic writeback_reserve;
     logic serve;
     logic replay;
     logic [EVENT_COUNT-1:0] wait_events;
diff -ruN a/rtl/llc_response_queue.sv b/rtl/llc_response_queue.sv
--- a/rtl/llc_response_queue.sv
+++ b/rtl/llc_response_queue.sv
@@ -19,6 +19,7 @@
   input  logic         write0_last,
   input  logic         write0_hold,
   input  logic [1:0]   write0_hold_id,
+  input  logic         write0_nocache,
 
   // P7 beat
   input  logic         write1_valid,
@@ -29,6 +30,7 @@
   input  logic         write1_last,
   input  logic         write1_hold,
   input  logic [1:0]   write1_hold_id,
+  input  logic         write1_nocache,
 
   // snoop release
   input  logic         release_valid,
@@ -42,6 +44,7 @@
   output logic [5:0]   rsp_txn,
   output logic         rsp_err,
   output logic         rsp_last,
+  output logic         rsp_nocache,
   output logic         pop
 );
 
@@ -60,10 +63,12 @@
   logic [1:0]         incoming_hold;
   logic [1:0]         incoming_hold_id [2];
   logic [1:0]         incoming_released;
+  logic [1:0]         incoming_nocache;
 
   beat_t              entry [ENTRIES];
   logic [ENTRIES-1:0] entry_hold;
   logic [1:0]         entry_hold_id [ENTRIES];
+  logic [ENTRIES-1:0] entry_nocache;
   logic [3:0]         head;
   logic [3:0]         tail;
   logic [3:0]         count;
@@ -71,6 +76,7 @@
   // port 0 is the older beat
   assign incoming[0] = {write1_data, write1_error, write1_core, write1_txn, write1_last};
   assign incoming[1] = {write0_data, write0_error, write0_core, write0_txn, write0_last};
+  assign incoming_nocache = {write0_nocache, write1_nocache};
   assign incoming_hold_id[0] = write1_hold_id;
   assign incoming_hold_id[1] = write0_hold_id;
   assign incoming_valid = {write0_valid, write1_valid};
@@ -92,6 +98,7 @@
   logic        next_available;
   logic        load_output;
   beat_t       output_next;
+  logic        output_next_nocache;
   logic        output_next_held;
   logic [1:0]  output_next_hold_id;
   logic        head_released;
@@ -102,15 +109,18 @@
   // oldest beat, from the entries or straight from a port
   always_comb begin
     output_next = entry[head];
+    output_next_nocache = entry_nocache[head];
     output_next_held = entry_hold[head] & ~head_released;
     output_next_hold_id = entry_hold_id[head];
     if (count == 4'd0) begin
       if (incoming_valid[0]) begin
         output_next = incoming[0];
+        output_next_nocache = incoming_nocache[0];
         output_next_held = incoming_hold[0] & ~incoming_released[0];
         output_next_hold_id = incoming_hold_id[0];
       end else begin
         output_next = incoming[1];
+        output_next_nocache = incoming_nocache[1];
         output_next_held = incoming_hold[1] & ~incoming_released[1];
         output_next_hold_id = incoming_hold_id[1];
       end
@@ -179,6 +189,7 @@
     logic       entry_clock;
     beat_t      stored;
     logic [1:0] stored_hold_id;
+    logic       stored_nocache;
     logic       second;
 
     assign second = store[1] & (store_index[1] == 4'(index));
@@ -193,10 +204,12 @@
     always_ff @(posedge entry_clock) begin
       stored <= second ? incoming[1] : incoming[0];
       stored_hold_id <= second ? incoming_hold_id[1] : incoming_hold_id[0];
+      stored_nocache <= second ? incoming_nocache[1] : incoming_nocache[0];
     end
 
     assign entry[index] = stored;
     assign entry_hold_id[index] = stored_hold_id;
+    assign entry_nocache[index] = stored_nocache;
   end
 
   // output register
@@ -220,11 +233,13 @@
       rsp_core <= '0;
       rsp_txn <= '0;
       rsp_last <= 1'b0;
+      rsp_nocache <= 1'b0;
     end else begin
       rsp_err <= output_next.error;
       rsp_core <= output_next.core;
       rsp_txn <= output_next.txn;
       rsp_last <= output_next.last;
+      rsp_nocache <= output_next_nocache;
     end
   end
 
diff -ruN a/rtl/llc_state_loop.sv b/rtl/llc_state_loop.sv
--- a/rtl/llc_state_loop.sv
+++ b/rtl/llc_state_loop.sv
@@ -2,7 +2,9 @@
 // cycle. The read of operation n is sampled on the edge that writes the state of n-2 and before
 // the write of n-1, so both of those writes are held in bypass registers and picked by set compares
 // registered in P2. In P3 the loop decides serve, miss, recall or replay, picks the victim within the
-// partition's way mask and encodes the next state into port B of both state macros.
+// partition's way mask and encodes the next state into port B of both state macros. A partition at
+// or over its occupancy quota evicts only its own valid lines. With none in the set its miss is
+// served uncached, so no way is reserved and the fill is not installed.
 module llc_state_loop
   import llc_pkg::*;
 (
@@ -17,6 +19,7 @@
   output pipe_op_t op_p3,
 
   input  logic [15:0] way_mask,
+  input  logic [3:0] over_quota,
 
   // lookup, registered at the end of P2
   input  logic [3:0] tag_match,
@@ -98,6 +101,14 @@
   logic [3:0] merging;
   logic hit_merging;
   logic [3:0] core_bit;
+  logic over;
+  logic [3:0][1:0] stored_owner;
+  (* keep *) logic [3:0] owner_1;
+  (* keep *) logic [3:0] owner_2;
+  (* keep *) logic [3:0] owner_stored;
+  logic [3:0] owner_match;
+  logic [3:0] own_way;
+  logic uncached;
   logic [3:0] candidates;
   logic [3:0] free_candidates;
   logic no_victim;
@@ -116,6 +127,7 @@
   logic victim_holders;
   logic victim_unique;
 
+  logic fill_any;
   logic is_request;
   logic is_writeback;
   logic is_fill;
@@ -126,6 +138,7 @@
   logic line_busy_recall;
   logic line_busy_writeback;
   logic line_busy_snoop;
+  logic line_blocked;
   logic blocked;
   logic hit_unique;
   logic own_unique;
@@ -134,11 +147,13 @@
   logic [3:0] hit_snoop_mask;
   logic hit_snoop;
   logic hit_serve;
+  logic miss_any;
   logic miss;
   logic miss_quota_refused;
   logic writeback_quota_refused;
   logic miss_resources;
   logic miss_start;
+  logic uncached_start;
   logic writeback_hit;
   logic writeback_to_memory;
   logic [EVENT_COUNT-1:0] wait_events;
@@ -330,8 +345,31 @@
 
   assign hit_merging = |(hit & merging);
 
+  // own valid lines of a partition at or over its occupancy quota
+  assign over = over_quota[op_p3.part];
+
+  // The owner is compared in each source of the state select and the select picks the result,
+  // so the compare runs beside the select's late bypass flags and not behind them. Synthesis
+  // shares one compare behind a multiplexer, kept or not, so the select is written in gates and
+  // the three results are kept.
+  assign stored_owner = {read_state_1[15:14], read_state_1[5:4], read_state_0[15:14], read_state_0[5:4]};
+
+  always_comb begin
+    for (int w = 0; w < 4; w++) begin
+      owner_1[w] = written_1.way[w].owner == op_p3.part;
+      owner_2[w] = written_2.way[w].owner == op_p3.part;
+      owner_stored[w] = stored_owner[w] == op_p3.part;
+    end
+  end
+
+  assign owner_match = ({4{bypass_1}} & owner_1) | ({4{~bypass_1 & bypass_2}} & owner_2)
+                     | ({4{~bypass_1 & ~bypass_2}} & owner_stored);
+  assign own_way = valid_way & owner_match;
+
+  assign uncached = over & ~|(mask_p3 & own_way);
+
   // victim: an invalid way first, else the PLRU choice, never P or merging
-  assign candidates = mask_p3 & ~pending_way & ~merging;
+  assign candidates = mask_p3 & (over ? own_way : 4'hF) & ~pending_way & ~merging;
   assign free_candidates = candidates & ~valid_way;
   assign no_victim = ~|candidates;
   assign go_right = (|candidates[3:2]) & (current.plru[0] | ~|candidates[1:0]);
@@ -364,9 +402,11 @@
   assign victim_unique = victim_state.valid & (victim_state.coherence == COH_U) & ~victim_tag_error;
 
   // operation decode
+  // An uncached fill changes no state, so only the outcome reads fill_any.
   assign is_request = op_p3.valid & (op_p3.kind == KIND_REQUEST);
+  assign fill_any = op_p3.valid & (op_p3.kind == KIND_FILL);
   assign is_writeback = op_p3.valid & (op_p3.kind == KIND_WRITEBACK);
-  assign is_fill = op_p3.valid & (op_p3.kind == KIND_FILL);
+  assign is_fill = fill_any & ~op_p3.nocache;
   assign is_reserved = op_p3.opcode == OP_RESERVED;
   assign is_write = op_p3.opcode == OP_WRITE;
   assign is_unique = op_p3.opcode == OP_RD_UNIQUE;
@@ -378,7 +418,9 @@
   assign line_busy_writeback = line_in_writeback | (same_line_1 & writeback_own_p4) | (same_line_2 & writeback_own_p5);
   // A response must not overtake a snoop of its line that has not left yet.
   assign line_busy_snoop = line_in_snoop | (same_line_1 & snoop_own_p4) | (same_line_2 & snoop_own_p5);
-  assign blocked = line_busy_mshr | line_busy_recall | line_busy_writeback | line_busy_snoop | hit_pending | (hit_any & hit_merging);
+  assign line_blocked = line_busy_mshr | line_busy_recall | line_busy_writeback | line_busy_snoop | hit_pending | (hit_any & hit_merging);
+  // A replayed uncached write changes no state.
+  assign blocked = line_blocked | op_p3.nocache;
 
   // hit outcomes
   assign hit_unique = hit_any & (hit_state.coherence == COH_U);
@@ -390,11 +432,15 @@
   assign hit_serve = hit_any & ~hit_unique & (~hit_snoop | snoop_available);
 
   // miss outcomes
-  assign miss = ~hit_any & ~hit_pending;
+  // An uncached miss takes the hit branch of the next state, where it writes nothing.
+  assign miss_any = ~hit_any & ~hit_pending;
+  assign miss = miss_any & ~uncached;
   assign miss_quota_refused = miss_quota_full[op_p3.part];
   assign writeback_quota_refused = victim_dirty & writeback_quota_full[op_p3.part];
   assign miss_resources = mshr_available & ~miss_quota_refused & ~no_victim & (~victim_dirty | (writeback_available & ~writeback_quota_refused)) & (~victim_holders | snoop_available);
   assign miss_start = miss & miss_resources;
+  // An uncached write takes a writeback entry for its merged line.
+  assign uncached_start = miss_any & uncached & mshr_available & ~miss_quota_refused & (~is_write | (writeback_available & ~writeback_quota_full[op_p3.part]));
 
   // core writeback outcomes
   assign writeback_hit = own_unique;
@@ -403,10 +449,10 @@
   // wake events for a replay
   always_comb begin
     wait_events = '0;
-    wait_events[EVENT_MSHR] = line_busy_mshr | hit_pending | (hit_unique & ~mshr_available) | (miss & (~mshr_available | miss_quota_refused | no_victim));
+    wait_events[EVENT_MSHR] = line_busy_mshr | hit_pending | (hit_unique & ~mshr_available) | (miss_any & (~mshr_available | miss_quota_refused)) | (miss & no_victim);
     wait_events[EVENT_RECALL] = line_busy_recall | hit_pending | recall_start;
     wait_events[EVENT_MERGE] = (hit_any & hit_merging) | (miss & no_victim);
-    wait_events[EVENT_DRAIN] = line_busy_writeback | (miss & victim_dirty & (~writeback_available | writeback_quota_refused));
+    wait_events[EVENT_DRAIN] = line_busy_writeback | (miss & victim_dirty & (~writeback_available | writeback_quota_refused)) | (miss_any & uncached & is_write & (~writeback_available | writeback_quota_full[op_p3.part]));
     wait_events[EVENT_SNOOP] = line_busy_snoop | (hit_unique & ~snoop_available) | (hit_any & hit_snoop & ~snoop_available) | (miss & victim_holders & ~snoop_available);
   end
 
@@ -520,14 +566,19 @@
     decision.tag_corrected = (is_request | is_writeback) & (|corrected_way);
     decision.tag_uncorrectable = (is_request | is_writeback) & (|uncorrectable_way);
 
-    if (is_fill) begin
+    if (fill_any) begin
       decision.serve = 1'b1;
-      decision.write_line = 1'b1;
-      decision.fill_response = ~is_write;
-      decision.fill_merge = is_write;
-      decision.ack = is_write;
-      decision.install = 1'b1;
+      decision.write_line = ~op_p3.nocache;
+      decision.fill_response = ~is_write | op_p3.nocache;
+      decision.fill_merge = is_write & ~op_p3.nocache;
+      decision.ack = is_write & ~op_p3.nocache;
+      decision.install = ~op_p3.nocache;
       decision.fill_done = 1'b1;
+      // An uncached write sends its merged line to the entry reserved at its miss, like a dirty
+      // victim, and gives back its response credit. The request itself acknowledges it later.
+      decision.allocate_writeback = op_p3.nocache & is_write;
+      decision.victim_writeback = op_p3.nocache & is_write;
+      decision.release_credit = op_p3.nocache & is_write;
     end
 
     if (is_writeback) begin
@@ -544,7 +595,12 @@
     end
 
     if (is_request & ~is_reserved) begin
-      if (blocked) begin
+      if (op_p3.nocache) begin
+        // an uncached write waits in the replay queue until its line has left on mem_wb
+        decision.replay = line_blocked;
+        decision.serve = ~line_blocked;
+        decision.ack = ~line_blocked;
+      end else if (blocked) begin
         decision.replay = 1'b1;
       end else if (hit_unique) begin
         decision.replay = 1'b1;
@@ -565,8 +621,10 @@
         decision.snoop_mask = hit_snoop_mask;
         decision.snoop_hold = hit_serve & hit_snoop;
       end else begin
-        decision.replay = ~miss_start;
-        decision.allocate_miss = miss_start;
+        decision.replay = ~(miss_start | uncached_start) | (uncached & is_write);
+        decision.allocate_miss = miss_start | uncached_start;
+        decision.nocache = uncached_start;
+        decision.writeback_reserve = uncached_start & is_write;
         decision.victim_recall = miss_start & victim_unique;
         decision.recall_line = victim_line;
         decision.read_line = miss_start & victim_dirty;
@@ -574,12 +632,12 @@
         decision.allocate_writeback = miss_start & victim_dirty;
         decision.writeback_line = victim_line;
         decision.snoop = miss_start & victim_holders;
-        decision.snoop_op = victim_unique ? SNOOP_RECALL : SNOOP_INVALIDATE;
+        decision.snoop_op = (miss & victim_unique) ? SNOOP_RECALL : SNOOP_INVALIDATE;
         decision.snoop_mask = victim_state.presence;
         decision.snoop_line = victim_line;
         decision.evict = miss_start & victim_state.valid;
         decision.evict_owner = victim_state.owner;
-        decision.quota_refused[op_p3.part] = miss & (miss_quota_refused | writeback_quota_refused);
+        decision.quota_refused[op_p3.part] = miss_any & (miss_quota_refused | (miss & writeback_quota_refused) | (uncached & is_write & writeback_quota_full[op_p3.part]));
       end
       decision.wait_events = wait_events;
       decision.release_credit = ~decision.serve;
diff -ruN a/rtl/llc_writeback_buffer.sv b/rtl/llc_writeback_buffer.sv
--- a/rtl/llc_writeback_buffer.sv
+++ b/rtl/llc_writeback_buffer.sv
@@ -132,13 +132,23 @@
   end
 
   // entry contents
+  // The address of the entry at the allocation pointer follows allocate_address
+  // while the entry is free, or leaves at this edge, which it can only do when the
+  // buffer is full. It is read only while the entry is valid, so it holds the
+  // allocated line from the allocating edge on, and allocate_valid, which comes
+  // late in P3, reaches none of the 31 bits.
   for (genvar index = 0; index < WB_DEPTH; index++) begin : g_entry
     logic [30:0] address;
     logic [1:0]  partition;
+    logic        address_open;
+
+    assign address_open = (allocate_index == INDEX_BITS'(index)) & (~entry_valid[index] | drained);
 
     always_ff @(posedge clk) begin
-      if (allocate_valid & (allocate_index == INDEX_BITS'(index))) begin
+      if (address_open) begin
         address <= allocate_address;
+      end
+      if (allocate_valid & (allocate_index == INDEX_BITS'(index))) begin
         partition <= allocate_partition;
       end
     end
diff -ruN a/rtl/llc_writeback_quota.sv b/rtl/llc_writeback_quota.sv
--- a/rtl/llc_writeback_quota.sv
+++ b/rtl/llc_writeback_quota.sv
@@ -1,6 +1,7 @@
 // Writeback buffer occupancy, in total and per partition, counting entries reserved by core
-// writebacks from P0 and entries taken by dirty victims at P3. A core writeback that lands in its
-// line returns its reservation at P3, and every drained entry returns one.
+// writebacks from P0 and entries taken by dirty victims and uncached write misses at P3. A core
+// writeback that lands in its line returns its reservation at P3, and every drained entry returns
+// one.
 module llc_writeback_quota
   import llc_pkg::*;
 #(
@@ -37,7 +38,8 @@
   logic victim_take;
   logic request_in_p3;
 
-  assign victim_take = decision.allocate_writeback & ~decision.writeback_own;
+  // An uncached write is charged at its miss, so its fill allocates without a charge.
+  assign victim_take = (decision.allocate_writeback & ~decision.writeback_own & ~decision.fill_done) | decision.writeback_reserve;
   assign request_in_p3 = op_p3.valid & (op_p3.kind == KIND_REQUEST);
 
   // quota above the depth acts as the depth
diff -ruN a/rtl/ucluelet_llc.sv b/rtl/ucluelet_llc.sv
--- a/rtl/ucluelet_llc.sv
+++ b/rtl/ucluelet_llc.sv
@@ -143,6 +143,7 @@
   logic [30:0] fill_line;
   logic fill_beat;
   logic [1:0] fill_way;
+  logic fill_nocache;
   logic [1:0] fill_opcode;
   logic [1:0] fill_core;
   logic [1:0] fill_part;
@@ -253,6 +254,7 @@
   logic response_write0_last;
   logic response_write0_hold;
   logic [1:0] response_write0_hold_id;
+  logic response_write0_nocache;
   logic response_write1_valid;
   logic [127:0] response_write1_data;
   logic response_write1_error;
@@ -261,6 +263,7 @@
   logic response_write1_last;
   logic response_write1_hold;
   logic [1:0] response_write1_hold_id;
+  logic response_write1_nocache;
 
   // writeback buffer writes
   logic line_write_valid;
@@ -275,12 +278,20 @@
   logic [127:0] beat1_write_data;
   logic beat1_write_error;
 
+  // uncached write: merged beat back into the fill buffer, and the request marked for its replay
+  logic fill_rewrite_next;
+  logic fill_rewrite;
+  logic [127:0] merged_beat;
+  logic merged_error;
+  pipe_op_t replay_op_p4;
+  logic [2:0] miss_index;
+  logic [2:0] miss_index_p4;
+  logic uncached_ack;
+  logic uncached_ack_error;
+
   // test ports until scan insertion
   assign scan_out = 9'd0;
 
-  // The first ECO drives this; the base never serves a line uncached.
-  assign rsp_nocache = 1'b0;
-
   // resets
   llc_reset_sync core_reset (
     .clk(clk),
@@ -406,6 +417,12 @@
     .issue(fill_issue),
     .release_valid(fill_release_valid),
     .release_entry(fill_release_entry),
+    .rewrite_next(fill_rewrite_next),
+    .rewrite_valid(fill_rewrite),
+    .rewrite_entry(op_p4.entry),
+    .rewrite_beat(op_p4.address[0]),
+    .rewrite_data(merged_beat),
+    .rewrite_error(merged_error),
     .fill_line(fill_line_data),
     .fill_error(fill_line_error)
   );
@@ -422,6 +439,7 @@
     .fill_line(fill_line),
     .fill_beat(fill_beat),
     .fill_way(fill_way),
+    .fill_nocache(fill_nocache),
     .fill_opcode(fill_opcode),
     .fill_core(fill_core),
     .fill_part(fill_part),
@@ -509,6 +527,7 @@
     .op_p2(op_p2),
     .op_p3(op_p3),
     .way_mask(way_mask),
+    .over_quota(over_quota),
     .tag_match(tag_match),
     .tag_corrected(tag_corrected),
     .tag_uncorrectable(tag_uncorrectable),
@@ -548,6 +567,7 @@
     .fill_line(fill_line),
     .fill_beat(fill_beat),
     .fill_way(fill_way),
+    .fill_nocache(fill_nocache),
     .fill_opcode(fill_opcode),
     .fill_core(fill_core),
     .fill_part(fill_part),
@@ -557,6 +577,10 @@
     .op_p4(op_p4),
     .data_p4(data_p4),
     .clear_recall(clear_recall),
+    .allocate_index(miss_index),
+    .release_valid(uncached_ack),
+    .release_index(op_p4.mshr),
+    .release_error(uncached_ack_error),
     .fill_data(fill_data),
     .mshr_available(mshr_available),
     .miss_quota_full(miss_quota_full),
@@ -633,12 +657,31 @@
     events[EVENT_SNOOP] = event_snoop;
   end
 
+  // An uncached write miss replays marked with its MSHR, and the marked request only acknowledges.
+  always_comb begin
+    replay_op_p4 = op_p4;
+    if (decision_p4.nocache) begin
+      replay_op_p4.nocache = 1'b1;
+      replay_op_p4.mshr = miss_index_p4;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    miss_index_p4 <= miss_index;
+  end
+
+  assign uncached_ack = op_p4.valid & (op_p4.kind == KIND_REQUEST) & op_p4.nocache & decision_p4.ack;
+
+  // The fill of an uncached write closes mem_fill for one cycle to store its merged beat.
+  assign fill_rewrite_next = op_p3.valid & (op_p3.kind == KIND_FILL) & op_p3.nocache & (op_p3.opcode == OP_WRITE);
+  assign fill_rewrite = op_p4.valid & (op_p4.kind == KIND_FILL) & decision_p4.victim_writeback;
+
   llc_replay_queue replay_queue (
     .clk(clk),
     .reset_n(reset_n),
     .scan_en(scan_en),
     .write(replay_write),
-    .op_p4(op_p4),
+    .op_p4(replay_op_p4),
     .data_p4(data_p4),
     .wait_events(decision_p4.wait_events),
     .seen_events(seen_events),
@@ -703,6 +746,7 @@
     .response_write0_last(response_write0_last),
     .response_write0_hold(response_write0_hold),
     .response_write0_hold_id(response_write0_hold_id),
+    .response_write0_nocache(response_write0_nocache),
     .response_write1_valid(response_write1_valid),
     .response_write1_data(response_write1_data),
     .response_write1_error(response_write1_error),
@@ -711,6 +755,7 @@
     .response_write1_last(response_write1_last),
     .response_write1_hold(response_write1_hold),
     .response_write1_hold_id(response_write1_hold_id),
+    .response_write1_nocache(response_write1_nocache),
     .line_write_valid(line_write_valid),
     .line_write_index(line_write_index),
     .writeback_line_data(writeback_line_data),
@@ -763,12 +808,14 @@
     .command_write_data(command_write_data),
     .command_write_strobe(command_write_strobe),
     .command_ack(command_ack),
-    .command_ack_error(command_ack_error),
+    .command_ack_error(command_ack_error | (uncached_ack & uncached_ack_error)),
     .command_inject(command_inject),
     .command_inject_mask(command_inject_mask),
     .fill_line(fill_line_data),
     .fill_error(fill_line_error),
     .writeback_line(writeback_line_data),
+    .merged_beat(merged_beat),
+    .merged_error(merged_error),
     .beat0_data(beat0_data),
     .beat0_error(beat0_error),
     .beat1_data(beat1_data),
@@ -793,6 +840,7 @@
     .write0_last(response_write0_last),
     .write0_hold(response_write0_hold),
     .write0_hold_id(response_write0_hold_id),
+    .write0_nocache(response_write0_nocache),
     .write1_valid(response_write1_valid),
     .write1_data(response_write1_data),
     .write1_error(response_write1_error),
@@ -801,6 +849,7 @@
     .write1_last(response_write1_last),
     .write1_hold(response_write1_hold),
     .write1_hold_id(response_write1_hold_id),
+    .write1_nocache(response_write1_nocache),
     .release_valid(release_valid),
     .release_id(release_id),
     .rsp_valid(rsp_valid),
@@ -810,6 +859,7 @@
     .rsp_txn(rsp_txn),
     .rsp_err(rsp_err),
     .rsp_last(rsp_last),
+    .rsp_nocache(rsp_nocache),
     .pop(response_pop)
   );
 
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -97,7 +97,7 @@
 rsp_txn      out  6      req_txn of the request
 rsp_err      out  1      see Errors and poison below
 rsp_last     out  1      1 on beat 1 of a read and on the only beat of any other response
-rsp_nocache  out  1      0 in the base design
+rsp_nocache  out  1      1 on every beat of the response to a miss served uncached
 ===========  ===  =====  ===============================================================================
 
 Snoops (snp)
@@ -262,6 +262,44 @@
 the address and information registers hold one of that cycle's events.
 
 
+Occupancy quota
+===============
+
+A partition whose over_quota bit is 1 (see Register map) allocates only in place of its own lines.
+Its miss evicts one of the valid lines that it owns in the ways of its mask, chosen by the set's
+tree PLRU among them, even when an invalid way is free. When it owns no valid line in those ways,
+the miss is served uncached. An uncached miss reads the line from memory like any miss, but no way
+is reserved, and the line is not installed. Tags, state, the PLRU and the occupancy counts stay as
+they were.
+
+====================  ===========================================================================
+Request               Outcome of an uncached miss
+====================  ===========================================================================
+RD_SHARED, RD_UNIQUE  both beats of the line with rsp_nocache 1. The core must not cache them.
+WRITE                 the written bytes are merged into the line from memory, and the line enters the
+                      writeback buffer and leaves on mem_wb like any writeback. The acknowledgement,
+                      with rsp_nocache 1, is given only after beat 1 of the line has been transferred
+                      on mem_wb. Until then the WRITE waits in the replay queue, so later responses
+                      can pass it.
+====================  ===========================================================================
+
+The bit that decides is the registered comparison, so a partition's count can still pass its
+quota by the misses decided before the bit rose, at most its miss quota plus two lines.
+
+An uncached WRITE takes a writeback-buffer entry and a unit of its partition's writeback quota at
+its miss, as a miss with a dirty victim does, and waits in the same way when neither is free. The
+entry is returned when the line has drained. Its MSHR is held until the acknowledgement, and the
+unit of its miss quota is returned at the fill. Requests to the line wait for its fill, as for any
+open miss, and look it up again. After an uncached WRITE they find the line in the writeback buffer,
+so they wait until its beat 1 has been transferred on mem_wb and then read it from memory.
+
+A fill beat with mem_fill_err gives rsp_err on that beat of an uncached read. For an uncached WRITE
+it gives rsp_err on the acknowledgement when the written beat was bad, as for a cached write miss,
+and each bad beat that the write does not cover whole leaves on mem_wb with mem_wb_err. An uncached
+fill writes no tag and no data into the arrays, so an armed error injection waits for the next fill
+that does.
+
+
 Requests that meet
 ==================
 
@@ -275,7 +313,8 @@
 =====================================================  ==========================================================================
 reads of one line by several cores                     all served, S with every reader present, responses in any order
 requests to a line with an open miss                   each waits and is served after the fill, as a hit. Exactly one mem_rd
-                                                       leaves for the line.
+                                                       leaves for the line. After an uncached miss each is looked up again
+                                                       and misses (see Occupancy quota).
 requests to a line that is U in core d                 one RECALL to d. Every request waits until d's writeback has been
                                                        written into the line.
 RD_SHARED or RD_UNIQUE from the core that holds U      one RECALL to that core, which it ignores when its eviction writeback
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -222,7 +222,9 @@
 line has a partial-write merge in flight                    the merge written
 line has a snoop still queued                               that snoop's transfer on snp
 line is in the writeback buffer                             that entry drained to memory
-no MSHR free, or the partition's miss quota reached         an MSHR freed
+no MSHR free, or the partition's miss quota reached         an MSHR freed, or the unit of miss
+                                                            quota returned at an uncached
+                                                            WRITE's fill
 no writeback-buffer entry free for a dirty victim, or the   a writeback-buffer entry drained, or
 partition's writeback quota reached                         a core writeback landing in its line
                                                             and returning its reservation
@@ -357,7 +359,7 @@
 that would be zero cannot be written. Per-partition counters track the valid lines that each
 partition owns. The count of the new owner rises when a fill lands, and the count of a valid
 victim's owner falls at P3 of the miss that evicts it. A registered comparison with the occupancy quotas gives
-over_quota[3:0], which in the base design is status only.
+over_quota[3:0], which limits the victim choice as Occupancy eviction describes.
 
 
 Errors and poison
@@ -840,6 +842,32 @@
 The count of a partition can still pass its quota by the misses already decided when over_quota
 rose, at most its miss quota plus the two operations the registered comparison lags by.
 
+In P3 the state loop compares the owner of every valid way with the requester's partition. When
+that partition's over_quota bit is set, only the ways it owns remain victim candidates, so no
+invalid way is taken and the tree PLRU picks among them as usual. With no owned valid way in the
+mask the miss is marked uncached. It allocates an MSHR and reads memory, but reserves no way and
+writes its set's state back unchanged. The MSHR keeps the mark, and the fill carries it from P0.
+The fill then writes no tag, state or data and changes no occupancy count. For a read its beats
+go to the response queue as for any read miss, and the mark travels with them to rsp_nocache.
+
+An uncached WRITE takes a writeback-buffer entry and a unit of its writeback quota at P3 of its
+miss, as a dirty victim does, so its fill never has to wait for one. The request itself also goes to
+the replay queue, marked uncached and with the number of its MSHR. In P4 its fill merges the write
+into the written beat as a cached write miss does, and the merged beat is stored back into the fill
+buffer entry. mem_fill is closed for that cycle, because the port and the merge share the input of
+the entry registers. The fill then allocates the writeback entry with the line's own address, and
+the banks hand the two fill beats to it in P6 and P7 on the path of a dirty victim. The fill writes
+no tag, state or data, gives no response and returns its response credit. A bad fill beat goes to
+memory with mem_wb_err unless the write covers it whole. The MSHR stays busy after the fill, with
+its line no longer compared and its miss quota returned, and keeps the error of the written fill
+beat.
+
+The marked request replays while its miss is open or its line is in the writeback buffer, whose
+address compare covers the entry until its beat 1 has left on mem_wb. After that the state loop
+serves it as a bare acknowledgement with rsp_nocache 1 and no change of state, so no response waits
+for mem_wb. In P4 the acknowledgement takes the kept error, as the acknowledgement of a cached write
+miss takes the error of its fill beat, and frees the MSHR.
+
 Quota-refusal flags
 -------------------
 
@@ -873,8 +901,9 @@
   response queue keeps issue order.
 * A line whose tag becomes uncorrectable is lost when its way is evicted. The log reports it.
 * A core can get a RECALL for a line that it has already written back, and must ignore it.
-* In the base design the occupancy quota is status only, so a partition can hold any number of
-  lines within its mask.
+* A partition at its occupancy quota that owns no line in a set gets its misses there uncached,
+  so a core running from such a partition sees those lines at memory latency on every access.
+* An uncached write holds a replay-queue entry and its MSHR until its line has left on mem_wb.
 * Dirty data in the slice is lost at rst_n, with the rest of the chip's core domain.
 * The memory controller must serve a read that follows a writeback of the same line with the written
   data.
