diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -85,7 +85,7 @@
       "+test=reset_minimum +seed=8 +verilator+rand+reset+2",
       "+test=review_pipeline +seed=9 +verilator+rand+reset+2",
       "+test=review_coherence +seed=10 +also=wake_reservation,own_unique_reads,victim_error_address,stray_fill_beat,ahb_after_reset +verilator+rand+reset+2",
-      "+test=quotas +seed=11 +verilator+rand+reset+2"
+      "+test=quotas +seed=11 +then=occupancy +verilator+rand+reset+2"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/ucluelet_llc_tb.sv b/tb/ucluelet_llc_tb.sv
--- a/tb/ucluelet_llc_tb.sv
+++ b/tb/ucluelet_llc_tb.sv
@@ -20,6 +20,7 @@
     bit dropped;
     bit [255:0] data;
     bit [1:0] errors;
+    bit nocache;
     int writer;
 
     function line_t line();
@@ -285,6 +286,7 @@
   bit [127:0] stray_fill_data;
   int reads_of[line_t];
   int wb_lines_of[line_t];
+  longint wb_landed[line_t];
   bit [1:0] wb_errors_of[line_t];
   bit wb_second;
   line_t wb_line;
@@ -295,6 +297,10 @@
   bit quota_checks;
   bit [3:0] part_of_line[line_t];
 
+  // uncached service, allowed to a partition once its occupancy quota has been set below 1024
+  bit nocache_allowed[4];
+  int nocache_responses[4];
+
   // output channel history for the hold rule
   bit rsp_waiting;
   bit [199:0] rsp_held;
@@ -493,6 +499,7 @@
     request.done = 0;
     request.dropped = 0;
     request.errors = 0;
+    request.nocache = 0;
     request.data = 0;
     request.writer = 0;
     send_queue[core].push_back(request);
@@ -689,14 +696,16 @@
     llc_ref_line record;
     bit expect_error;
     bit sure;
+    bit fill_bad;
     string text;
     request = outstanding[rsp_core][rsp_txn];
     if (request == null) begin
       fail($sformatf("response to core %0d txn %0d that has no request open", rsp_core, rsp_txn));
       return;
     end
-    if (rsp_nocache !== 1'b0) begin
-      fail("rsp_nocache is not 0");
+    if (rsp_nocache !== 1'b0 && (rsp_nocache !== 1'b1 || request.op == OP_RESERVED || !nocache_allowed[request.part])) begin
+      fail($sformatf("rsp_nocache is %b for op %0d of partition %0d, whose occupancy quota was never set below 1024", rsp_nocache,
+                     request.op, request.part));
     end
     if (pair_open && (pair_core != rsp_core || pair_txn != rsp_txn)) begin
       fail($sformatf("beat of core %0d txn %0d came between the two beats of core %0d txn %0d", rsp_core, rsp_txn,
@@ -726,6 +735,12 @@
         end
         request.data[128*beat +: 128] = rsp_data;
         request.errors[beat] = rsp_err;
+        if (beat == 0) begin
+          request.nocache = rsp_nocache;
+        end else if (rsp_nocache !== request.nocache) begin
+          fail($sformatf("read of core %0d txn %0d has rsp_nocache %b on beat 0 and %b on beat 1", rsp_core, rsp_txn,
+                         request.nocache, rsp_nocache));
+        end
         if (beat == 0 && request.op == OP_RD_UNIQUE) begin
           check_unique_grant(request);
         end
@@ -734,6 +749,13 @@
           pair_open = 1;
           pair_core = rsp_core;
           pair_txn = rsp_txn;
+        end else if (request.nocache) begin
+          // An uncached line is used once and not kept by the core.
+          pair_open = 0;
+          record.reading[request.core] = 0;
+          record.core_state[request.core] = CORE_I;
+          nocache_responses[request.part]++;
+          finish_request(request);
         end else begin
           pair_open = 0;
           record.reading[request.core] = 0;
@@ -760,12 +782,22 @@
         if (rsp_data !== 128'b0) begin
           fail($sformatf("write acknowledgement of core %0d txn %0d carries data", rsp_core, rsp_txn));
         end
+        fill_bad = record.word_bad[2*request.address[4]] | record.word_bad[2*request.address[4] + 1];
         model.write_errors(request.line(), request.address[4], request.wstrb, expect_error, sure);
+        if (rsp_nocache === 1'b1) begin
+          // An uncached write is a write miss, whose acknowledgement carries the error of the written beat's fill.
+          expect_error = fill_bad;
+          sure = 1;
+        end
         if (sure && rsp_err !== expect_error) begin
           fail($sformatf("write acknowledgement of line %h by core %0d: rsp_err %b, expected %b",
                          address_of(request.line()), rsp_core, rsp_err, expect_error));
         end
         request.errors[0] = rsp_err;
+        request.nocache = rsp_nocache;
+        if (rsp_nocache === 1'b1) begin
+          nocache_responses[request.part]++;
+        end
         model.write_done(request.line(), request.address[4], request.wstrb, stamp, request.writer);
         record.writes_open--;
         record.last_write = request.accepted;
@@ -912,6 +944,7 @@
       end
       wb_second = 0;
       wb_lines_of[line] = wb_count(line) + 1;
+      wb_landed[line] = stamp;
       wb_errors_of[line] = {mem_wb_err, wb_first_err};
       model.dram_write_beat(line, 0, wb_first_data, wb_first_err);
       model.dram_write_beat(line, 1, mem_wb_data, mem_wb_err);
@@ -1250,6 +1283,11 @@
     read_value = ahb_hrdata;
     if (write) begin
       model.registers.write(address, value);
+      for (int part = 0; part < 4; part++) begin
+        if (model.registers.occ_quota_of(part) < LINES) begin
+          nocache_allowed[part] = 1;
+        end
+      end
     end
     @(negedge hclk);
     ahb_hwdata = 0;
@@ -1674,6 +1712,10 @@
     wbk_last_at = 0;
     writer_next = 1;
     quota_checks = 0;
+    for (int part = 0; part < 4; part++) begin
+      nocache_allowed[part] = 0;
+      nocache_responses[part] = 0;
+    end
     response_beats = 0;
     responses = 0;
     snoops = 0;
@@ -1733,6 +1775,14 @@
     end
     run_test();
 
+    // A test of a change after freeze, run after an older test in the same run
+    if ($value$plusargs("then=%s", test_name) && !failed) begin
+      case (test_name)
+        "occupancy": test_occupancy();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
+
     // Further tests of the run, each after both resets
     if ($value$plusargs("also=%s", also_names) && !failed) begin
       while (also_names.len() > 0 && !failed) begin
diff -ruN a/tb/ucluelet_llc_tests.svh b/tb/ucluelet_llc_tests.svh
--- a/tb/ucluelet_llc_tests.svh
+++ b/tb/ucluelet_llc_tests.svh
@@ -1359,6 +1359,9 @@
     configure(REG_IRQ_ENABLE, 32'h3);
     check_status();
 
+    // A quota now steers the victim choice, so the steps below run with the reset quotas.
+    configure(REG_OCC_QUOTA23, 32'h0400_0400);
+
     // way masks keep partitions apart
     configure(REG_WAY_MASK, 32'hFF1E);
     for (int index = 0; index < 3; index++) begin
@@ -1772,3 +1775,284 @@
     check_registers();
     check_logs_clean("ahb_after_reset");
   endtask
+
+  // Occupancy eviction
+
+  task automatic read_counts(output int count[4]);
+    bit [31:0] count01;
+    bit [31:0] count23;
+    wait_hclk(40);
+    ahb_read(REG_OCC_COUNT01, count01);
+    ahb_read(REG_OCC_COUNT23, count23);
+    count[0] = int'(count01[10:0]);
+    count[1] = int'(count01[26:16]);
+    count[2] = int'(count23[10:0]);
+    count[3] = int'(count23[26:16]);
+  endtask
+
+  task automatic set_occ_quotas(int quota0, int quota1, int quota2, int quota3);
+    configure(REG_OCC_QUOTA01, {5'b0, 11'(quota1), 5'b0, 11'(quota0)});
+    configure(REG_OCC_QUOTA23, {5'b0, 11'(quota3), 5'b0, 11'(quota2)});
+  endtask
+
+  // An empty cache with its counts at zero, the registers kept
+  task automatic empty_cache();
+    quiesce();
+    pulse_core_reset(4);
+    wait_ready();
+  endtask
+
+  // Sum of the memory reads of a list of lines
+  function automatic int reads_of_lines(line_t lines[$]);
+    int total;
+    total = 0;
+    foreach (lines[index]) begin
+      total += read_count(lines[index]);
+    end
+    return total;
+  endfunction
+
+  // One set filled way by way with the owners given, PLRU moved by hits, then a miss of partition 0
+  // at or over its quota. The hits leave the base choice, and the choice among partition 0's lines
+  // without its mask, on a line that must stay, so only the victim asked for is right.
+  task automatic own_victim(int set, bit [3:0] filled, bit [3:0][1:0] owner, int touch_first, int touch_second, bit [3:0] mask,
+                            int quota, int expected_way, string where);
+    line_t lines[4];
+    line_t others[$];
+    line_t newcomer;
+    bench_request request;
+    longint start;
+    int count[4];
+    int reads_before;
+    bit [31:0] status;
+    bit missed;
+    empty_cache();
+    configure(REG_WAY_MASK, 32'hFFFF);
+    set_occ_quotas(1024, 1024, 1024, 1024);
+    for (int way = 0; way < 4; way++) begin
+      lines[way] = line_at(1200 + way, set);
+      if (filled[way]) begin
+        read_line(way, lines[way], owner[way], 0, missed);
+        if (way != expected_way) begin
+          others.push_back(lines[way]);
+        end
+      end
+    end
+    read_line((touch_first + 1) % 4, lines[touch_first], owner[touch_first], 0, missed);
+    read_line((touch_second + 1) % 4, lines[touch_second], owner[touch_second], 0, missed);
+    expect_true(!missed, $sformatf("%s: a line of the set missed", where));
+    configure(REG_WAY_MASK, {16'hFFF, mask});
+    set_occ_quotas(quota, 1024, 1024, 1024);
+    read_counts(count);
+    ahb_read(REG_STATUS, status);
+    expect_true(status[0] == 1'b1, $sformatf("%s: STATUS over_quota[0] is 0 with %0d lines and a quota of %0d", where,
+                                                     count[0], quota));
+    newcomer = line_at(1210, set);
+    start = cycle;
+    access(3, OP_RD_SHARED, beat_address(newcomer, 0), 0, 0, 0, request);
+    quiesce();
+    expect_true(!request.nocache, $sformatf("%s: the miss was served uncached while the partition owns a line in its mask", where));
+    expect_true(all_snoops_of(lines[expected_way], start) == 1, $sformatf("%s: the line in way %0d was not evicted", where,
+                                                                          expected_way));
+    foreach (lines[way]) begin
+      if (way != expected_way) begin
+        expect_true(all_snoops_of(lines[way], start) == 0, $sformatf("%s: the line in way %0d was evicted, not way %0d", where, way,
+                                                                     expected_way));
+      end
+    end
+    reads_before = reads_of_lines(others);
+    foreach (others[index]) begin
+      read_line(index, others[index], 1, 0, missed);
+    end
+    expect_true(reads_of_lines(others) == reads_before, $sformatf("%s: a line other than the victim went to memory", where));
+    read_line(0, newcomer, 0, 0, missed);
+    expect_true(!missed, $sformatf("%s: the new line was not installed", where));
+    read_counts(count);
+    expect_true(count[0] == 2, $sformatf("%s: partition 0 owns %0d lines after evicting one of its own two for a new one", where,
+                                         count[0]));
+    expect_true(reads_of_lines(others) == reads_before, $sformatf("%s: a line other than the victim went to memory", where));
+    configure(REG_WAY_MASK, 32'hFFFF);
+    set_occ_quotas(1024, 1024, 1024, 1024);
+  endtask
+
+  task automatic test_occupancy();
+    bench_request list[$];
+    line_t others[$];
+    line_t lines[$];
+    bench_request request;
+    bench_request reader;
+    longint start;
+    longint snoops_before;
+    int count[4];
+    int installed;
+    int reads_before;
+    int bound;
+    bit missed;
+    traffic_defaults();
+    no_backpressure();
+    latency_min = 10;
+    latency_max = 20;
+
+    // PLRU among the partition's own lines: at its quota, over it, and with one own line outside its mask
+    own_victim(20, 4'hF, {2'd1, 2'd0, 2'd1, 2'd0}, 2, 1, 4'hF, 2, 2, "own lines in ways 0 and 2, PLRU to the right");
+    own_victim(21, 4'hF, {2'd1, 2'd0, 2'd1, 2'd0}, 0, 3, 4'hF, 1, 0, "own lines in ways 0 and 2, PLRU to the left");
+    own_victim(22, 4'hF, {2'd0, 2'd2, 2'd3, 2'd0}, 1, 0, 4'h7, 2, 0, "own lines in ways 0 and 3, way 3 outside the mask");
+    own_victim(23, 4'h3, {2'd0, 2'd0, 2'd0, 2'd0}, 1, 0, 4'hF, 2, 1, "own lines in ways 0 and 1, ways 2 and 3 free");
+
+    // Review R17: a quota of 64, one line in each of sets 0 to 63, then one in each of the other 192 sets
+    empty_cache();
+    configure(REG_WAY_MASK, 32'hFFFF);
+    for (int set = 64; set < 256; set++) begin
+      for (int way = 0; way < 4; way++) begin
+        line_t line;
+        line = line_at(1300 + way, set);
+        others.push_back(line);
+        request = new_request((set + way) % 4, OP_RD_SHARED, beat_address(line, 0), 1 + (set + way) % 3, 0, 0);
+        book(request);
+      end
+    end
+    quiesce();
+    set_occ_quotas(64, 1024, 1024, 1024);
+    for (int set = 0; set < 64; set++) begin
+      read_line(set % 4, line_at(1310, set), 0, 0, missed);
+    end
+    read_counts(count);
+    expect_true(count[0] == 64, $sformatf("R17: partition 0 owns %0d lines after one miss in each of sets 0 to 63", count[0]));
+    snoops_before = snoops;
+    reads_before = reads_of_lines(others);
+    list.delete();
+    for (int set = 64; set < 256; set++) begin
+      request = new_request(set % 4, set % 2 == 0 ? OP_RD_SHARED : OP_RD_UNIQUE, beat_address(line_at(1311, set), 1'(set / 2)), 0,
+                            0, 0);
+      book(request);
+      list.push_back(request);
+    end
+    foreach (list[index]) wait_request(list[index]);
+    quiesce();
+    foreach (list[index]) begin
+      expect_true(list[index].nocache, $sformatf("R17: the miss of partition 0 to %h, in a set where it owns no line, was cached",
+                                                 list[index].address));
+    end
+    expect_true(snoops == snoops_before, $sformatf("R17: %0d snoops while partition 0 over its quota missed in sets of other partitions",
+                                                   snoops - snoops_before));
+    foreach (others[index]) begin
+      void'(new_request(index % 4, OP_RD_SHARED, beat_address(others[index], 1), 1 + index % 3, 0, 0));
+    end
+    quiesce();
+    expect_true(reads_of_lines(others) == reads_before, "R17: a line of another partition was evicted");
+    read_counts(count);
+    expect_true(count[0] == 64, $sformatf("R17: partition 0 owns %0d lines after 192 uncached misses, its quota is 64", count[0]));
+    access(2, OP_RD_SHARED, beat_address(line_at(1311, 64), 0), 0, 0, 0, request);
+    expect_true(request.nocache && read_count(line_at(1311, 64)) == 2, "R17: an uncached line was kept");
+
+    // A WRITE served uncached reaches memory before its acknowledgement, and a read then sees it
+    for (int variant = 0; variant < 2; variant++) begin
+      line_t line;
+      line = line_at(1320 + variant, 100 + variant);
+      mem_wb_hold_low = variant == 0;
+      request = new_request(1, OP_WRITE, beat_address(line, 1'(variant)), 0, random128(), variant == 0 ? 16'h0FF0 : 16'hFFFF);
+      book(request);
+      wait_cycles(100);
+      reader = new_request(2, OP_RD_SHARED, beat_address(line, 0), 0, 0, 0);
+      book(reader);
+      wait_cycles(200);
+      expect_true(variant == 1 || !request.done, "an uncached WRITE was acknowledged while mem_wb was stalled");
+      expect_true(variant == 1 || !reader.done, "a read of a line written uncached completed while the line waited for mem_wb");
+      mem_wb_hold_low = 0;
+      wait_request(request);
+      wait_request(reader);
+      quiesce();
+      expect_true(request.nocache && reader.nocache, "the acknowledgement of an uncached WRITE, or the read behind it, has rsp_nocache 0");
+      expect_true(read_count(line) == 2, $sformatf("line %h written uncached was read from memory %0d times, expected twice",
+                                                   address_of(line), read_count(line)));
+      expect_true(wb_count(line) == 1, $sformatf("the uncached WRITE of line %h went to memory %0d times", address_of(line),
+                                                 wb_count(line)));
+      expect_true(wb_count(line) == 0 || wb_landed[line] <= request.first_beat + 1,
+                  $sformatf("the uncached WRITE of line %h was acknowledged in cycle %0d, before it reached memory in cycle %0d",
+                            address_of(line), request.first_beat, wb_count(line) == 0 ? 0 : wb_landed[line]));
+      read_line(0, line, 0, 0, missed);
+      expect_true(missed, "a line written uncached hit");
+    end
+
+    // An uncached WRITE into a fill whose beats both came with mem_fill_err. A beat written whole
+    // leaves on mem_wb clean, and every other beat leaves with mem_wb_err.
+    configure(REG_IRQ_ENABLE, 32'h0);
+    for (int variant = 0; variant < 3; variant++) begin
+      line_t line;
+      bit beat;
+      bit [1:0] expected;
+      line = line_at(1325 + variant, 110 + variant);
+      beat = variant != 2;
+      expected = variant == 0 ? 2'b01 : (variant == 1 ? 2'b11 : 2'b10);
+      fill_error_next[line] = 2'b11;
+      access(1, OP_WRITE, beat_address(line, beat), 0, random128(), variant == 1 ? 16'hFF7F : 16'hFFFF, request);
+      quiesce();
+      expect_true(request.nocache && wb_count(line) == 1, $sformatf("the uncached WRITE over a bad fill of line %h did not go to memory",
+                                                                    address_of(line)));
+      expect_true(wb_count(line) == 0 || wb_errors_of[line] == expected,
+                  $sformatf("an uncached WRITE to %s beat %0d over a fill with both beats bad left with mem_wb_err %b, expected %b",
+                            variant == 1 ? "part of" : "the whole of", beat, wb_errors_of[line], expected));
+      read_line(2, line, 0, 0, missed);
+    end
+    clear_logs();
+    configure(REG_IRQ_ENABLE, 32'h3);
+
+    // How far the registered comparison lets a burst of misses pass the quota
+    empty_cache();
+    configure(REG_MISS_QUOTA, 32'h8888);
+    set_occ_quotas(64, 1024, 1024, 1024);
+    list.delete();
+    for (int set = 0; set < 256; set++) begin
+      request = new_request(set % 4, OP_RD_SHARED, beat_address(line_at(1330, set), 0), 0, 0, 0);
+      book(request);
+      list.push_back(request);
+    end
+    foreach (list[index]) wait_request(list[index]);
+    quiesce();
+    installed = 0;
+    foreach (list[index]) begin
+      installed += list[index].nocache ? 0 : 1;
+    end
+    read_counts(count);
+    bound = 64 + MSHRS + 2;
+    $display("burst of 256 misses at a quota of 64: %0d installed", installed);
+    expect_true(count[0] == installed, $sformatf("partition 0 owns %0d lines, but %0d misses were answered as cached", count[0],
+                                                 installed));
+    expect_true(installed >= 64 && installed <= bound, $sformatf("a burst at a quota of 64 installed %0d lines, the bound is %0d",
+                                                                 installed, bound));
+
+    // quotas and masks moved under traffic, each count held to its bound
+    traffic_defaults();
+    make_pool(16, 8, 40);
+    installed = nocache_responses[0] + nocache_responses[1] + nocache_responses[2] + nocache_responses[3];
+    traffic_on = 1;
+    for (int round = 0; round < 6; round++) begin
+      int quota[4];
+      int start_count[4];
+      for (int part = 0; part < 4; part++) begin
+        quota[part] = 1 + below(40);
+      end
+      ahb_write(REG_WAY_MASK, {16'b0, random_fields(15)});
+      set_occ_quotas(quota[0], quota[1], quota[2], quota[3]);
+      wait_cycles(300);
+      read_counts(start_count);
+      wait_cycles(1500 + below(1000));
+      read_counts(count);
+      for (int part = 0; part < 4; part++) begin
+        bound = (start_count[part] > quota[part] ? start_count[part] : quota[part]) + miss_quota_of(model.registers.miss_quota[15:0], part) + 2;
+        expect_true(count[part] <= bound, $sformatf("round %0d: partition %0d owns %0d lines, over the bound %0d of its quota %0d",
+                                                    round, part, count[part], bound, quota[part]));
+      end
+    end
+    traffic_on = 0;
+    final_check(1);
+    expect_true(nocache_responses[0] + nocache_responses[1] + nocache_responses[2] + nocache_responses[3] > installed,
+                "no request was served uncached while the quotas moved under traffic");
+    $display("uncached responses by partition: %0d %0d %0d %0d", nocache_responses[0], nocache_responses[1], nocache_responses[2],
+             nocache_responses[3]);
+    configure(REG_WAY_MASK, 32'hFFFF);
+    set_occ_quotas(1024, 1024, 1024, 1024);
+    check_registers();
+    check_status();
+    check_logs_clean("occupancy");
+  endtask
