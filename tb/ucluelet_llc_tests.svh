  // Tests of the slice, one task per run

  int probe_tag;

  function automatic line_t probe_line(int set);
    probe_tag++;
    return line_at(4000 + probe_tag, set);
  endfunction

  task automatic expect_true(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  // snoops of one line seen since a point in the log
  function automatic int snoops_of(line_t line, bit op, bit [3:0] mask, longint since);
    int count;
    count = 0;
    foreach (snoop_log[index]) begin
      if (snoop_log[index].line == line && snoop_log[index].op == op && snoop_log[index].mask == mask
          && snoop_log[index].at >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int all_snoops_of(line_t line, longint since);
    int count;
    count = 0;
    foreach (snoop_log[index]) begin
      if (snoop_log[index].line == line && snoop_log[index].at >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two lines of a fresh set and the first again, which misses when the mask has one way
  task automatic probe_mask(int part, int set, bit expect_one_way, string where);
    line_t first;
    line_t second;
    bit missed;
    first = probe_line(set);
    second = probe_line(set);
    read_line(0, first, part, 0, missed);
    read_line(1, second, part, 0, missed);
    read_line(2, first, part, 0, missed);
    if (missed != expect_one_way) begin
      fail($sformatf("%s: partition %0d %s its first line after a second one in set %0d, so its way mask is not the one programmed",
                     where, part, missed ? "lost" : "kept", set));
    end
  endtask

  // Read-hit latency and throughput, then mixed traffic for activity
  task automatic test_workload();
    bench_request request;
    longint window_start;
    longint beats_start;
    longint window_cycles;
    longint window_beats;
    real gbps;
    int latency;
    no_backpressure();
    latency_min = 10;
    latency_max = 20;

    // one line in every set
    for (int set = 0; set < 256; set++) begin
      request = new_request(set % 4, OP_RD_SHARED, beat_address(line_at(1, set), 0), set % 4, 0, 0);
      book(request);
    end
    quiesce();

    // isolated hit
    access(1, OP_RD_SHARED, beat_address(line_at(1, 77), 0), 1, 0, 0, request);
    latency = int'(request.first_beat - request.accepted);
    wait_cycles(20);
    access(2, OP_RD_SHARED, beat_address(line_at(1, 78), 1), 2, 0, 0, request);
    if (int'(request.first_beat - request.accepted) > latency) begin
      latency = int'(request.first_beat - request.accepted);
    end
    $display("FIGURE read_hit_latency_cycles %0d", latency);
    if (latency > 7) begin
      fail($sformatf("read hit latency is %0d cycles, the specification allows 7", latency));
    end

    // back-to-back hits to distinct sets
    for (int index = 0; index < 900; index++) begin
      int set;
      set = (index * 5) % 256;
      request = new_request(index % 4, OP_RD_SHARED, beat_address(line_at(1, set), 1'(index / 256)), index % 4, 0, 0);
    end
    while (response_beats < 100 + 512) begin
      wait_cycles(1);
    end
    wait_cycles(50);
    window_start = cycle;
    beats_start = response_beats;
    wait_cycles(1000);
    window_cycles = cycle - window_start;
    window_beats = response_beats - beats_start;
    gbps = real'(window_beats) * 16.0 / (real'(window_cycles) * period_ns);
    $display("read hits: %0d beats in %0d cycles", window_beats, window_cycles);
    $display("FIGURE read_hit_gbps %0.3f", gbps);
    quiesce();
    if (window_beats < window_cycles) begin
      fail($sformatf("read hits gave %0d beats in %0d cycles (%0.3f GB/s), the specification requires one a cycle", window_beats,
                     window_cycles, gbps));
    end

    // mixed traffic over every operation, core and partition
    traffic_defaults();
    no_backpressure();
    make_pool(16, 6, 3);
    issue_percent = 30;
    run_traffic(5000, 0);
    final_check(1);
    check_registers();
    check_logs_clean("workload");
  endtask

  // Mixed traffic over a crowded pool with the configuration moving
  task automatic test_random();
    traffic_defaults();
    make_pool(10, 9, 11);
    run_traffic(30000, 1);
    final_check(1);
    configure(REG_WAY_MASK, 32'hFFFF);
    make_pool(40, 3, 101);
    issue_percent = 35;
    write_percent = 45;
    run_traffic(15000, 1);
    final_check(1);
    check_registers();
    check_status();
    check_logs_clean("random");
  endtask

  // Each line belongs to one partition, and miss quotas hold under traffic
  task automatic test_partitions();
    bit [15:0] quota;
    traffic_defaults();
    part_from_line = 1;
    latency_min = 40;
    latency_max = 120;
    make_pool(24, 5, 7);
    foreach (pool[index]) begin
      part_of_line[pool[index]] = 4'(partition_for(pool[index]));
    end
    quota_checks = 1;
    for (int round = 0; round < 5; round++) begin
      quota = random_fields(round == 0 ? 1 : 9);
      $display("cycle %0d: MISS_QUOTA %h", cycle, quota);
      for (int part = 0; part < 4; part++) begin
        miss_limit[part] = miss_quota_of(quota, part) > miss_limit[part] ? miss_quota_of(quota, part) : miss_limit[part];
      end
      configure(REG_MISS_QUOTA, {16'b0, quota});
      wait_cycles(300);
      for (int part = 0; part < 4; part++) begin
        while (open_misses[part] > miss_quota_of(quota, part)) begin
          wait_cycles(1);
        end
        miss_limit[part] = miss_quota_of(quota, part);
      end
      configure(REG_WAY_MASK, {16'b0, random_fields(15)});
      run_traffic(6000, 0);
    end
    quota_checks = 0;
    final_check(1);
    check_registers();
    check_status();
    check_logs_clean("partitions");
  endtask

  // backpressure on every output channel, with long stalls of each
  task automatic test_backpressure();
    traffic_defaults();
    rsp_stall_percent = 45;
    snp_stall_percent = 50;
    mem_rd_stall_percent = 40;
    mem_wb_stall_percent = 50;
    req_gap_percent = 30;
    wbk_gap_percent = 30;
    fill_gap_percent = 30;
    issue_percent = 30;
    make_pool(12, 6, 17);
    run_traffic(12000, 0);

    // rsp_ready low for 500 cycles under hits, writes and misses
    traffic_on = 1;
    latency_min = 5;
    latency_max = 30;
    rsp_hold_low = 1;
    wait_cycles(500);
    rsp_hold_low = 0;
    wait_cycles(600);

    // each other output channel held
    snp_hold_low = 1;
    wait_cycles(300);
    snp_hold_low = 0;
    wait_cycles(300);
    mem_wb_hold_low = 1;
    wait_cycles(500);
    mem_wb_hold_low = 0;
    wait_cycles(300);
    mem_rd_hold_low = 1;
    wait_cycles(300);
    mem_rd_hold_low = 0;
    wait_cycles(300);
    rsp_hold_low = 1;
    snp_hold_low = 1;
    wait_cycles(200);
    rsp_hold_low = 0;
    snp_hold_low = 0;
    run_traffic(8000, 0);
    final_check(1);
    check_logs_clean("backpressure");
  endtask

  // error injection, poison and the error logs
  // A count below 0 is not checked, because that step logs a number of events that the test does not fix
  task automatic check_log(bit uncorrectable, int source, bit [7:0] syndrome, line_t line, string step, int expected_count);
    bit [31:0] count;
    bit [31:0] address;
    bit [31:0] info;
    wait_hclk(30);
    ahb_read(uncorrectable ? REG_UE_COUNT : REG_CE_COUNT, count);
    ahb_read(uncorrectable ? REG_UE_ADDR : REG_CE_ADDR, address);
    ahb_read(uncorrectable ? REG_UE_INFO : REG_CE_INFO, info);
    if (count[15:0] == 0) begin
      fail($sformatf("%s: %s count is 0", step, uncorrectable ? "UE" : "CE"));
    end
    if (expected_count >= 0 && count[15:0] != 16'(expected_count)) begin
      fail($sformatf("%s: %s_COUNT reads %0d, expected %0d", step, uncorrectable ? "UE" : "CE", count[15:0], expected_count));
    end
    if (info[31] != 1'b1 || info[9:8] != 2'(source) || info[7:0] != syndrome) begin
      fail($sformatf("%s: %s_INFO reads %h, expected valid, source %0d, syndrome %h", step, uncorrectable ? "UE" : "CE", info,
                     source, syndrome));
    end
    if (address[31:1] != line) begin
      fail($sformatf("%s: %s_ADDR reads %h, expected line %h", step, uncorrectable ? "UE" : "CE", address, address_of(line)));
    end
  endtask

  // error logs as the AHB side sees them
  typedef struct packed {
    bit [15:0] ce_count;
    bit [31:0] ce_address;
    bit [31:0] ce_info;
    bit [15:0] ue_count;
    bit [31:0] ue_address;
    bit [31:0] ue_info;
  } error_logs_t;

  task automatic read_logs(output error_logs_t logs);
    bit [31:0] value;
    wait_hclk(30);
    ahb_read(REG_CE_COUNT, value);
    logs.ce_count = value[15:0];
    ahb_read(REG_CE_ADDR, logs.ce_address);
    ahb_read(REG_CE_INFO, logs.ce_info);
    ahb_read(REG_UE_COUNT, value);
    logs.ue_count = value[15:0];
    ahb_read(REG_UE_ADDR, logs.ue_address);
    ahb_read(REG_UE_INFO, logs.ue_info);
  endtask

  // No error was injected and no fill came with mem_fill_err, so both logs stay empty
  task automatic check_logs_clean(string where);
    error_logs_t logs;
    read_logs(logs);
    if (logs.ce_count != 0 || logs.ce_info[31] != 1'b0) begin
      fail($sformatf("%s: CE_COUNT %0d, CE_INFO %h, CE_ADDR %h with no error injected", where, logs.ce_count, logs.ce_info,
                     logs.ce_address));
    end
    if (logs.ue_count != 0 || logs.ue_info[31] != 1'b0) begin
      fail($sformatf("%s: UE_COUNT %0d, UE_INFO %h, UE_ADDR %h with no error injected", where, logs.ue_count, logs.ue_info,
                     logs.ue_address));
    end
  endtask

  // A core forgets a shared copy without telling the slice
  function automatic void drop_copy(line_t line, int core);
    llc_ref_line record;
    record = model.get(line);
    record.core_state[core] = CORE_I;
  endfunction

  // Two arms closer than 0.5 us may merge, so each one waits that long
  task automatic arm_injection(bit [31:0] value);
    ahb_write(REG_ERR_INJECT, value);
    wait_hclk(28);
  endtask

  // Every data check-bit mask, injected by the fill of a fresh line and read back by a hit.
  // The data code is a Hsiao code, so a unit syndrome is a check-bit error, an even one is
  // uncorrectable, each of the 56 weight-3 syndromes flips its own data bit, and eight more odd
  // syndromes flip the remaining eight. The fill injects into all four words, so each beat logs.
  task automatic sweep_data_masks(int part, int tag_base, int core_first, int core_second, inout error_logs_t logs);
    bit [63:0] flipped;
    int flips;
    flipped = 0;
    flips = 0;
    for (int mask = 1; mask < 256; mask++) begin
      line_t line;
      bench_request request;
      error_logs_t after;
      bit [255:0] difference;
      bit [63:0] word_difference;
      int weight;
      int reads_before;
      int ce_added;
      int ue_added;
      bit missed;
      string where;
      weight = $countones(mask);
      line = line_at(tag_base + mask, (mask + 80) % 256);
      where = $sformatf("partition %0d data mask %h", part, mask);
      arm_injection(32'h0001_0000 | 32'(mask));
      read_line(core_first, line, part, 0, missed);
      expect_true(missed, $sformatf("%s: the fresh line hit", where));
      drop_copy(line, core_first);
      model.set_beat_errors(line, 0, 0, 1);
      model.set_beat_errors(line, 1, 0, 1);
      reads_before = read_count(line);
      access(core_second, OP_RD_SHARED, beat_address(line, 0), part, 0, 0, request);
      drop_copy(line, core_second);
      expect_true(read_count(line) == reads_before, $sformatf("%s: the second read missed", where));
      read_logs(after);
      ce_added = int'(after.ce_count) - int'(logs.ce_count);
      ue_added = int'(after.ue_count) - int'(logs.ue_count);
      difference = request.data ^ model.dram_line(line);
      if (weight % 2 == 1 && request.errors == 2'b00) begin
        if (ce_added != 2 || ue_added != 0) begin
          fail($sformatf("%s: CE_COUNT rose by %0d and UE_COUNT by %0d, expected 2 and 0", where, ce_added, ue_added));
        end
        if (after.ce_info != (32'h8000_0100 | 32'(mask)) || after.ce_address != {line, 1'b1}) begin
          fail($sformatf("%s: CE_INFO %h CE_ADDR %h, expected syndrome %h, source data, beat 1 of line %h", where, after.ce_info,
                         after.ce_address, mask, address_of(line)));
        end
        word_difference = difference[63:0];
        if (weight == 1) begin
          expect_true(difference == 0, $sformatf("%s: a check-bit error changed the data", where));
        end else if ($countones(word_difference) != 1 || difference != {4{word_difference}}) begin
          fail($sformatf("%s: corrected data differs from memory by %h, not by one bit of each word", where, difference));
        end else if ((flipped & word_difference) != 0) begin
          fail($sformatf("%s: flips data bit %0d, which another syndrome flips too", where, $clog2(word_difference)));
        end else begin
          flipped = flipped | word_difference;
          flips++;
        end
      end else if (request.errors == 2'b11 && (weight % 2 == 0 || weight >= 5)) begin
        if (ue_added != 2 || ce_added != 0) begin
          fail($sformatf("%s: UE_COUNT rose by %0d and CE_COUNT by %0d, expected 2 and 0", where, ue_added, ce_added));
        end
        if (after.ue_info != (32'h8000_0100 | 32'(mask)) || after.ue_address != {line, 1'b1}) begin
          fail($sformatf("%s: UE_INFO %h UE_ADDR %h, expected syndrome %h, source data, beat 1 of line %h", where, after.ue_info,
                         after.ue_address, mask, address_of(line)));
        end
      end else begin
        fail($sformatf("%s: read with rsp_err %b (beat 1, beat 0)", where, request.errors));
      end
      logs = after;
    end
    if (flips != 64 || flipped != '1) begin
      fail($sformatf("partition %0d: %0d syndromes corrected a data bit, covering bits %h", part, flips, flipped));
    end
  endtask

  // Every tag check-bit mask on each way. The tag code is a Hsiao code as well, with all 20
  // weight-3 columns and three of weight 5. A flipped tag bit moves the way to another line,
  // which the eviction of the next miss shows as the address of its INVALIDATE.
  task automatic sweep_tag_masks(int tag_base, inout error_logs_t logs);
    bit [22:0] flipped[4];
    int flips[4];
    for (int way = 0; way < 4; way++) begin
      flipped[way] = 0;
      flips[way] = 0;
    end
    for (int mask = 1; mask < 64; mask++) begin
      for (int way = 0; way < 4; way++) begin
        line_t line;
        line_t moved;
        error_logs_t after;
        snoop_record_t seen[$];
        bit [30:0] difference;
        int weight;
        int index;
        int reads_before;
        int ce_added;
        int ue_added;
        longint start;
        bit missed;
        string where;
        weight = $countones(mask);
        index = (mask - 1) * 4 + way;
        line = line_at(tag_base + mask, index < 80 ? index : index + 1);
        where = $sformatf("way %0d tag mask %h", way, mask);
        arm_injection(32'h0002_0000 | (32'(mask) << 8));
        read_line(2, line, way, 0, missed);
        expect_true(missed, $sformatf("%s: the fresh line hit", where));
        drop_copy(line, 2);
        start = cycle;
        reads_before = read_count(line);
        read_line(3, line, way, 0, missed);
        drop_copy(line, 3);
        read_logs(after);
        ce_added = int'(after.ce_count) - int'(logs.ce_count);
        ue_added = int'(after.ue_count) - int'(logs.ue_count);
        foreach (snoop_log[position]) begin
          if (snoop_log[position].at >= start) begin
            seen.push_back(snoop_log[position]);
          end
        end
        if (weight == 1) begin
          expect_true(!missed && seen.size() == 0 && ce_added == 1 && ue_added == 0,
                      $sformatf("%s: missed %b, %0d snoops, CE +%0d, UE +%0d, expected a hit and one corrected tag error", where,
                                missed, seen.size(), ce_added, ue_added));
        end else if (weight % 2 == 0 || (weight >= 5 && ue_added == 1)) begin
          expect_true(missed && seen.size() == 0 && ue_added == 1 && ce_added == 0,
                      $sformatf("%s: missed %b, %0d snoops, CE +%0d, UE +%0d, expected a miss that drops the way silently", where,
                                missed, seen.size(), ce_added, ue_added));
        end else begin
          expect_true(missed && ce_added == 1 && ue_added == 0 && seen.size() == 1,
                      $sformatf("%s: missed %b, %0d snoops, CE +%0d, UE +%0d, expected a miss that evicts the corrected line", where,
                                missed, seen.size(), ce_added, ue_added));
          if (seen.size() == 1) begin
            moved = seen[0].line;
            difference = moved ^ line;
            if (seen[0].op != SNOOP_INVALIDATE || seen[0].mask != 4'b0100) begin
              fail($sformatf("%s: the corrected line left with snoop op %b mask %b", where, seen[0].op, seen[0].mask));
            end else if ($countones(difference) != 1 || difference[9:2] != 0) begin
              fail($sformatf("%s: the corrected line %h is not line %h with one tag bit flipped", where, address_of(moved),
                             address_of(line)));
            end else begin
              bit [22:0] tag_bit;
              tag_bit = {difference[30:10], difference[1:0]};
              if ((flipped[way] & tag_bit) != 0) begin
                fail($sformatf("%s: flips a tag bit that another syndrome flips too", where));
              end
              flipped[way] = flipped[way] | tag_bit;
              flips[way]++;
            end
            model.lines.delete(moved);
          end
        end
        if (ce_added == 1 && (after.ce_info != (32'h8000_0000 | 32'(mask)) || after.ce_address != {line, 1'b0})) begin
          fail($sformatf("%s: CE_INFO %h CE_ADDR %h, expected syndrome %h, source tag, line %h", where, after.ce_info,
                         after.ce_address, mask, address_of(line)));
        end
        if (ue_added == 1 && (after.ue_info != (32'h8000_0000 | 32'(mask)) || after.ue_address != {line, 1'b0})) begin
          fail($sformatf("%s: UE_INFO %h UE_ADDR %h, expected syndrome %h, source tag, line %h", where, after.ue_info,
                         after.ue_address, mask, address_of(line)));
        end
        logs = after;
      end
    end
    for (int way = 0; way < 4; way++) begin
      if (flips[way] != 23 || flipped[way] != '1) begin
        fail($sformatf("way %0d: %0d tag syndromes corrected a tag bit, covering bits %h", way, flips[way], flipped[way]));
      end
    end
  endtask

  task automatic clear_logs();
    bit [31:0] value;
    ahb_write(REG_CE_COUNT, 0);
    ahb_write(REG_UE_COUNT, 0);
    wait_hclk(40);
    ahb_read(REG_CE_COUNT, value);
    expect_true(value[15:0] == 0, "CE_COUNT does not clear on a write");
    ahb_read(REG_UE_COUNT, value);
    expect_true(value[15:0] == 0, "UE_COUNT does not clear on a write");
  endtask

  // Partition 3 owns way 0 alone, so its next miss in a set evicts what it put there
  task automatic evict_way0(int set);
    bit missed;
    read_line(3, probe_line(set), 3, 0, missed);
  endtask

  task automatic test_errors();
    error_logs_t logs;
    bench_request request;
    line_t line_a;
    line_t line_b;
    line_t line_d;
    line_t line_e;
    bit missed;
    bit [31:0] value;
    traffic_defaults();
    no_backpressure();
    configure(REG_WAY_MASK, 32'h1FFF);
    clear_logs();

    // corrected data error from a fill with one flipped check bit
    line_a = line_at(300, 20);
    configure(REG_ERR_INJECT, 32'h0001_0001);
    ahb_check(REG_ERR_INJECT);
    read_line(0, line_a, 3, 0, missed);
    read_line(1, line_a, 3, 0, missed);
    expect_true(!missed, "a line read twice missed twice");
    check_log(0, SOURCE_DATA, 8'h01, line_a, "corrected data error", 2);

    // uncorrectable data from a fill with two flipped check bits
    line_b = line_at(301, 21);
    configure(REG_ERR_INJECT, 32'h0001_0003);
    model.set_beat_errors(line_b, 0, 0, 1);
    model.set_beat_errors(line_b, 1, 0, 1);
    read_line(0, line_b, 3, 0, missed);
    model.set_beat_errors(line_b, 0, 1, 0);
    model.set_beat_errors(line_b, 1, 1, 0);
    read_line(1, line_b, 3, 0, missed);
    check_log(1, SOURCE_DATA, 8'h03, line_b, "uncorrectable data error", 2);

    // a partial write into the bad word is poisoned and acknowledged with rsp_err
    access(2, OP_WRITE, beat_address(line_b, 0), 3, random128(), 16'h0001, request);
    expect_true(request.errors[0] == 1'b1, "a partial write into an uncorrectable word was acknowledged without rsp_err");
    read_line(3, line_b, 3, 0, missed);

    // a whole beat written over it is good again, beat 1 stays bad
    access(2, OP_WRITE, beat_address(line_b, 0), 3, random128(), 16'hFFFF, request);
    read_line(0, line_b, 3, 0, missed);

    // eviction carries poison to memory, a later fill brings it back
    evict_way0(21);
    quiesce();
    expect_true(wb_count(line_b) == 1, "the dirty line with a bad beat was not written back on eviction");
    expect_true(wb_errors_of[line_b] == 2'b10, $sformatf("eviction of a line with bad beat 1 gave mem_wb_err %b",
                                                          wb_errors_of[line_b]));
    clear_logs();
    read_line(1, line_b, 3, 0, missed);
    expect_true(missed, "an evicted line hit");
    check_log(1, SOURCE_FILL, 8'h00, line_b, "poisoned fill from memory", 1);

    // fills with mem_fill_err on lines of many data values, read, read again and evicted
    for (int index = 0; index < 12; index++) begin
      line_t line;
      bit [1:0] marks;
      line = line_at(400 + index, 40 + index);
      marks = 2'(1 + below(3));
      fill_error_next[line] = marks;
      read_line(index % 4, line, 3, 0, missed);
      read_line((index + 1) % 4, line, 3, 0, missed);
      if (index % 2 == 0) begin
        write_bytes((index + 2) % 4, line, 1'(below(2)), 3, random128(), 16'(random64()) | 16'h0100);
      end
      evict_way0(40 + index);
      quiesce();
      if (wb_count(line) == 1 && wb_errors_of[line] != marks) begin
        fail($sformatf("line %h filled with mem_fill_err %b was written back with mem_wb_err %b", address_of(line), marks,
                       wb_errors_of[line]));
      end
    end
    // the last read of the last line met its poisoned words
    check_log(1, SOURCE_DATA, POISON_SYNDROME, line_at(411, 51), "read of a poisoned line", -1);

    // double error injected by a merge write-back
    line_e = line_at(310, 60);
    read_line(0, line_e, 3, 0, missed);
    clear_logs();
    configure(REG_ERR_INJECT, 32'h0001_0005);
    access(1, OP_WRITE, beat_address(line_e, 1), 3, random128(), 16'h0F00, request);
    model.set_beat_errors(line_e, 1, 1, 0);
    read_line(2, line_e, 3, 0, missed);
    check_log(1, SOURCE_DATA, 8'h05, line_e, "merge with injected double error", 1);

    // corrected tag error, logged on each lookup
    line_d = line_at(320, 70);
    clear_logs();
    configure(REG_ERR_INJECT, 32'h0002_0100);
    read_line(0, line_d, 3, 0, missed);
    read_line(1, line_d, 3, 0, missed);
    expect_true(!missed, "a line with a corrected tag error missed");
    check_log(0, SOURCE_TAG, 8'h01, line_d, "corrected tag error", 1);
    ahb_check(REG_ERR_INJECT);

    // the interrupt follows the logs
    configure(REG_IRQ_ENABLE, 32'h3);
    wait_hclk(10);
    expect_true(ahb_irq === 1'b1, "ahb_irq is low with a corrected error logged and enabled");
    ahb_read(REG_IRQ_STATUS, value);
    expect_true(value[0] == 1'b1, "IRQ_STATUS corrected bit is 0 with CE_COUNT not 0");

    // hresetn keeps the logs, which live in the core domain
    pulse_fabric_reset(4);
    wait_ready();
    ahb_read(REG_CE_COUNT, value);
    expect_true(value[15:0] != 0, "hresetn cleared CE_COUNT");
    ahb_check(REG_IRQ_ENABLE);
    expect_true(ahb_irq === 1'b0, "ahb_irq is high with IRQ_ENABLE at its reset value");
    configure(REG_IRQ_ENABLE, 32'h1);
    wait_hclk(10);
    expect_true(ahb_irq === 1'b1, "ahb_irq is low after the enable was set again");
    clear_logs();
    wait_hclk(10);
    expect_true(ahb_irq === 1'b0, "ahb_irq stays high after the logs were cleared");

    // rst_n clears the logs
    configure(REG_WAY_MASK, 32'h1FFF);
    configure(REG_ERR_INJECT, 32'h0001_0002);
    line_d = line_at(330, 80);
    read_line(0, line_d, 3, 0, missed);
    read_line(1, line_d, 3, 0, missed);
    check_log(0, SOURCE_DATA, 8'h02, line_d, "corrected error before rst_n", 2);
    pulse_core_reset(4);
    wait_ready();
    ahb_read(REG_CE_COUNT, value);
    expect_true(value[15:0] == 0, "rst_n left CE_COUNT set");
    ahb_read(REG_CE_INFO, value);
    expect_true(value[31] == 1'b0, "rst_n left CE_INFO valid");
    read_line(2, line_d, 3, 0, missed);
    expect_true(missed, "a line survived rst_n");

    // every check-bit mask through the decoders of both data banks and all four tag ways
    latency_min = 10;
    latency_max = 10;
    read_logs(logs);
    configure(REG_WAY_MASK, 32'h42FF);
    sweep_data_masks(2, 5000, 0, 1, logs);
    sweep_data_masks(3, 6000, 2, 3, logs);
    configure(REG_WAY_MASK, 32'h8421);
    sweep_tag_masks(7000, logs);
    configure(REG_WAY_MASK, 32'hFFFF);

    // an error in the upper word of a beat alone, logged with that word's syndrome
    line_d = line_at(330, 81);
    read_line(0, line_d, 0, 0, missed);
    clear_logs();
    arm_injection(32'h0001_0001);
    write_bytes(1, line_d, 0, 0, random128(), 16'hFF00);
    read_line(2, line_d, 0, 0, missed);
    check_log(0, SOURCE_DATA, 8'h01, line_d, "corrected error in word 1 alone", 1);
    arm_injection(32'h0001_0040);
    write_bytes(1, line_d, 1, 0, random128(), 16'hFF00);
    read_line(3, line_d, 0, 0, missed);
    check_log(0, SOURCE_DATA, 8'h40, line_d, "corrected error in word 3 alone", 3);
    ahb_read(REG_CE_ADDR, value);
    expect_true(value == {line_d, 1'b1}, $sformatf("CE_ADDR reads %h, expected beat 1 of line %h", value, address_of(line_d)));
    line_e = line_at(331, 81);
    read_line(0, line_e, 0, 0, missed);
    arm_injection(32'h0001_0030);
    write_bytes(1, line_e, 0, 0, random128(), 16'hFF00);
    model.set_beat_errors(line_e, 0, 1, 0);
    read_line(2, line_e, 0, 0, missed);
    check_log(1, SOURCE_DATA, 8'h30, line_e, "uncorrectable error in word 1 alone", 1);

    // the corrected count stops at 0xFFFF under a stream of hits to lines with a bad check bit
    for (int set = 0; set < 16; set++) begin
      line_t line;
      line = line_at(340, 82 + set);
      arm_injection(32'h0001_0004);
      read_line(set % 4, line, 0, 0, missed);
    end
    clear_logs();
    request_age_limit = 100000;
    for (int index = 0; index < 34000; index++) begin
      void'(new_request(index % 4, OP_RD_SHARED, beat_address(line_at(340, 82 + index % 16), 0), 0, 0, 0));
    end
    quiesce();
    request_age_limit = 20000;
    read_logs(logs);
    expect_true(logs.ce_count == 16'hFFFF && logs.ce_info == 32'h8000_0104 && logs.ue_count == 0,
                $sformatf("after 68,000 corrected beats CE_COUNT reads %h and CE_INFO %h, UE_COUNT %h", logs.ce_count, logs.ce_info,
                          logs.ue_count));
    ahb_write(REG_CE_COUNT, 0);
    wait_hclk(40);
    ahb_read(REG_CE_COUNT, value);
    expect_true(value == 0, $sformatf("CE_COUNT reads %h after a clear from saturation", value));
    final_check(1);
    check_registers();
  endtask

  // rst_n alone in mid-traffic, with a request waiting from the first cycle after it
  task automatic test_reset_core();
    bit [31:0] value;
    traffic_defaults();
    make_pool(12, 6, 9);
    for (int round = 0; round < 3; round++) begin
      bench_request first;
      int set;
      configure(REG_WAY_MASK, round == 1 ? 32'hFFFF : 32'h1FFF);
      traffic_on = 1;
      wait_cycles(800 + below(800));

      // reset while an AHB read is under way
      fork
        pulse_core_reset(4);
        begin
          wait_hclk(1);
          ahb_check(REG_WAY_MASK);
        end
      join
      set = 200 + round;
      first = schedule(2, OP_RD_SHARED, beat_address(probe_line(set), 0), 3, 0, 0, cycle);
      traffic_on = 0;
      wait_request(first);
      expect_true(first.done, "the request waiting across rst_n was lost");
      quiesce();
      probe_mask(3, set + 10, round != 1, "first requests after rst_n");
      ahb_read(REG_STATUS, value);
      expect_true(value[4] == 1'b1, "STATUS ready is 0 after the first requests");
      run_traffic(1500, 0);
      final_check(0);
    end
    final_check(1);
    check_registers();
    check_logs_clean("reset_core");
  endtask

  // hresetn alone in mid-traffic, with an AHB read in the first cycle after it
  task automatic test_reset_fabric();
    bit [31:0] value;
    traffic_defaults();
    make_pool(12, 6, 13);
    for (int round = 0; round < 3; round++) begin
      configure(REG_WAY_MASK, 32'h1FFF);
      configure(REG_MISS_QUOTA, 32'h2222);
      probe_mask(3, 150 + round, 1, "before hresetn");
      traffic_on = 1;
      wait_cycles(600 + below(600));
      @(negedge hclk);
      #(real'(below(900)) / 100.0);
      hresetn = 0;
      model.registers.defaults();
      repeat (2) @(negedge hclk);
      expect_true(ahb_irq === 1'b0 && ahb_hreadyout === 1'b1 && ahb_hrdata === 32'b0,
                  "during hresetn the AHB outputs are not ahb_irq 0, ahb_hreadyout 1, ahb_hrdata 0");
      repeat (2) @(negedge hclk);
      hresetn = 1;
      repeat (2) @(negedge hclk);
      ahb_transfer_now(0, REG_WAY_MASK, 0, value);
      expect_true(value == 32'hFFFF, $sformatf("WAY_MASK reads %h in the first cycle after hresetn", value));

      // The first snapshot waits for its request to pass both synchroniser flops after the release, so none has landed yet.
      ahb_transfer_now(0, REG_OCC_COUNT01, 0, value);
      expect_true(value == 0, $sformatf("OCC_COUNT01 reads %h before the first snapshot after hresetn", value));
      ahb_check(REG_MISS_QUOTA);
      wait_cycles(1000 + below(500));
      traffic_on = 0;
      quiesce();
      wait_ready();
      probe_mask(3, 170 + round, 0, "after hresetn");
      final_check(0);
    end

    // both resets, hresetn held past the sweep, so no configuration can arrive before it ends
    begin
      bench_request first;
      bit opened;
      configure(REG_WAY_MASK, 32'h1FFF);
      @(negedge clk);
      #(period_ns * 0.25);
      hresetn = 0;
      model.registers.defaults();
      rst_n = 0;
      wait_cycles(6);
      rst_n = 1;
      first = schedule(1, OP_RD_SHARED, beat_address(probe_line(190), 0), 2, 0, 0, cycle);
      opened = 0;
      repeat (700) begin
        @(negedge clk);
        opened = opened | (req_ready === 1'b1) | (wbk_ready === 1'b1) | (mem_fill_ready === 1'b1);
      end
      expect_true(!opened, "a core port opened after the sweep while hresetn held the configuration back");
      expect_true(first.accepted == 0, "a request was taken before any configuration arrived after rst_n");
      hresetn = 1;
      wait_hclk(3);
      wait_ready();
      wait_request(first);
      quiesce();
      probe_mask(3, 191, 0, "after both resets with hresetn held past the sweep");
    end
    final_check(1);
    check_registers();
    check_logs_clean("reset_fabric");
  endtask

  // Minimum resets, alone and together, in each cycle of a configuration transfer
  task automatic test_reset_minimum();
    int iteration;
    traffic_defaults();
    make_pool(8, 5, 5);
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        bit [31:0] written;
        bit [31:0] expected;
        bench_request first;
        int set;
        set = 128 + (iteration % 100);
        iteration++;
        written = (iteration % 2 == 0) ? 32'h1FFF : 32'h3FFF;
        if (kind == 0) begin
          written = (iteration % 2 == 0) ? 32'h1FFF : 32'hFFFF;
        end

        // a random start state, then a configuration transfer cut by the resets
        traffic_on = 1;
        wait_cycles(60 + below(120));
        ahb_write(REG_WAY_MASK, written);
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #(period_ns * (0.1 + 0.3 * real'(below(100)) / 100.0));
        case (kind)
          0: begin
            rst_n = 0;
            #(period_ns * 4);
            rst_n = 1;
          end
          1: begin
            hresetn = 0;
            model.registers.defaults();
            #(20.0 * 4);
            hresetn = 1;
          end
          default: begin
            rst_n = 0;
            hresetn = 0;
            model.registers.defaults();
            #(period_ns * 4);
            rst_n = 1;
            #(80.0 - period_ns * 4);
            hresetn = 1;
          end
        endcase
        last_progress = cycle;
        traffic_on = 0;
        if (kind != 1) begin
          first = schedule(1, OP_RD_SHARED, beat_address(probe_line(set), 0), 2, 0, 0, cycle);
          wait_request(first);
          expect_true(first.done, "the request waiting across the reset was lost");
        end
        quiesce();
        wait_ready();
        expected = model.registers.way_mask;
        ahb_check(REG_WAY_MASK);
        probe_mask(3, set, expected[15:12] == 4'h1, $sformatf("reset kind %0d at clk cycle %0d of a transfer", kind, offset));
      end
    end
    final_check(1);
    check_registers();
    check_status();
    check_logs_clean("reset_minimum");
  endtask

  // Design-review cases of the pipeline
  task automatic test_review_pipeline();
    bench_request request;
    bench_request list[$];
    bit missed;
    longint start;
    line_t line_x;
    line_t line_y;
    traffic_defaults();
    no_backpressure();
    latency_min = 30;
    latency_max = 30;

    // R1, same line and same set at spacings 1, 2 and 3
    for (int spacing = 1; spacing <= 3; spacing++) begin
      line_t same;
      line_t other;
      same = line_at(500 + spacing, 90 + spacing);
      other = line_at(510 + spacing, 90 + spacing);
      start = cycle + 4;
      list.delete();
      list.push_back(schedule(0, OP_RD_SHARED, beat_address(same, 0), 0, 0, 0, start));
      list.push_back(schedule(1, OP_RD_UNIQUE, beat_address(same, 1), 1, 0, 0, start + spacing));
      list.push_back(schedule(2, OP_WRITE, beat_address(same, 0), 2, random128(), 16'h00F0, start + 2 * spacing));
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(same, 0), 3, 0, 0, start + 3 * spacing));
      foreach (list[index]) wait_request(list[index]);
      quiesce();
      expect_true(read_count(same) == 1, $sformatf("R1 spacing %0d: %0d mem_rd for one line", spacing, read_count(same)));

      // unique hit, another line of the set, then a read of the unique line
      read_line(0, other, 0, 1, missed);
      start = cycle + 4;
      list.delete();
      list.push_back(schedule(1, OP_RD_UNIQUE, beat_address(same, 0), 1, 0, 0, start));
      list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_at(520 + spacing, 90 + spacing), 0), 2, 0, 0,
                              start + spacing));
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(same, 1), 3, 0, 0, start + 2 * spacing));
      list.push_back(schedule(2, OP_WRITE, beat_address(other, 1), 2, random128(), 16'hFFFF, start + 2 * spacing + 1));
      foreach (list[index]) wait_request(list[index]);
      quiesce();
      expect_true(read_count(same) == 1, $sformatf("R1 spacing %0d: line read from memory again", spacing));
      expect_true(snoops_of(same, SNOOP_RECALL, 4'b0010, start) == 1,
                  $sformatf("R1 spacing %0d: no RECALL to core 1 for the read of its unique line", spacing));
    end

    // R3, two misses to one set before the first fill, then a WRITE from a third core
    line_x = line_at(530, 100);
    line_y = line_at(531, 100);
    latency_min = 80;
    latency_max = 80;
    start = cycle + 4;
    list.delete();
    list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, start));
    list.push_back(schedule(1, OP_RD_SHARED, beat_address(line_y, 0), 0, 0, 0, start + 1));
    foreach (list[index]) wait_request(list[index]);
    start = cycle;
    write_bytes(2, line_x, 1, 2, random128(), 16'h0FF0);
    expect_true(snoops_of(line_x, SNOOP_INVALIDATE, 4'b0001, start) == 1, "R3: the WRITE did not INVALIDATE core 0");
    read_line(3, line_x, 1, 0, missed);
    expect_true(!missed, "R3: the written line missed");
    read_line(3, line_y, 1, 0, missed);
    expect_true(!missed, "R3: the second line of the set was lost");

    // R4, byte writes back to back to one beat, from one core and from two, then reads
    latency_min = 30;
    latency_max = 30;
    for (int variant = 0; variant < 2; variant++) begin
      line_t line;
      line = line_at(540 + variant, 110 + variant);
      if (variant == 0) begin
        read_line(0, line, 0, 0, missed);
      end
      start = cycle + 4;
      list.delete();
      for (int index = 0; index < 6; index++) begin
        int core;
        core = (variant == 0 && index < 3) ? 1 : index % 4;
        list.push_back(schedule(core, OP_WRITE, beat_address(line, 0), 0, random128(), 16'(1) << (index * 2), start + index));
      end
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(line, 0), 0, 0, 0, start + 6));
      list.push_back(schedule(2, OP_RD_SHARED, beat_address(line, 0), 0, 0, 0, start + 8));
      foreach (list[index]) wait_request(list[index]);
      quiesce();
      read_line(1, line, 0, 0, missed);
    end

    // R6, five requests on one open miss
    line_x = line_at(550, 120);
    latency_min = 150;
    latency_max = 150;
    start = cycle + 4;
    list.delete();
    list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, start));
    list.push_back(schedule(1, OP_RD_SHARED, beat_address(line_x, 1), 0, 0, 0, start + 1));
    list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, start + 2));
    list.push_back(schedule(3, OP_RD_SHARED, beat_address(line_x, 1), 0, 0, 0, start + 3));
    list.push_back(schedule(0, OP_WRITE, beat_address(line_x, 1), 0, random128(), 16'h8001, start + 4));
    foreach (list[index]) wait_request(list[index]);
    quiesce();
    expect_true(read_count(line_x) == 1, "R6: five requests on one miss read memory more than once");

    // R6, four cores on one missing line while another partition keeps hitting
    for (int set = 0; set < 8; set++) begin
      read_line(set % 4, line_at(560, 130 + set), 1, 0, missed);
    end
    line_x = line_at(570, 140);
    latency_min = 400;
    latency_max = 400;
    start = cycle + 4;
    list.delete();
    for (int core = 0; core < 4; core++) begin
      list.push_back(schedule(core, core == 3 ? OP_RD_UNIQUE : OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, start + core));
    end
    wait_cycles(20);
    for (int round = 0; round < 24; round++) begin
      read_line(round % 4, line_at(560, 130 + round % 8), 1, 0, missed);
      expect_true(!missed, "R6: a hit of another partition missed");
    end
    expect_true(cycle < start + 380, "R6: hits of another partition stalled behind a waiting miss");
    foreach (list[index]) wait_request(list[index]);
    quiesce();

    // R6, quotas at 1 under traffic
    latency_min = 10;
    latency_max = 80;
    configure(REG_MISS_QUOTA, 32'h1111);
    configure(REG_WB_QUOTA, 32'h1111);
    make_pool(8, 8, 150);
    issue_percent = 35;
    run_traffic(3000, 0);
    final_check(1);
    configure(REG_MISS_QUOTA, 32'h8888);
    configure(REG_WB_QUOTA, 32'h4444);

    // a line with a merge in flight is no victim
    configure(REG_WAY_MASK, 32'hFFF1);
    latency_min = 30;
    latency_max = 30;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      line_x = line_at(580 + spacing, 160 + spacing);
      line_y = line_at(590 + spacing, 160 + spacing);
      read_line(0, line_x, 0, 0, missed);
      write_bytes(1, line_x, 0, 0, random128(), 16'hFFFF);
      start = cycle + 4;
      list.delete();
      list.push_back(schedule(2, OP_WRITE, beat_address(line_x, 1), 0, random128(), 16'h0180, start));
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(line_y, 0), 0, 0, 0, start + spacing));
      foreach (list[index]) wait_request(list[index]);
      quiesce();
      read_line(0, line_x, 1, 0, missed);
      expect_true(missed, "the line in the partition's only way was not evicted");
    end

    // a read of a dirty victim issued right behind the miss that evicts it
    for (int spacing = 1; spacing <= 3; spacing++) begin
      line_x = line_at(600 + spacing, 170 + spacing);
      line_y = line_at(610 + spacing, 170 + spacing);
      read_line(0, line_x, 0, 0, missed);
      write_bytes(1, line_x, 1, 0, random128(), 16'h00FF);
      start = cycle + 4;
      list.delete();
      mem_wb_hold_low = 1;
      list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_y, 0), 0, 0, 0, start));
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(line_x, 1), 1, 0, 0, start + spacing));
      wait_cycles(200);
      mem_wb_hold_low = 0;
      foreach (list[index]) wait_request(list[index]);
      quiesce();
    end

    // a request whose miss is filled while it crosses P1 to P3
    latency_min = 40;
    latency_max = 40;
    request_age_limit = 3000;
    for (int offset = -6; offset <= 6; offset++) begin
      line_x = line_at(620 + offset + 6, 180 + offset + 6);
      start = cycle + 4;
      list.delete();
      list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_x, 0), 2, 0, 0, start));
      list.push_back(schedule(1, OP_RD_SHARED, beat_address(line_x, 1), 2, 0, 0, start + 40 + offset));
      foreach (list[index]) wait_request(list[index]);
      quiesce();
    end
    request_age_limit = 20000;
    configure(REG_WAY_MASK, 32'hFFFF);

    // hits to distinct sets keep one beat per cycle while two requests wait in the replay queue
    for (int set = 0; set < 64; set++) begin
      request = new_request(set % 4, OP_RD_SHARED, beat_address(line_at(650, set), 0), 1, 0, 0);
      book(request);
    end
    quiesce();
    line_x = line_at(660, 200);
    latency_min = 3000;
    latency_max = 3000;
    start = cycle + 4;
    list.delete();
    list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_x, 0), 2, 0, 0, start));
    list.push_back(schedule(1, OP_RD_SHARED, beat_address(line_x, 1), 2, 0, 0, start + 1));
    list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_x, 0), 2, 0, 0, start + 2));
    wait_cycles(40);
    latency_min = 30;
    latency_max = 30;
    begin
      longint window_start;
      longint beats_start;
      longint window_beats;
      beats_start = response_beats;
      for (int index = 0; index < 600; index++) begin
        void'(new_request(index % 4, OP_RD_SHARED, beat_address(line_at(650, index % 64), 1'(index / 64)), 1, 0, 0));
      end
      while (response_beats < beats_start + 100) begin
        wait_cycles(1);
      end
      window_start = cycle;
      beats_start = response_beats;
      wait_cycles(500);
      window_beats = response_beats - beats_start;
      $display("read hits with two requests waiting: %0d beats in %0d cycles", window_beats, cycle - window_start);
      expect_true(window_beats * 100 >= 95 * (cycle - window_start),
                  $sformatf("read hits gave %0d beats in %0d cycles while two requests waited for a fill", window_beats,
                            cycle - window_start));
      expect_true(!list[1].done && !list[2].done, "a request waiting for a fill completed before it");
    end
    foreach (list[index]) wait_request(list[index]);
    quiesce();

    // seven requests wait on one open miss and a hit is still served, eight wait and the next hit is not
    line_x = line_at(661, 201);
    latency_min = 1500;
    latency_max = 1500;
    start = cycle + 4;
    list.delete();
    list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_x, 0), 2, 0, 0, start));
    for (int index = 1; index <= 7; index++) begin
      list.push_back(schedule(index % 4, OP_RD_SHARED, beat_address(line_x, 1'(index % 2)), 2, 0, 0, start + index));
    end
    list.push_back(schedule(1, OP_RD_SHARED, beat_address(line_at(650, 10), 0), 1, 0, 0, start + 40));
    list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_x, 1), 2, 0, 0, start + 100));
    list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_at(650, 11), 0), 1, 0, 0, start + 140));
    wait_cycles(300);
    latency_min = 30;
    latency_max = 30;
    expect_true(list[8].done, "a hit of another partition was not served while seven requests waited on one miss");
    expect_true(!list[10].done, "a hit was served while eight requests waited in the replay queue");
    expect_true(!list[9].done, "a request to a missing line completed before its fill");
    foreach (list[index]) wait_request(list[index]);
    quiesce();
    expect_true(read_count(line_x) == 1, "eight requests on one miss read memory more than once");
    final_check(1);
    check_logs_clean("review_pipeline");
  endtask

  // Design-review cases of coherence
  task automatic test_review_coherence();
    bench_request request;
    bench_request list[$];
    bit missed;
    longint start;
    line_t line_x;
    line_t line_v;
    bit [31:0] value;
    traffic_defaults();
    no_backpressure();
    latency_min = 20;
    latency_max = 20;

    // a hit waiting in the response queue, then another core's RD_UNIQUE
    for (int variant = 0; variant < 4; variant++) begin
      line_x = line_at(700 + variant, 190 + variant);
      read_line(0, line_x, 0, variant[0], missed);
      if (variant[0]) begin
        release_unique(line_x);
        quiesce();
      end
      rsp_hold_low = 1;
      start = cycle + 4;
      list.delete();
      list.push_back(schedule(1, variant[0] ? OP_RD_UNIQUE : OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, start));
      list.push_back(schedule(2, variant[1] ? OP_WRITE : OP_RD_UNIQUE, beat_address(line_x, 1), 0, random128(), 16'h0FF0,
                              start + 1 + variant));
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, start + 3 + variant));
      wait_cycles(60);
      snp_hold_low = variant[1];
      rsp_hold_low = 0;
      wait_cycles(40);
      snp_hold_low = 0;
      foreach (list[index]) wait_request(list[index]);
      quiesce();
    end

    // INVALIDATE completion, with snp held the RD_UNIQUE answer waits
    line_x = line_at(710, 200);
    read_line(0, line_x, 0, 0, missed);
    read_line(1, line_x, 0, 0, missed);
    snp_hold_low = 1;
    request = schedule(2, OP_RD_UNIQUE, beat_address(line_x, 0), 0, 0, 0, cycle + 2);
    wait_cycles(150);
    expect_true(!request.done, "RD_UNIQUE was answered while its INVALIDATE could not be delivered");
    snp_hold_low = 0;
    wait_request(request);
    quiesce();

    // a clean writeback keeps the line dirty
    configure(REG_WAY_MASK, 32'h1FFF);
    line_x = line_at(720, 210);
    read_line(0, line_x, 3, 0, missed);
    write_bytes(1, line_x, 0, 3, random128(), 16'hFFFF);
    read_line(2, line_x, 3, 1, missed);
    release_unique(line_x);
    quiesce();
    evict_way0(210);
    quiesce();
    expect_true(wb_count(line_x) == 1, "a dirty line given back clean was not written to memory on eviction");
    read_line(3, line_x, 3, 0, missed);
    expect_true(missed, "the evicted line hit");

    // a recalled unique line with local stores reaches memory
    line_v = line_at(730, 211);
    read_line(1, line_v, 3, 1, missed);
    model.local_store(line_v, 1, 5, 8'h5A, cycle);
    model.local_store(line_v, 1, 30, 8'hA5, cycle);
    evict_way0(211);
    quiesce();
    read_line(0, line_v, 3, 0, missed);
    expect_true(missed, "the recalled line stayed in the partition's only way");

    // WRITEBACK of a line that is no longer present goes to memory
    line_v = line_at(731, 212);
    read_line(2, line_v, 3, 1, missed);
    start = cycle;
    evict_way0(212);
    quiesce();
    expect_true(snoops_of(line_v, SNOOP_RECALL, 4'b0100, start) == 1, "eviction of a unique line sent no RECALL");
    expect_true(wb_count(line_v) == 1, "the recalled line did not reach memory");

    // eviction of a shared line invalidates its holders
    line_v = line_at(732, 213);
    read_line(0, line_v, 3, 0, missed);
    read_line(2, line_v, 3, 0, missed);
    start = cycle;
    evict_way0(213);
    quiesce();
    expect_true(snoops_of(line_v, SNOOP_INVALIDATE, 4'b0101, start) == 1, "eviction of a shared line did not INVALIDATE both holders");

    // coherence table in order: upgrade, write, read of a unique line by its holder after its writeback
    line_v = line_at(733, 214);
    configure(REG_WAY_MASK, 32'hFFFF);
    read_line(0, line_v, 0, 0, missed);
    read_line(1, line_v, 0, 0, missed);
    start = cycle;
    read_line(0, line_v, 0, 1, missed);
    expect_true(snoops_of(line_v, SNOOP_INVALIDATE, 4'b0010, start) == 1, "upgrade did not INVALIDATE the other holder alone");
    release_unique(line_v);
    read_line(0, line_v, 0, 0, missed);
    expect_true(!missed, "a line given back missed");
    start = cycle;
    write_bytes(3, line_v, 1, 0, random128(), 16'h3C3C);
    expect_true(snoops_of(line_v, SNOOP_INVALIDATE, 4'b0001, start) == 1, "WRITE did not INVALIDATE the holder");
    access(1, OP_RESERVED, beat_address(line_v, 0), 0, 0, 0, request);
    read_line(2, line_v, 0, 0, missed);

    // one RECALL however many requests meet a unique line while its writeback is held, with the
    // recall in each MSHR in turn behind misses that hold the lower ones
    for (int busy = 0; busy < MSHRS; busy++) begin
      line_x = line_at(750 + busy, 242 + busy);
      read_line(1, line_x, 0, 1, missed);
      model.local_store(line_x, 1, 8 + busy, 8'hC3, cycle);
      latency_min = 600;
      latency_max = 600;
      for (int index = 0; index < busy; index++) begin
        request = new_request(index % 2 == 0 ? 0 : 3, OP_RD_SHARED, beat_address(line_at(900 + 8 * busy + index, 2 + index), 0), 1,
                              0, 0);
        book(request);
      end
      wait_cycles(40);
      latency_min = 20;
      latency_max = 20;
      wbk_hold_low = 1;
      start = cycle;
      list.delete();
      list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_x, 0), 0, 0, 0, cycle + 2));
      list.push_back(schedule(3, OP_RD_SHARED, beat_address(line_x, 1), 1, 0, 0, cycle + 30));
      list.push_back(schedule(0, OP_WRITE, beat_address(line_x, 0), 2, random128(), 16'h00F0, cycle + 60));
      list.push_back(schedule(1, OP_RD_SHARED, beat_address(line_x, 1), 3, 0, 0, cycle + 90));
      wait_cycles(300);
      expect_true(snoops_of(line_x, SNOOP_RECALL, 4'b0010, start) == 1,
                  $sformatf("%0d RECALLs of a unique line met by four requests behind %0d open misses, expected one",
                            snoops_of(line_x, SNOOP_RECALL, 4'b0010, start), busy));
      foreach (list[index]) begin
        expect_true(!list[index].done, "a request to a recalled line completed before the writeback");
      end
      wbk_hold_low = 0;
      foreach (list[index]) wait_request(list[index]);
      quiesce();
      expect_true(snoops_of(line_x, SNOOP_RECALL, 4'b0010, start) == 1, "the holder of the line was recalled again");
    end

    // the victim of a miss held unique is recalled once, and its line is read again only after the writeback
    configure(REG_WAY_MASK, 32'h1FFF);
    line_v = line_at(751, 231);
    read_line(1, line_v, 3, 1, missed);
    model.local_store(line_v, 1, 9, 8'h3C, cycle);
    wbk_hold_low = 1;
    start = cycle;
    list.delete();
    list.push_back(schedule(0, OP_RD_SHARED, beat_address(line_at(752, 231), 0), 3, 0, 0, cycle + 2));
    list.push_back(schedule(2, OP_RD_SHARED, beat_address(line_v, 0), 1, 0, 0, cycle + 40));
    list.push_back(schedule(3, OP_RD_SHARED, beat_address(line_v, 1), 1, 0, 0, cycle + 120));
    wait_cycles(300);
    expect_true(snoops_of(line_v, SNOOP_RECALL, 4'b0010, start) == 1, "the unique victim was not recalled exactly once");
    expect_true(!list[1].done && !list[2].done, "a request for a recalled victim completed before its writeback");
    wbk_hold_low = 0;
    foreach (list[index]) wait_request(list[index]);
    quiesce();
    expect_true(wb_count(line_v) == 1, "the recalled victim did not reach memory once");
    configure(REG_WAY_MASK, 32'hFFFF);

    // responses held for their INVALIDATE, with the snoop taken after each delay
    for (int delay = 0; delay < 10; delay++) begin
      line_x = line_at(760 + delay, 232 + delay);
      read_line(0, line_x, 0, 0, missed);
      read_line(1, line_x, 0, 0, missed);
      start = cycle;
      snp_ready_delay = delay;
      request = schedule(2, delay[0] ? OP_WRITE : OP_RD_UNIQUE, beat_address(line_x, 1'(delay / 2)), 0, random128(),
                         delay[1] ? 16'hFFFF : 16'h0FF0, cycle + 2);
      wait_request(request);
      snp_ready_delay = 0;
      quiesce();
      expect_true(snoops_of(line_x, SNOOP_INVALIDATE, 4'b0011, start) == 1,
                  $sformatf("delay %0d: no single INVALIDATE of both holders", delay));
    end

    // R9 in the base: a partition over its occupancy quota whose mask moves keeps working
    configure(REG_OCC_QUOTA01, 32'h0400_0002);
    for (int index = 0; index < 6; index++) begin
      read_line(index % 4, line_at(740 + index, 220 + index), 0, 0, missed);
    end
    wait_hclk(40);
    ahb_read(REG_STATUS, value);
    expect_true(value[0] == 1'b1, "STATUS over_quota of partition 0 is 0 above its quota");
    configure(REG_WAY_MASK, 32'hFFF8);
    make_pool(6, 4, 220);
    run_traffic(2000, 0);
    final_check(1);
    configure(REG_WAY_MASK, 32'hFFFF);
    configure(REG_OCC_QUOTA01, 32'h0400_0400);
    check_registers();
    check_logs_clean("review_coherence");
  endtask

  // quotas and masks, one at a time
  task automatic test_quotas();
    bench_request list[$];
    bit missed;
    bit [31:0] value;
    int peak;
    line_t lines[$];
    traffic_defaults();
    no_backpressure();
    latency_min = 20;
    latency_max = 20;

    // fields with a zero are refused whole
    configure(REG_WAY_MASK, 32'h0000_8421);
    ahb_check(REG_WAY_MASK);
    ahb_write(REG_WAY_MASK, 32'h0000_0FFF);
    ahb_check(REG_WAY_MASK);
    ahb_write(REG_MISS_QUOTA, 32'h0000_8088);
    ahb_check(REG_MISS_QUOTA);
    ahb_write(REG_WB_QUOTA, 32'h0000_4440);
    ahb_check(REG_WB_QUOTA);
    ahb_write(REG_QUOTA_REFUSED, 32'hFFFF_FFFF);
    ahb_check(REG_QUOTA_REFUSED);
    ahb_write(12'h07C, 32'h1234_5678);
    ahb_check(12'h07C);

    // occupancy from a clean start, counted per partition
    wait_hclk(40);
    ahb_read(REG_OCC_COUNT01, value);
    expect_true(value == 0, $sformatf("OCC_COUNT01 reads %h after reset", value));
    configure(REG_WAY_MASK, 32'hFFFF);
    for (int index = 0; index < 10; index++) begin
      read_line(index % 4, line_at(800, 10 + index), 0, 0, missed);
    end
    for (int index = 0; index < 5; index++) begin
      read_line(index % 4, line_at(801, 10 + index), 1, 0, missed);
    end
    for (int index = 0; index < 3; index++) begin
      write_bytes(index % 4, line_at(802, 30 + index), 0, 2, random128(), 16'h00F0);
    end
    read_line(0, line_at(800, 10), 3, 0, missed);
    wait_hclk(40);
    ahb_read(REG_OCC_COUNT01, value);
    expect_true(value == 32'h0005_000A, $sformatf("OCC_COUNT01 reads %h, expected 0005000a", value));
    ahb_read(REG_OCC_COUNT23, value);
    expect_true(value == 32'h0000_0003, $sformatf("OCC_COUNT23 reads %h, expected 00000003 (write misses allocate)", value));
    configure(REG_OCC_QUOTA01, 32'h0006_000A);
    configure(REG_OCC_QUOTA23, 32'h0000_0004);
    ahb_read(REG_STATUS, value);
    expect_true(value[3:0] == 4'b1001, $sformatf("STATUS over_quota reads %b, expected 1001", value[3:0]));
    configure(REG_IRQ_ENABLE, 32'h7);
    wait_hclk(6);
    expect_true(ahb_irq === 1'b1, "ahb_irq low with an enabled partition over quota");
    configure(REG_OCC_QUOTA23, 32'h0001_0004);
    configure(REG_OCC_QUOTA01, 32'h0400_0400);
    wait_hclk(6);
    expect_true(ahb_irq === 1'b0, "ahb_irq high with no partition over quota");
    configure(REG_IRQ_ENABLE, 32'h3);
    check_status();

    // way masks keep partitions apart
    configure(REG_WAY_MASK, 32'hFF1E);
    for (int index = 0; index < 3; index++) begin
      lines.push_back(line_at(810 + index, 60));
      read_line(index, lines[index], 0, 0, missed);
    end
    for (int index = 0; index < 6; index++) begin
      read_line(3, line_at(820 + index, 60), 1, 0, missed);
    end
    for (int index = 0; index < 3; index++) begin
      read_line((index + 1) % 4, lines[index], 0, 0, missed);
      expect_true(!missed, "a line of partition 0 was evicted by partition 1 outside its mask");
    end
    read_line(1, line_at(820, 60), 1, 0, missed);
    expect_true(missed, "partition 1 kept more lines in a set than its mask allows");

    // miss quota of one
    configure(REG_WAY_MASK, 32'hFFFF);
    configure(REG_MISS_QUOTA, 32'h8188);
    latency_min = 200;
    latency_max = 200;
    quota_checks = 1;
    for (int part = 0; part < 4; part++) begin
      miss_limit[part] = MSHRS;
    end
    miss_limit[2] = 1;
    list.delete();
    for (int index = 0; index < 6; index++) begin
      line_t line;
      line = line_at(830, 70 + index);
      part_of_line[line] = 2;
      list.push_back(new_request(index % 4, OP_RD_SHARED, beat_address(line, 0), 2, 0, 0));
      book(list[index]);
    end
    foreach (list[index]) wait_request(list[index]);
    quiesce();

    // nine and above act as eight
    configure(REG_MISS_QUOTA, 32'h8C88);
    miss_limit[2] = 8;
    list.delete();
    peak = 0;
    for (int index = 0; index < 8; index++) begin
      line_t line;
      line = line_at(831, 80 + index);
      part_of_line[line] = 2;
      list.push_back(new_request(index % 4, OP_RD_SHARED, beat_address(line, 0), 2, 0, 0));
      book(list[index]);
    end
    while (!list[7].done) begin
      wait_cycles(1);
      if (open_misses[2] > peak) begin
        peak = open_misses[2];
      end
    end
    quiesce();
    expect_true(peak == 8, $sformatf("partition 2 with a miss quota of 12 held at most %0d misses, not 8", peak));
    quota_checks = 0;

    // writeback quota of one with mem_wb stalled
    latency_min = 20;
    latency_max = 20;
    configure(REG_WAY_MASK, 32'h1FFF);
    configure(REG_WB_QUOTA, 32'h1444);
    for (int index = 0; index < 3; index++) begin
      read_line(index, line_at(840, 90 + index), 3, 0, missed);
      write_bytes(index, line_at(840, 90 + index), 0, 3, random128(), 16'hFFFF);
    end
    mem_wb_hold_low = 1;
    list.delete();
    for (int index = 0; index < 3; index++) begin
      list.push_back(new_request(index, OP_RD_SHARED, beat_address(line_at(841, 90 + index), 0), 3, 0, 0));
      book(list[index]);
    end
    wait_cycles(300);
    value = read_count(line_at(841, 90)) + read_count(line_at(841, 91)) + read_count(line_at(841, 92));
    expect_true(value == 1, $sformatf("partition 3 with a writeback quota of 1 started %0d misses with dirty victims while mem_wb was stalled",
                                      value));
    mem_wb_hold_low = 0;
    foreach (list[index]) wait_request(list[index]);
    quiesce();

    // A core writeback bound for memory and a dirty victim of one partition with a writeback quota
    // of one, at every spacing around the victim's P3, leave the other entry to another partition.
    configure(REG_WB_QUOTA, 32'h1222);
    configure(REG_WAY_MASK, 32'h1F2F);
    for (int offset = -8; offset <= 8; offset++) begin
      line_t line_a;
      line_t line_b;
      line_t line_y;
      line_t line_q;
      bench_request victim_miss;
      bench_request other_miss;
      longint due;
      int set;
      set = offset + 8;
      line_a = line_at(850 + set, 100 + set);
      line_b = line_at(851 + set, 130 + set);
      line_y = line_at(852 + set, 160 + set);
      line_q = line_at(880 + set, 130 + set);
      read_line(0, line_a, 3, 0, missed);
      write_bytes(1, line_a, 0, 3, random128(), 16'hFFFF);
      read_line(0, line_b, 1, 0, missed);
      write_bytes(1, line_b, 1, 1, random128(), 16'hFFFF);
      read_line(2, line_y, 3, 1, missed);
      model.local_store(line_y, 2, 20, 8'(set), cycle);

      // the RECALL of the evicted line leaves its writeback waiting at the core
      wbk_hold_low = 1;
      read_line(3, line_at(853 + set, 160 + set), 3, 0, missed);
      repeat (200) begin
        if (wbk_queue.size() == 0) begin
          @(negedge clk);
        end
      end
      expect_true(wbk_queue.size() == 1, "the eviction of a unique line left no writeback at its core");
      mem_wb_hold_low = 1;
      due = cycle + 12;
      victim_miss = schedule(0, OP_RD_SHARED, beat_address(line_at(854 + set, 100 + set), 0), 3, 0, 0, due);
      while (cycle < due + offset) begin
        @(negedge clk);
      end
      wbk_hold_low = 0;
      wait_cycles(60);
      other_miss = schedule(3, OP_RD_SHARED, beat_address(line_q, 0), 1, 0, 0, cycle + 2);
      wait_cycles(150);
      expect_true(read_count(line_q) == 1,
                  $sformatf("writeback at offset %0d: a miss of partition 1 with a dirty victim waited while partition 3, with a quota of one, could hold only one entry",
                            offset));
      mem_wb_hold_low = 0;
      wait_request(victim_miss);
      wait_request(other_miss);
      quiesce();
    end
    configure(REG_WB_QUOTA, 32'h4444);
    configure(REG_WAY_MASK, 32'hFFFF);
    final_check(1);
    check_registers();
    check_logs_clean("quotas");
  endtask

  // A request refused by a writeback quota that a core writeback holds, at every spacing
  // from that writeback's beat 1
  task automatic test_wake_reservation();
    bit missed;
    traffic_defaults();
    no_backpressure();
    latency_min = 20;
    latency_max = 20;
    configure(REG_WB_QUOTA, 32'h4144);
    configure(REG_WAY_MASK, 32'hF1FF);
    for (int offset = -6; offset <= 6; offset++) begin
      bench_request request;
      line_t line_d;
      line_t line_r;
      line_t line_x;
      longint due;
      longint start;
      int index;
      index = offset + 6;
      line_d = line_at(1100 + index, 20 + index);
      line_r = line_at(1120 + index, 20 + index);
      line_x = line_at(1140 + index, 60 + index);

      // dirty line in partition 2's only way, and a dirty unique copy at core 3
      write_bytes(0, line_d, 0, 2, random128(), 16'hFFFF);
      read_line(3, line_x, 2, 1, missed);
      model.local_store(line_x, 3, 7, 8'(index), cycle);
      quiesce();

      // The writeback is let go one cycle ahead of the edge at which clock_step offers it,
      // so its beat 1 moves on wbk three edges after that cycle.
      wbk_hold_low = 1;
      release_unique(line_x);
      due = cycle + 12;
      request = schedule(1, OP_RD_SHARED, beat_address(line_r, 0), 2, 0, 0, due);
      while (cycle < due - offset - 3) begin
        @(negedge clk);
      end
      #(period_ns * 0.25);
      wbk_hold_low = 0;

      // answered within a bound
      start = cycle;
      while (!request.done && cycle - start < 1000) begin
        @(negedge clk);
      end
      expect_true(request.done,
                  $sformatf("offset %0d: read of partition 2 with a dirty victim, taken at edge %0d, %0d edges from beat 1 of a core writeback of partition 2, has no response after 1000 cycles (%0d mem_rd)",
                            offset, request.accepted, request.accepted - wbk_last_at, read_count(line_r)));
      quiesce();
      expect_true(wb_count(line_d) == 1, $sformatf("offset %0d: the dirty victim did not reach memory", offset));
    end
    configure(REG_WB_QUOTA, 32'h4444);
    configure(REG_WAY_MASK, 32'hFFFF);
    final_check(0);
    check_logs_clean("wake_reservation");
  endtask

  // RD_UNIQUE and then RD_SHARED of one line from one core, outstanding together
  task automatic test_own_unique_reads();
    bit missed;
    string start_states[3] = '{"line in I", "line missing", "line S in core 2"};
    traffic_defaults();
    no_backpressure();
    latency_min = 20;
    latency_max = 20;
    for (int state = 0; state < 3; state++) begin
      for (int gap = 0; gap < 4; gap++) begin
        bench_request unique_read;
        bench_request shared_read;
        line_t line_x;
        longint start;
        string where;
        string unique_outcome;
        string shared_outcome;
        line_x = line_at(1200 + 4 * state + gap, 100 + 4 * state + gap);
        where = $sformatf("%s, RD_SHARED %0d cycles after RD_UNIQUE", start_states[state], gap);
        case (state)
          0: write_bytes(3, line_x, 0, 0, random128(), 16'h0FF0);
          2: read_line(2, line_x, 0, 0, missed);
          default: ;
        endcase
        quiesce();

        start = cycle;
        unique_read = schedule(0, OP_RD_UNIQUE, beat_address(line_x, 0), 0, 0, 0, start + 4);
        shared_read = schedule(0, OP_RD_SHARED, beat_address(line_x, 1), 0, 0, 0, start + 5 + gap);
        while (!(unique_read.done && shared_read.done) && cycle - start < 1000) begin
          @(negedge clk);
        end
        unique_outcome = "answered";
        shared_outcome = "answered";
        if (!unique_read.done) unique_outcome = "waiting";
        if (!shared_read.done) shared_outcome = "waiting";
        expect_true(unique_read.done && shared_read.done,
                    $sformatf("%s: after 1000 cycles RD_UNIQUE is %s and RD_SHARED is %s, %0d snoops of the line",
                              where, unique_outcome, shared_outcome, all_snoops_of(line_x, start)));
        if (unique_read.first_beat < shared_read.first_beat) begin
          expect_true(snoops_of(line_x, SNOOP_RECALL, 4'b0001, start) == 1,
                      $sformatf("%s: %0d RECALLs to core 0 between its RD_UNIQUE and its RD_SHARED, expected one", where,
                                snoops_of(line_x, SNOOP_RECALL, 4'b0001, start)));
        end
        quiesce();
      end
    end
    final_check(1);
    check_logs_clean("own_unique_reads");
  endtask

  // Data errors found in an evicted dirty line carry that line's beat address
  task automatic test_victim_error_address();
    error_logs_t logs;
    bit missed;
    traffic_defaults();
    no_backpressure();

    // Errors are logged on purpose, so the interrupt watch is off.
    irq_watch = 0;
    configure(REG_IRQ_ENABLE, 32'h0);
    configure(REG_WAY_MASK, 32'hFF1F);
    for (int variant = 0; variant < 2; variant++) begin
      line_t line_v;
      line_t line_w;
      bit [7:0] mask;
      bit beat;
      bit [31:0] expected;
      mask = variant == 0 ? 8'h10 : 8'h05;
      beat = 1'(variant);
      line_v = line_at(1300 + variant, 120 + variant);
      line_w = line_at(1310 + variant, 120 + variant);
      expected = {line_v, beat};

      // dirty line in partition 1's only way, one beat rewritten with bad check bits
      write_bytes(0, line_v, 0, 1, random128(), 16'hFFFF);
      write_bytes(1, line_v, 1, 1, random128(), 16'hFFFF);
      arm_injection(32'h0001_0000 | 32'(mask));
      write_bytes(2, line_v, beat, 1, random128(), 16'hFFFF);
      model.set_beat_errors(line_v, beat, variant, 0);
      clear_logs();

      // another line of the set evicts it
      read_line(3, line_w, 1, 0, missed);
      quiesce();
      expect_true(wb_count(line_v) == 1, $sformatf("mask %h: the dirty line was not written back on eviction", mask));
      read_logs(logs);
      if (variant == 0) begin
        expect_true(logs.ce_count == 1 && logs.ce_info == (32'h8000_0100 | 32'(mask)) && logs.ue_count == 0,
                    $sformatf("mask %h: CE_COUNT %0d, CE_INFO %h, UE_COUNT %0d after the eviction, expected one corrected data error",
                              mask, logs.ce_count, logs.ce_info, logs.ue_count));
        expect_true(logs.ce_address == expected,
                    $sformatf("mask %h: CE_ADDR reads %h, expected %h (beat %0d of the evicted line %h, not of the line %h read)",
                              mask, logs.ce_address, expected, beat, address_of(line_v), address_of(line_w)));
      end else begin
        expect_true(logs.ue_count == 1 && logs.ue_info == (32'h8000_0100 | 32'(mask)) && logs.ce_count == 0,
                    $sformatf("mask %h: UE_COUNT %0d, UE_INFO %h, CE_COUNT %0d after the eviction, expected one uncorrectable data error",
                              mask, logs.ue_count, logs.ue_info, logs.ce_count));
        expect_true(logs.ue_address == expected,
                    $sformatf("mask %h: UE_ADDR reads %h, expected %h (beat %0d of the evicted line %h, not of the line %h read)",
                              mask, logs.ue_address, expected, beat, address_of(line_v), address_of(line_w)));
        expect_true(wb_errors_of[line_v] == 2'b10,
                    $sformatf("mask %h: the evicted line left with mem_wb_err %b, expected 10", mask, wb_errors_of[line_v]));
      end
    end
    configure(REG_WAY_MASK, 32'hFFFF);
  endtask

  // A beat 0 that comes while another fill is half received is dropped
  task automatic test_stray_fill_beat();
    bench_request list[$];
    line_t lines[3];
    int ids[3];
    longint start;
    traffic_defaults();
    no_backpressure();

    // three reads open, with their fills held back
    latency_min = 2000;
    latency_max = 2000;
    start = cycle;
    for (int index = 0; index < 3; index++) begin
      lines[index] = line_at(1400 + index, 140 + index);
      list.push_back(schedule(index, OP_RD_SHARED, beat_address(lines[index], 0), 0, 0, 0, start + 4 + index));
      ids[index] = -1;
    end
    while (ids[2] < 0 && cycle - start < 200) begin
      @(negedge clk);
      for (int index = 0; index < 3; index++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (slot_busy[slot] && slot_line[slot] == lines[index]) begin
            ids[index] = slot;
          end
        end
      end
    end
    expect_true(ids[0] >= 0 && ids[1] >= 0 && ids[2] >= 0, "the three reads did not all reach mem_rd");

    // fill a with a stray beat 0 of b inside it, then b and c whole
    stray_fill_id = ids[1];
    stray_fill_data = ~model.dram_line(lines[1])[127:0];
    slot_ready[ids[0]] = cycle + 2;
    while (slot_busy[ids[0]] && cycle - start < 400) begin
      @(negedge clk);
    end
    expect_true(stray_fill_id < 0, "the stray beat 0 was not taken on mem_fill");
    slot_ready[ids[1]] = cycle + 2;
    slot_ready[ids[2]] = cycle + 10;
    while (!(list[0].done && list[1].done && list[2].done) && cycle - start < 1000) begin
      @(negedge clk);
    end
    foreach (list[index]) begin
      expect_true(list[index].done, $sformatf("read %0d of line %h (id %0d) has no response 1000 cycles after it", index,
                                              address_of(lines[index]), ids[index]));
      expect_true(list[index].data == model.dram_line(lines[index]),
                  $sformatf("read %0d of line %h (id %0d) returned %h, expected %h", index, address_of(lines[index]), ids[index],
                            list[index].data, model.dram_line(lines[index])));
    end
    quiesce();
    latency_min = 20;
    latency_max = 20;
    final_check(1);
    check_logs_clean("stray_fill_beat");
  endtask

  // An AHB transfer sampled on the first or second hclk edge after hresetn is released
  task automatic test_ahb_after_reset();
    bit [31:0] value;
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      for (int write = 0; write < 2; write++) begin
        string where;
        int wait_states;
        where = $sformatf("read sampled on edge %0d after hresetn", edge_number);
        if (write) begin
          where = $sformatf("write sampled on edge %0d after hresetn", edge_number);
        end

        // hresetn for four hclk cycles, released between two edges
        @(negedge hclk);
        hresetn = 0;
        model.registers.defaults();
        repeat (4) begin
          @(negedge hclk);
          expect_true(ahb_hreadyout === 1'b1, $sformatf("%s: ahb_hreadyout is %b while hresetn is low", where, ahb_hreadyout));
        end
        #5.0;
        hresetn = 1;
        if (edge_number == 2) begin
          @(negedge hclk);
        end else begin
          #1.0;
        end
        wait_states = 0;
        fork
          ahb_transfer_now(1'(write), REG_WAY_MASK, 32'h3C3C, value);
          repeat (6) begin
            @(negedge hclk);
            wait_states += int'(ahb_hreadyout === 1'b0);
          end
        join
        $display("%s: %0d wait states", where, wait_states);
        if (write) begin
          ahb_read(REG_WAY_MASK, value);
          expect_true(value == 32'h3C3C, $sformatf("%s: WAY_MASK reads %h after a write of 00003c3c", where, value));
        end else begin
          expect_true(value == 32'hFFFF, $sformatf("%s: a read of WAY_MASK returned %h, expected 0000ffff", where, value));
        end
        wait_ready();
      end
    end
    configure(REG_WAY_MASK, 32'hFFFF);
    check_registers();
    check_logs_clean("ahb_after_reset");
  endtask
