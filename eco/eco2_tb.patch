diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
       "+test=workload +seed=1 +verilator+rand+reset+2",
       "+test=random +seed=1 +verilator+rand+reset+2",
       "+test=random +seed=2 +verilator+rand+reset+2",
-      "+test=partitions +seed=3 +verilator+rand+reset+2",
+      "+test=partitions +seed=3 +then=refusal +verilator+rand+reset+2",
       "+test=backpressure +seed=4 +verilator+rand+reset+2",
       "+test=errors +seed=5 +verilator+rand+reset+2",
       "+test=reset_core +seed=6 +verilator+rand+reset+2",
diff -ruN a/model/llc_ref_pkg.sv b/model/llc_ref_pkg.sv
--- a/model/llc_ref_pkg.sv
+++ b/model/llc_ref_pkg.sv
@@ -228,7 +228,10 @@
         REG_OCC_QUOTA23: return occ_quota23;
         REG_IRQ_ENABLE: return irq_enable;
         REG_ERR_INJECT: return inject;
-        REG_QUOTA_REFUSED: return 0;
+        REG_QUOTA_REFUSED: begin
+          known = 0;
+          return 0;
+        end
         default: begin
           known = (address > REG_QUOTA_REFUSED) || (address[1:0] != 0);
           return 0;
diff -ruN a/tb/ucluelet_llc_tb.sv b/tb/ucluelet_llc_tb.sv
--- a/tb/ucluelet_llc_tb.sv
+++ b/tb/ucluelet_llc_tb.sv
@@ -1294,6 +1294,37 @@
     ahb_busy = 0;
   endtask
 
+  // A read, a write back of the bits read within mask, and another read of one register, with no idle
+  // cycle between them, as a driver clears the write-one-to-clear bits that it has seen
+  task automatic ahb_read_clear_read(input bit [11:0] address, input bit [31:0] mask, output bit [31:0] first_read,
+                                     output bit [31:0] second_read);
+    while (ahb_busy) @(negedge hclk);
+    ahb_busy = 1;
+    @(negedge hclk);
+    ahb_hsel = 1;
+    ahb_haddr = address;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 0;
+    ahb_hsize = 3'b010;
+    @(negedge hclk);
+    first_read = ahb_hrdata;
+    ahb_hwrite = 1;
+    @(negedge hclk);
+    ahb_hwdata = first_read & mask;
+    ahb_hwrite = 0;
+    @(negedge hclk);
+    second_read = ahb_hrdata;
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      fail("AHB read, write and read back to back not served with zero wait states");
+    end
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 0;
+    model.registers.write(address, first_read & mask);
+    @(negedge hclk);
+    ahb_busy = 0;
+  endtask
+
   task automatic ahb_write(input bit [11:0] address, input bit [31:0] value);
     bit [31:0] ignored;
     ahb_transfer(1, address, value, ignored);
@@ -1779,6 +1810,7 @@
     if ($value$plusargs("then=%s", test_name) && !failed) begin
       case (test_name)
         "occupancy": test_occupancy();
+        "refusal": test_refusal();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff -ruN a/tb/ucluelet_llc_tests.svh b/tb/ucluelet_llc_tests.svh
--- a/tb/ucluelet_llc_tests.svh
+++ b/tb/ucluelet_llc_tests.svh
@@ -2056,3 +2056,269 @@
     check_status();
     check_logs_clean("occupancy");
   endtask
+
+  // Quota-refusal flags
+
+  // Flags once every refusal made so far has had time to arrive
+  task automatic read_refused(output bit [3:0] flags);
+    bit [31:0] value;
+    wait_hclk(40);
+    ahb_read(REG_QUOTA_REFUSED, value);
+    flags = value[3:0];
+    if (value[31:4] != 0) begin
+      fail($sformatf("QUOTA_REFUSED reads %h, with reserved bits set", value));
+    end
+  endtask
+
+  task automatic expect_refused(bit [3:0] expected, string where);
+    bit [3:0] flags;
+    read_refused(flags);
+    expect_true(flags == expected, $sformatf("%s: QUOTA_REFUSED reads %b, expected %b", where, flags, expected));
+  endtask
+
+  task automatic clear_refused(string where);
+    ahb_write(REG_QUOTA_REFUSED, 32'hF);
+    expect_refused(4'b0000, where);
+  endtask
+
+  // The partition, with a miss quota of one, holds its MSHR with a first miss, so a second miss
+  // offered in a chosen cycle is refused once and then waits for the first fill
+  task automatic single_refusal(int part, int set, longint at, output bench_request first, output bench_request second);
+    first = new_request(part, OP_RD_SHARED, beat_address(line_at(1600, set), 0), part, 0, 0);
+    book(first);
+    while (read_count(line_at(1600, set)) == 0) begin
+      wait_cycles(1);
+    end
+    second = schedule((part + 1) % 4, OP_RD_SHARED, beat_address(line_at(1601, set), 0), part, 0, 0, at);
+  endtask
+
+  task automatic test_refusal();
+    bench_request list[$];
+    bench_request first;
+    bench_request second;
+    bit [31:0] first_read;
+    bit [31:0] second_read;
+    bit [3:0] flags;
+    bit [3:0] held;
+    int seen_before;
+    int kept;
+    int arrived_after;
+    bit missed;
+    traffic_defaults();
+    no_backpressure();
+    quiesce();
+    configure(REG_WAY_MASK, 32'hFFFF);
+    configure(REG_MISS_QUOTA, 32'h8888);
+    configure(REG_WB_QUOTA, 32'h4444);
+    set_occ_quotas(1024, 1024, 1024, 1024);
+    clear_refused("start");
+
+    // each partition's refusal sets its own flag
+    latency_min = 400;
+    latency_max = 400;
+    for (int part = 0; part < 4; part++) begin
+      bit [15:0] quota;
+      quota = 16'h8888;
+      quota[4*part +: 4] = 4'h1;
+      configure(REG_MISS_QUOTA, {16'b0, quota});
+      single_refusal(part, 10 + 4 * part, cycle + 2, first, second);
+      expect_refused(4'b0001 << part, $sformatf("miss quota of partition %0d", part));
+      wait_request(second);
+      quiesce();
+      expect_refused(4'b0001 << part, $sformatf("after the refused miss of partition %0d was served", part));
+      configure(REG_MISS_QUOTA, 32'h8888);
+      clear_refused($sformatf("clear of partition %0d", part));
+    end
+
+    // a write of one clears only the flags written, all before the first fills, which let the
+    // waiting misses in or refuse them again
+    latency_min = 1500;
+    latency_max = 1500;
+    configure(REG_MISS_QUOTA, 32'h1111);
+    list.delete();
+    for (int index = 0; index < 8; index++) begin
+      list.push_back(new_request(index % 4, OP_RD_SHARED, beat_address(line_at(1520, 40 + index), 0), index % 4, 0, 0));
+      book(list[index]);
+    end
+    expect_refused(4'b1111, "two misses in each partition with miss quotas of one");
+    ahb_write(REG_QUOTA_REFUSED, 32'h0000_0005);
+    expect_refused(4'b1010, "write of 0101");
+    ahb_write(REG_QUOTA_REFUSED, 32'hFFFF_FFF0);
+    expect_refused(4'b1010, "write of zeros to the flags");
+    ahb_write(REG_QUOTA_REFUSED, 32'h0000_0008);
+    expect_refused(4'b0010, "write of 1000");
+    foreach (list[index]) wait_request(list[index]);
+    quiesce();
+    configure(REG_MISS_QUOTA, 32'h8888);
+    clear_refused("after the quotas of one");
+
+    // waits that are no quota refusal: every MSHR taken by two partitions at their quotas, and a
+    // request to a line with an open miss
+    configure(REG_MISS_QUOTA, 32'h8844);
+    list.delete();
+    for (int index = 0; index < 8; index++) begin
+      list.push_back(new_request(index % 4, OP_RD_SHARED, beat_address(line_at(1530, 50 + index), 0), index / 4, 0, 0));
+      book(list[index]);
+    end
+    wait_cycles(40);
+    list.push_back(new_request(2, OP_RD_SHARED, beat_address(line_at(1531, 60), 0), 2, 0, 0));
+    book(list[8]);
+    list.push_back(new_request(3, OP_RD_SHARED, beat_address(line_at(1530, 50), 1), 3, 0, 0));
+    book(list[9]);
+    wait_cycles(100);
+    expect_true(!list[8].done && read_count(line_at(1531, 60)) == 0, "a miss was served while every MSHR was taken");
+    expect_refused(4'b0000, "waits for a free MSHR and for an open miss");
+    foreach (list[index]) wait_request(list[index]);
+    quiesce();
+    expect_refused(4'b0000, "after waits that are no quota refusal");
+    configure(REG_MISS_QUOTA, 32'h8888);
+
+    // writeback quota: a dirty victim, then an uncached write, each with mem_wb stalled
+    latency_min = 20;
+    latency_max = 20;
+    configure(REG_WAY_MASK, 32'h1FFF);
+    configure(REG_WB_QUOTA, 32'h1444);
+    for (int index = 0; index < 2; index++) begin
+      read_line(index, line_at(1540, 70 + index), 3, 0, missed);
+      write_bytes(index, line_at(1540, 70 + index), 0, 3, random128(), 16'hFFFF);
+    end
+    mem_wb_hold_low = 1;
+    list.delete();
+    for (int index = 0; index < 2; index++) begin
+      list.push_back(new_request(index, OP_RD_SHARED, beat_address(line_at(1541, 70 + index), 0), 3, 0, 0));
+      book(list[index]);
+    end
+    wait_cycles(200);
+    expect_refused(4'b1000, "partition 3 with a writeback quota of one and two dirty victims");
+    mem_wb_hold_low = 0;
+    foreach (list[index]) wait_request(list[index]);
+    quiesce();
+    configure(REG_WAY_MASK, 32'hFFFF);
+    clear_refused("after the dirty victims");
+    empty_cache();
+    set_occ_quotas(0, 1024, 1024, 1024);
+    configure(REG_WB_QUOTA, 32'h4441);
+    mem_wb_hold_low = 1;
+    list.delete();
+    for (int index = 0; index < 2; index++) begin
+      list.push_back(new_request(index, OP_WRITE, beat_address(line_at(1542, 80 + index), 0), 0, random128(), 16'hFFFF));
+      book(list[index]);
+    end
+    wait_cycles(200);
+    expect_refused(4'b0001, "partition 0 over its occupancy quota with a writeback quota of one and two uncached writes");
+    mem_wb_hold_low = 0;
+    foreach (list[index]) wait_request(list[index]);
+    quiesce();
+    foreach (list[index]) begin
+      expect_true(wb_count(line_at(1542, 80 + index)) == 1, "an uncached write did not reach memory");
+    end
+    configure(REG_WB_QUOTA, 32'h4444);
+    set_occ_quotas(1024, 1024, 1024, 1024);
+    clear_refused("after the uncached writes");
+
+    // one refusal in every clk cycle of a status snapshot period, each reaching its flag
+    latency_min = 300;
+    latency_max = 300;
+    configure(REG_MISS_QUOTA, 32'h8818);
+    for (int offset = 0; offset < 32; offset++) begin
+      @(negedge hclk);
+      single_refusal(1, 100 + offset, cycle + 2 + offset, first, second);
+      expect_refused(4'b0010, $sformatf("one refusal %0d cycles into the window", offset));
+      wait_request(second);
+      quiesce();
+      clear_refused($sformatf("after the refusal %0d cycles into the window", offset));
+    end
+
+    // A clear written back from a read of the flags, with a burst of refusals placed around it, one
+    // clk cycle later in each round. Reads take the value of their address phase, so the read right
+    // behind the clearing write shows a refusal of the write's data phase, the cycle of the clear.
+    seen_before = 0;
+    kept = 0;
+    arrived_after = 0;
+    for (int offset = 32; offset < 128; offset++) begin
+      string where;
+      where = $sformatf("refusal burst at offset %0d from the clear", offset);
+      latency_min = 300;
+      latency_max = 300;
+      single_refusal(1, 140 + offset % 100, cycle + 2, first, second);
+      latency_min = 10;
+      latency_max = 10;
+      list.delete();
+      @(negedge hclk);
+      for (int index = 0; index < 5; index++) begin
+        list.push_back(schedule(index % 4, OP_RD_SHARED, beat_address(line_at(1602 + index, 140 + offset % 100), 0), 1, 0, 0,
+                                cycle + 1 + offset + index));
+      end
+      wait_hclk(40);
+      ahb_read_clear_read(REG_QUOTA_REFUSED, 32'hF, first_read, second_read);
+      expect_true(first_read[1], $sformatf("%s: the first refusal had not reached its flag", where));
+      read_refused(flags);
+      if (second_read[1]) begin
+        kept++;
+        expect_true(flags[1], $sformatf("%s: a flag kept through the clear was lost after it", where));
+      end else if (flags[1]) begin
+        arrived_after++;
+      end else begin
+        seen_before++;
+      end
+      wait_request(second);
+      foreach (list[index]) wait_request(list[index]);
+      quiesce();
+      clear_refused(where);
+    end
+    $display("refusal burst against a clear: %0d rounds all before it, %0d kept in its cycle, %0d set again after it",
+             seen_before, kept, arrived_after);
+    expect_true(kept > 0, "no refusal that arrived in the cycle of the clear kept its flag");
+    expect_true(seen_before > 0 && arrived_after > 0, "the sweep did not place refusals on both sides of the clear");
+    configure(REG_MISS_QUOTA, 32'h8888);
+
+    // rst_n alone in mid-traffic keeps the flags, and leaves none set of its own
+    traffic_defaults();
+    make_pool(12, 6, 190);
+    configure(REG_MISS_QUOTA, 32'h1111);
+    traffic_on = 1;
+    wait_cycles(1500);
+    read_refused(held);
+    expect_true(held != 0, "no refusal under traffic with miss quotas of one");
+    pulse_core_reset(4);
+    wait_ready();
+    read_refused(flags);
+    expect_true((flags & held) == held, $sformatf("rst_n cleared quota flags: %b before it, %b after", held, flags));
+    wait_cycles(1000);
+    traffic_on = 0;
+    quiesce();
+    configure(REG_MISS_QUOTA, 32'h8888);
+    clear_refused("after rst_n");
+    pulse_core_reset(4);
+    wait_ready();
+    expect_refused(4'b0000, "rst_n with no traffic");
+
+    // hresetn alone in mid-traffic clears them, and refusals after it set them again
+    configure(REG_MISS_QUOTA, 32'h1111);
+    traffic_on = 1;
+    wait_cycles(1500);
+    read_refused(held);
+    expect_true(held != 0, "no refusal under traffic with miss quotas of one");
+    @(negedge hclk);
+    #(real'(below(900)) / 100.0);
+    hresetn = 0;
+    model.registers.defaults();
+    repeat (4) @(negedge hclk);
+    hresetn = 1;
+    repeat (2) @(negedge hclk);
+    ahb_transfer_now(0, REG_QUOTA_REFUSED, 0, first_read);
+    expect_true(first_read == 0, $sformatf("QUOTA_REFUSED reads %h in the first cycle after hresetn", first_read));
+    wait_ready();
+    configure(REG_IRQ_ENABLE, 32'h3);
+    configure(REG_MISS_QUOTA, 32'h1111);
+    wait_cycles(1500);
+    traffic_on = 0;
+    quiesce();
+    read_refused(flags);
+    expect_true(flags != 0, "no flag set by the refusals after hresetn");
+    configure(REG_MISS_QUOTA, 32'h8888);
+    clear_refused("end");
+    final_check(1);
+    check_registers();
+    check_logs_clean("refusal");
+  endtask
