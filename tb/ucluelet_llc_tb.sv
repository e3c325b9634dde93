`timescale 1ns/1ps

module ucluelet_llc_tb;
  import llc_ref_pkg::*;

  // One request of a core and what came back for it
  class bench_request;
    bit [1:0] op;
    bit [1:0] core;
    bit [1:0] part;
    bit [5:0] txn;
    bit [35:0] address;
    bit [127:0] wdata;
    bit [15:0] wstrb;
    longint queued;
    longint accepted;
    longint first_beat;
    int beats;
    bit done;
    bit dropped;
    bit [255:0] data;
    bit [1:0] errors;
    int writer;

    function line_t line();
      return address[35:5];
    endfunction
  endclass

  // A line that a core writes back
  typedef struct packed {
    line_t line;
    bit [1:0] core;
    bit [1:0] part;
    bit [255:0] data;
    bit dirty;
  } writeback_t;

  typedef struct packed {
    longint at;
    bit op;
    bit [3:0] mask;
    line_t line;
  } snoop_record_t;

  // clocks
  real period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  longint cycle;
  longint hcycle;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #3.1;
    forever #10.0 hclk = ~hclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  initial hcycle = 0;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // design ports
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_op;
  logic [35:0] req_addr;
  logic [1:0] req_core;
  logic [1:0] req_part;
  logic [5:0] req_txn;
  logic [127:0] req_wdata;
  logic [15:0] req_wstrb;
  logic wbk_valid;
  logic wbk_ready;
  logic [35:0] wbk_addr;
  logic [1:0] wbk_core;
  logic [1:0] wbk_part;
  logic [127:0] wbk_data;
  logic wbk_dirty;
  logic wbk_last;
  logic rsp_valid;
  logic rsp_ready;
  logic [127:0] rsp_data;
  logic [1:0] rsp_core;
  logic [5:0] rsp_txn;
  logic rsp_err;
  logic rsp_last;
  logic rsp_nocache;
  logic snp_valid;
  logic snp_ready;
  logic [35:0] snp_addr;
  logic snp_op;
  logic [3:0] snp_mask;
  logic mem_rd_valid;
  logic mem_rd_ready;
  logic [35:0] mem_rd_addr;
  logic [2:0] mem_rd_id;
  logic mem_fill_valid;
  logic mem_fill_ready;
  logic [127:0] mem_fill_data;
  logic [2:0] mem_fill_id;
  logic mem_fill_err;
  logic mem_fill_last;
  logic mem_wb_valid;
  logic mem_wb_ready;
  logic [35:0] mem_wb_addr;
  logic [127:0] mem_wb_data;
  logic mem_wb_err;
  logic mem_wb_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;

  ucluelet_llc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_core       (req_core),
    .req_part       (req_part),
    .req_txn        (req_txn),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .wbk_valid      (wbk_valid),
    .wbk_ready      (wbk_ready),
    .wbk_addr       (wbk_addr),
    .wbk_core       (wbk_core),
    .wbk_part       (wbk_part),
    .wbk_data       (wbk_data),
    .wbk_dirty      (wbk_dirty),
    .wbk_last       (wbk_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_core       (rsp_core),
    .rsp_txn        (rsp_txn),
    .rsp_err        (rsp_err),
    .rsp_last       (rsp_last),
    .rsp_nocache    (rsp_nocache),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_op         (snp_op),
    .snp_mask       (snp_mask),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_ready   (mem_rd_ready),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_id      (mem_rd_id),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_err   (mem_fill_err),
    .mem_fill_last  (mem_fill_last),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_err     (mem_wb_err),
    .mem_wb_last    (mem_wb_last),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // Interconnect with a single slave, whose ready is the bus ready only in its data phase
  logic ahb_slave_data_phase;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_slave_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      ahb_slave_data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  assign ahb_hready = ahb_slave_data_phase ? ahb_hreadyout : 1'b1;

  // run settings
  string test_name;
  string also_names;
  int comma;
  int unsigned seed;
  bit [63:0] random_state;
  llc_ref_model model;
  bit [1:0] slice_bits;

  // traffic settings, chances in percent per cycle
  bit traffic_on;
  int issue_percent;
  int write_percent;
  int unique_percent;
  int reserved_permille;
  int store_percent;
  int evict_percent;
  int drop_percent;
  bit part_from_line;
  int fixed_part;
  int max_outstanding;
  int core_enable;
  line_t pool[$];

  // backpressure settings
  int rsp_stall_percent;
  int snp_stall_percent;
  int mem_rd_stall_percent;
  int mem_wb_stall_percent;
  int req_gap_percent;
  int wbk_gap_percent;
  int fill_gap_percent;
  bit rsp_hold_low;
  bit snp_hold_low;
  bit mem_rd_hold_low;
  bit mem_wb_hold_low;
  bit wbk_hold_low;
  int snp_ready_delay;
  int snp_age;
  int latency_min;
  int latency_max;

  // core side state
  bench_request outstanding[4][64];
  bench_request send_queue[4][$];
  int outstanding_count[4];
  bench_request req_current;
  bench_request timed_queue[$];
  writeback_t wbk_queue[$];
  writeback_t wbk_current;
  int wbk_beat;
  longint wbk_last_at;
  int writer_next;
  bit pair_open;
  bit [1:0] pair_core;
  bit [5:0] pair_txn;

  // memory controller state
  bit slot_busy[8];
  line_t slot_line[8];
  bit [255:0] slot_data[8];
  bit [1:0] slot_bad[8];
  longint slot_ready[8];
  bit [1:0] fill_error_next[line_t];
  int fill_slot;
  int fill_beat;
  int stray_fill_id;
  bit [127:0] stray_fill_data;
  int reads_of[line_t];
  int wb_lines_of[line_t];
  bit [1:0] wb_errors_of[line_t];
  bit wb_second;
  line_t wb_line;
  bit [127:0] wb_first_data;
  bit wb_first_err;
  int open_misses[4];
  int miss_limit[4];
  bit quota_checks;
  bit [3:0] part_of_line[line_t];

  // output channel history for the hold rule
  bit rsp_waiting;
  bit [199:0] rsp_held;
  longint rsp_offered;
  bit beat1_due;
  bit snp_waiting;
  bit [199:0] snp_held;
  bit mem_rd_waiting;
  bit [199:0] mem_rd_held;
  bit mem_wb_waiting;
  bit [199:0] mem_wb_held;

  // logs and counters
  snoop_record_t snoop_log[$];
  longint response_beats;
  longint responses;
  longint snoops;
  longint beat_window_start;
  longint last_latency;
  longint last_progress;
  int notes;
  // Cleared at declaration, because a random start would otherwise let the report process fire
  // before the run process clears it.
  bit failed = 0;
  bit in_core_reset;
  longint watchdog_limit;
  longint request_age_limit;

  // A bound read at run time keeps these loops rolled up
  int txn_limit;

  // reporting
  string fail_text;

  // The report is printed by one process, so that show_state is built once and not at every call site.
  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      fail_text = text;
    end
  endfunction

  initial begin
    wait (failed);
    show_state();
    $display("BENCH FAIL %s (test %s seed %0d cycle %0d)", fail_text, test_name, seed, cycle);
    $finish;
  end

  // What waits, printed with a failure
  function automatic void show_state();
    int shown;
    shown = 0;
    for (int core = 0; core < 4; core++) begin
      for (int txn = 0; txn < txn_limit; txn++) begin
        if (outstanding[core][txn] != null && shown < 12) begin
          $display("  open: core %0d txn %0d op %0d address %h part %0d accepted at %0d, %0d beats", core, txn,
                   outstanding[core][txn].op, outstanding[core][txn].address, outstanding[core][txn].part,
                   outstanding[core][txn].accepted, outstanding[core][txn].beats);
          shown++;
        end
      end
      if (send_queue[core].size() > 0) begin
        $display("  core %0d has %0d requests to send", core, send_queue[core].size());
      end
    end
    if (req_current != null) begin
      $display("  req offered: core %0d op %0d address %h, req_ready %b", req_current.core, req_current.op,
               req_current.address, req_ready);
    end
    $display("  writebacks queued %0d, beat %0d, wbk_ready %b; fill slot %0d; mem_fill_ready %b", wbk_queue.size(),
             wbk_beat, wbk_ready, fill_slot, mem_fill_ready);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_busy[slot]) begin
        $display("  memory read id %0d line %h due at %0d", slot, address_of(slot_line[slot]), slot_ready[slot]);
      end
    end
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes < 20) begin
      $display("note: cycle %0d %s", cycle, text);
    end
  endfunction

  // random numbers of the bench's own, so that a run repeats from its seed
  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return mix64(random_state);
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  // addresses
  function automatic line_t line_at(int tag, int set);
    return make_line(21'(tag), 8'(set), slice_bits);
  endfunction

  function automatic bit [35:0] beat_address(line_t line, bit beat);
    return {line, beat, 4'b0};
  endfunction

  function automatic int read_count(line_t line);
    if (reads_of.exists(line)) begin
      return reads_of[line];
    end
    return 0;
  endfunction

  function automatic int wb_count(line_t line);
    if (wb_lines_of.exists(line)) begin
      return wb_lines_of[line];
    end
    return 0;
  endfunction

  // Core-domain reset, after which cores, interconnect and memory channels restart with the slice
  function automatic void core_domain_clear();
    for (int core = 0; core < 4; core++) begin
      for (int txn = 0; txn < txn_limit; txn++) begin
        if (outstanding[core][txn] != null) begin
          outstanding[core][txn].dropped = 1;
        end
        outstanding[core][txn] = null;
      end
      foreach (send_queue[core][index]) begin
        send_queue[core][index].dropped = 1;
      end
      send_queue[core].delete();
      outstanding_count[core] = 0;
      open_misses[core] = 0;
    end
    if (req_current != null) begin
      req_current.dropped = 1;
    end
    req_current = null;
    foreach (timed_queue[index]) begin
      timed_queue[index].dropped = 1;
    end
    timed_queue.delete();
    wbk_queue.delete();
    wbk_beat = -1;
    pair_open = 0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_busy[slot] = 0;
    end
    fill_slot = -1;
    fill_beat = 0;
    stray_fill_id = -1;
    wb_second = 0;
    rsp_waiting = 0;
    beat1_due = 0;
    snp_waiting = 0;
    snp_age = 0;
    mem_rd_waiting = 0;
    mem_wb_waiting = 0;
    model.reset_core_domain();
    req_valid = 0;
    wbk_valid = 0;
    mem_fill_valid = 0;
    rsp_ready = 0;
    snp_ready = 0;
    mem_rd_ready = 0;
    mem_wb_ready = 0;
  endfunction

  // request creation
  function automatic bench_request new_request(int core, bit [1:0] op, bit [35:0] address, int part,
                                               bit [127:0] wdata, bit [15:0] wstrb);
    bench_request request;
    request = new();
    request.op = op;
    request.core = 2'(core);
    request.part = 2'(part);
    request.address = address;
    request.wdata = wdata;
    request.wstrb = wstrb;
    request.queued = cycle;
    request.beats = 0;
    request.done = 0;
    request.dropped = 0;
    request.errors = 0;
    request.data = 0;
    request.writer = 0;
    send_queue[core].push_back(request);
    return request;
  endfunction

  // Bookkeeping of a request that a test places by hand
  function automatic void book(bench_request request);
    llc_ref_line record;
    record = model.get(request.line());
    if (request.op == OP_WRITE) begin
      record.writing[16*request.address[4] +: 16] = record.writing[16*request.address[4] +: 16] | request.wstrb;
      record.writes_open++;
    end else if (request.op != OP_RESERVED) begin
      record.reading[request.core] = 1;
    end
  endfunction

  // A request offered on req at a chosen edge, ahead of all others
  function automatic bench_request schedule(int core, bit [1:0] op, bit [35:0] address, int part, bit [127:0] wdata,
                                            bit [15:0] wstrb, longint at);
    bench_request request;
    request = new_request(core, op, address, part, wdata, wstrb);
    void'(send_queue[core].pop_back());
    request.queued = at;
    book(request);
    timed_queue.push_back(request);
    return request;
  endfunction

  function automatic int free_txn(int core);
    int start;
    start = below(64);
    for (int step = 0; step < txn_limit; step++) begin
      int txn;
      txn = (start + step) % 64;
      if (outstanding[core][txn] == null) begin
        bit taken;
        taken = 0;
        if (req_current != null && req_current.core == core && req_current.txn == txn) begin
          taken = 1;
        end
        if (!taken) begin
          return txn;
        end
      end
    end
    return -1;
  endfunction

  function automatic int partition_for(line_t line);
    if (fixed_part >= 0) begin
      return fixed_part;
    end
    if (part_from_line) begin
      return int'(line[11:10]) ^ int'(line[3:2]);
    end
    return below(4);
  endfunction

  // Random strobes that leave out bytes of WRITEs still in flight
  function automatic bit [15:0] random_strobe(llc_ref_line record, bit beat);
    bit [15:0] strobe;
    case (below(6))
      0: strobe = 16'hFFFF;
      1: strobe = 16'h00FF;
      2: strobe = 16'hFF00;
      3: strobe = 16'(1) << below(16);
      4: strobe = 16'(random64());
      default: strobe = 16'(random64()) & 16'(random64());
    endcase
    strobe = strobe & ~record.writing[16*beat +: 16];
    return strobe;
  endfunction

  // One core's activity in a cycle of random traffic
  function automatic void core_activity(int core);
    line_t line;
    llc_ref_line record;
    int state;
    if (pool.size() == 0 || !core_enable[core]) begin
      return;
    end
    if (!chance(issue_percent)) begin
      return;
    end
    line = pool[below(pool.size())];
    record = model.get(line);
    state = record.core_state[core];
    if (state == CORE_U) begin
      if (chance(evict_percent)) begin
        writeback_t writeback;
        writeback.line = line;
        writeback.core = 2'(core);
        writeback.part = record.copy_part[core];
        writeback.data = record.copy_data[core];
        writeback.dirty = record.copy_dirty;
        wbk_queue.push_back(writeback);
        record.core_state[core] = CORE_I;
        record.recall_allowed[core] = 1;
      end else if (chance(store_percent) && record.writes_open == 0) begin
        int count;
        count = 1 + below(8);
        for (int step = 0; step < count; step++) begin
          int index;
          bit [7:0] value;
          index = below(32);
          value = 8'(random64());
          model.local_store(line, core, index, value, cycle);
        end
      end
      return;
    end
    if (state == CORE_S && chance(drop_percent)) begin
      record.core_state[core] = CORE_I;
      return;
    end
    if (outstanding_count[core] + send_queue[core].size() >= max_outstanding) begin
      return;
    end
    if (below(1000) < reserved_permille) begin
      void'(new_request(core, OP_RESERVED, beat_address(line, 1'(below(2))), partition_for(line), 0, 0));
      return;
    end
    if (chance(write_percent)) begin
      bit beat;
      bit [15:0] strobe;
      bench_request request;
      beat = 1'(below(2));
      strobe = random_strobe(record, beat);
      request = new_request(core, OP_WRITE, beat_address(line, beat), partition_for(line), random128(), strobe);
      record.writing[16*beat +: 16] = record.writing[16*beat +: 16] | strobe;
      record.writes_open++;
      return;
    end
    if (record.reading[core]) begin
      return;
    end
    if (state == CORE_S || chance(unique_percent)) begin
      void'(new_request(core, OP_RD_UNIQUE, beat_address(line, 1'(below(2))), partition_for(line), 0, 0));
    end else begin
      void'(new_request(core, OP_RD_SHARED, beat_address(line, 1'(below(2))), partition_for(line), 0, 0));
    end
    record.reading[core] = 1;
  endfunction

  // checks when a core receives a line
  function automatic void check_unique_grant(bench_request request);
    llc_ref_line record;
    record = model.get(request.line());
    for (int other = 0; other < 4; other++) begin
      if (other != request.core) begin
        if (record.core_state[other] == CORE_U) begin
          fail($sformatf("core %0d received line %h unique while core %0d holds it unique", request.core,
                         address_of(request.line()), other));
        end else if (record.core_state[other] == CORE_S && !model.copy_doomed(request.line(), other, record.last_write)) begin
          fail($sformatf("core %0d received line %h unique while core %0d still holds it shared (no INVALIDATE)",
                         request.core, address_of(request.line()), other));
        end
      end
    end
  endfunction

  function automatic void check_shared_grant(bench_request request);
    llc_ref_line record;
    record = model.get(request.line());
    for (int other = 0; other < 4; other++) begin
      if (other != request.core && record.core_state[other] == CORE_U) begin
        fail($sformatf("core %0d received line %h shared while core %0d holds it unique", request.core,
                       address_of(request.line()), other));
      end
    end
  endfunction

  function automatic void check_after_write(bench_request request);
    llc_ref_line record;
    record = model.get(request.line());
    for (int other = 0; other < 4; other++) begin
      if (record.core_state[other] == CORE_S && record.grant_cycle[other] < request.accepted
          && !(record.refetch_cycle > record.grant_cycle[other])) begin
        fail($sformatf("WRITE of core %0d to line %h acknowledged while core %0d keeps its older shared copy",
                       request.core, address_of(request.line()), other));
      end
      if (record.core_state[other] == CORE_U && record.grant_cycle[other] < request.accepted) begin
        fail($sformatf("WRITE of core %0d to line %h acknowledged while core %0d keeps it unique", request.core,
                       address_of(request.line()), other));
      end
    end
  endfunction

  // rsp channel
  function automatic void take_response(longint stamp);
    bench_request request;
    llc_ref_line record;
    bit expect_error;
    bit sure;
    string text;
    request = outstanding[rsp_core][rsp_txn];
    if (request == null) begin
      fail($sformatf("response to core %0d txn %0d that has no request open", rsp_core, rsp_txn));
      return;
    end
    if (rsp_nocache !== 1'b0) begin
      fail("rsp_nocache is not 0");
    end
    if (pair_open && (pair_core != rsp_core || pair_txn != rsp_txn)) begin
      fail($sformatf("beat of core %0d txn %0d came between the two beats of core %0d txn %0d", rsp_core, rsp_txn,
                     pair_core, pair_txn));
    end
    response_beats++;
    last_progress = cycle;
    record = model.get(request.line());
    if (request.beats == 0) begin
      request.first_beat = rsp_offered;
      last_latency = rsp_offered - request.accepted;
    end
    case (request.op)
      OP_RD_SHARED, OP_RD_UNIQUE: begin
        int beat;
        beat = request.beats;
        if (rsp_last !== 1'(beat)) begin
          fail($sformatf("read beat %0d of core %0d txn %0d has rsp_last %b", beat, rsp_core, rsp_txn, rsp_last));
        end
        model.beat_errors(request.line(), 1'(beat), expect_error, sure);
        if (sure && rsp_err !== expect_error) begin
          fail($sformatf("read of line %h beat %0d by core %0d: rsp_err %b, expected %b", address_of(request.line()), beat,
                         rsp_core, rsp_err, expect_error));
        end
        if (sure && !expect_error && !model.check_beat(request.line(), 1'(beat), rsp_data, request.accepted, stamp, text)) begin
          fail($sformatf("core %0d txn %0d %s", rsp_core, rsp_txn, text));
        end
        request.data[128*beat +: 128] = rsp_data;
        request.errors[beat] = rsp_err;
        if (beat == 0 && request.op == OP_RD_UNIQUE) begin
          check_unique_grant(request);
        end
        request.beats++;
        if (beat == 0) begin
          pair_open = 1;
          pair_core = rsp_core;
          pair_txn = rsp_txn;
        end else begin
          pair_open = 0;
          record.reading[request.core] = 0;
          if (request.op == OP_RD_SHARED) begin
            check_shared_grant(request);
            if (record.core_state[request.core] != CORE_U) begin
              record.core_state[request.core] = CORE_S;
            end
          end else begin
            record.core_state[request.core] = CORE_U;
            record.copy_dirty = 0;
            record.copy_part[request.core] = request.part;
          end
          record.grant_cycle[request.core] = stamp;
          record.copy_data[request.core] = request.data;
          record.copy_damaged[request.core] = |request.errors;
          finish_request(request);
        end
      end
      OP_WRITE: begin
        if (rsp_last !== 1'b1) begin
          fail($sformatf("write acknowledgement of core %0d txn %0d has rsp_last 0", rsp_core, rsp_txn));
        end
        if (rsp_data !== 128'b0) begin
          fail($sformatf("write acknowledgement of core %0d txn %0d carries data", rsp_core, rsp_txn));
        end
        model.write_errors(request.line(), request.address[4], request.wstrb, expect_error, sure);
        if (sure && rsp_err !== expect_error) begin
          fail($sformatf("write acknowledgement of line %h by core %0d: rsp_err %b, expected %b",
                         address_of(request.line()), rsp_core, rsp_err, expect_error));
        end
        request.errors[0] = rsp_err;
        model.write_done(request.line(), request.address[4], request.wstrb, stamp, request.writer);
        record.writes_open--;
        record.last_write = request.accepted;
        check_after_write(request);
        request.beats = 1;
        finish_request(request);
      end
      default: begin
        if (rsp_last !== 1'b1 || rsp_err !== 1'b1) begin
          fail($sformatf("reserved operation of core %0d txn %0d answered with rsp_last %b rsp_err %b", rsp_core, rsp_txn,
                         rsp_last, rsp_err));
        end
        request.beats = 1;
        finish_request(request);
      end
    endcase
  endfunction

  function automatic void finish_request(bench_request request);
    request.done = 1;
    responses++;
    outstanding[request.core][request.txn] = null;
    outstanding_count[request.core]--;
  endfunction

  // snp channel
  function automatic void take_snoop(longint stamp);
    line_t line;
    llc_ref_line record;
    snoop_record_t entry;
    line = snp_addr[35:5];
    snoops++;
    last_progress = cycle;
    if (snp_addr[4:0] != 0) begin
      fail($sformatf("snoop address %h is not a line address", snp_addr));
    end
    if (snp_mask == 0) begin
      fail($sformatf("snoop of line %h with an empty core mask", snp_addr));
    end
    entry.at = stamp;
    entry.op = snp_op;
    entry.mask = snp_mask;
    entry.line = line;
    snoop_log.push_back(entry);
    if (snoop_log.size() > 256) begin
      void'(snoop_log.pop_front());
    end
    record = model.get(line);
    if (snp_op == SNOOP_INVALIDATE) begin
      for (int core = 0; core < 4; core++) begin
        if (snp_mask[core]) begin
          if (record.core_state[core] == CORE_S) begin
            record.core_state[core] = CORE_I;
          end else if (record.core_state[core] == CORE_U) begin
            note($sformatf("INVALIDATE of line %h reached core %0d, which holds it unique; kept", snp_addr, core));
          end
        end
      end
    end else begin
      if ($countones(snp_mask) != 1) begin
        fail($sformatf("RECALL of line %h to more than one core, mask %b", snp_addr, snp_mask));
      end
      for (int core = 0; core < 4; core++) begin
        if (snp_mask[core]) begin
          if (record.core_state[core] == CORE_U) begin
            writeback_t writeback;
            writeback.line = line;
            writeback.core = 2'(core);
            writeback.part = record.copy_part[core];
            writeback.data = record.copy_data[core];
            writeback.dirty = record.copy_dirty;
            wbk_queue.push_back(writeback);
            record.core_state[core] = CORE_I;
            record.recall_allowed[core] = 0;
          end else begin
            record.recall_allowed[core] = 0;
          end
        end
      end
    end
  endfunction

  // mem_rd channel
  function automatic void take_mem_read(longint stamp);
    line_t line;
    int id;
    llc_ref_line record;
    line = mem_rd_addr[35:5];
    id = mem_rd_id;
    last_progress = cycle;
    if (mem_rd_addr[4:0] != 0) begin
      fail($sformatf("mem_rd address %h is not a line address", mem_rd_addr));
    end
    if (slot_busy[id]) begin
      fail($sformatf("mem_rd of line %h reuses id %0d whose fill has not been sent", mem_rd_addr, id));
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_busy[slot] && slot_line[slot] == line) begin
        fail($sformatf("second mem_rd of line %h while id %0d still waits for its fill", mem_rd_addr, slot));
      end
    end
    slot_busy[id] = 1;
    slot_line[id] = line;
    slot_data[id] = model.dram_line(line);
    slot_bad[id] = model.dram_errors(line);
    if (fill_error_next.exists(line)) begin
      slot_bad[id] = slot_bad[id] | fill_error_next[line];
      fill_error_next.delete(line);
    end
    slot_ready[id] = stamp + latency_min + below(latency_max - latency_min + 1);
    reads_of[line] = read_count(line) + 1;
    record = model.get(line);
    record.refetch_cycle = stamp;
    if (quota_checks && part_of_line.exists(line)) begin
      int part;
      part = part_of_line[line];
      open_misses[part]++;
      if (open_misses[part] > miss_limit[part]) begin
        fail($sformatf("partition %0d holds %0d misses, over its quota of %0d", part, open_misses[part], miss_limit[part]));
      end
    end
  endfunction

  // mem_wb channel
  function automatic void take_mem_writeback(longint stamp);
    line_t line;
    line = mem_wb_addr[35:5];
    last_progress = cycle;
    if (mem_wb_addr[3:0] != 0) begin
      fail($sformatf("mem_wb address %h is not a beat address", mem_wb_addr));
    end
    if (!wb_second) begin
      if (mem_wb_addr[4] != 0 || mem_wb_last !== 1'b0) begin
        fail($sformatf("mem_wb starts line %h with beat %0d last %b", mem_wb_addr, mem_wb_addr[4], mem_wb_last));
      end
      wb_second = 1;
      wb_line = line;
      wb_first_data = mem_wb_data;
      wb_first_err = mem_wb_err;
    end else begin
      if (line != wb_line || mem_wb_addr[4] != 1 || mem_wb_last !== 1'b1) begin
        fail($sformatf("second mem_wb beat %h last %b does not finish line %h", mem_wb_addr, mem_wb_last,
                       address_of(wb_line)));
      end
      wb_second = 0;
      wb_lines_of[line] = wb_count(line) + 1;
      wb_errors_of[line] = {mem_wb_err, wb_first_err};
      model.dram_write_beat(line, 0, wb_first_data, wb_first_err);
      model.dram_write_beat(line, 1, mem_wb_data, mem_wb_err);
    end
  endfunction

  // An offer not taken stays, with the same payload
  function automatic void check_hold(string name, bit waiting, bit [199:0] held, bit valid, bit [199:0] payload);
    if (waiting && (!valid || held != payload)) begin
      fail($sformatf("%s dropped or changed an offer that was not taken", name));
    end
  endfunction

  // Everything of one core cycle, at the falling edge ahead of the rising edge it prepares
  function automatic void clock_step();
    longint stamp;
    bit rsp_take;
    bit snp_take;
    bit mem_rd_take;
    bit mem_wb_take;
    stamp = cycle + 1;

    // outputs in reset
    if (in_core_reset) begin
      return;
    end

    // the hold rule on the design's outputs
    check_hold("rsp", rsp_waiting, rsp_held, rsp_valid, 200'({rsp_data, rsp_core, rsp_txn, rsp_err, rsp_last,
                                                                     rsp_nocache, 7'b0}));
    check_hold("snp", snp_waiting, snp_held, snp_valid, 200'({snp_addr, snp_op, snp_mask}));
    check_hold("mem_rd", mem_rd_waiting, mem_rd_held, mem_rd_valid, 200'({mem_rd_addr, mem_rd_id}));
    check_hold("mem_wb", mem_wb_waiting, mem_wb_held, mem_wb_valid, 200'({mem_wb_addr, mem_wb_data, mem_wb_err,
                                                                                mem_wb_last}));

    // beat 1 of a read follows its beat 0 at once
    if (rsp_valid === 1'b1 && !rsp_waiting) begin
      rsp_offered = cycle;
    end
    if (beat1_due && !(rsp_valid === 1'b1 && rsp_core == pair_core && rsp_txn == pair_txn && rsp_last === 1'b1)) begin
      fail($sformatf("beat 1 of core %0d txn %0d was not presented in the cycle after beat 0", pair_core, pair_txn));
    end

    // readiness of the bench for this edge
    rsp_ready = !rsp_hold_low && !chance(rsp_stall_percent);
    snp_ready = !snp_hold_low && !chance(snp_stall_percent);
    snp_age = (snp_valid === 1'b1) ? snp_age + 1 : 0;
    if (snp_ready_delay > 0 && snp_age <= snp_ready_delay) begin
      snp_ready = 0;
    end
    mem_rd_ready = !mem_rd_hold_low && !chance(mem_rd_stall_percent);
    mem_wb_ready = !mem_wb_hold_low && !chance(mem_wb_stall_percent);

    rsp_take = rsp_valid === 1'b1 && rsp_ready;
    snp_take = snp_valid === 1'b1 && snp_ready;
    mem_rd_take = mem_rd_valid === 1'b1 && mem_rd_ready;
    mem_wb_take = mem_wb_valid === 1'b1 && mem_wb_ready;
    rsp_waiting = rsp_valid === 1'b1 && !rsp_take;
    rsp_held = 200'({rsp_data, rsp_core, rsp_txn, rsp_err, rsp_last, rsp_nocache, 7'b0});
    snp_waiting = snp_valid === 1'b1 && !snp_take;
    if (snp_take) begin
      snp_age = 0;
    end
    snp_held = 200'({snp_addr, snp_op, snp_mask});
    mem_rd_waiting = mem_rd_valid === 1'b1 && !mem_rd_take;
    mem_rd_held = 200'({mem_rd_addr, mem_rd_id});
    mem_wb_waiting = mem_wb_valid === 1'b1 && !mem_wb_take;
    mem_wb_held = 200'({mem_wb_addr, mem_wb_data, mem_wb_err, mem_wb_last});

    beat1_due = 0;
    if (rsp_take) begin
      take_response(stamp);
      beat1_due = pair_open;
    end
    if (snp_take) begin
      take_snoop(stamp);
    end
    if (mem_rd_take) begin
      take_mem_read(stamp);
    end
    if (mem_wb_take) begin
      take_mem_writeback(stamp);
    end

    // req channel, timed requests first
    if (req_current == null && timed_queue.size() > 0 && timed_queue[0].queued <= stamp) begin
      int txn;
      txn = free_txn(timed_queue[0].core);
      if (txn >= 0) begin
        req_current = timed_queue.pop_front();
        req_current.txn = 6'(txn);
      end
    end
    if (req_current == null && !chance(req_gap_percent)) begin
      int start;
      start = below(4);
      for (int step = 0; step < 4 && req_current == null; step++) begin
        int core;
        core = (start + step) % 4;
        if (send_queue[core].size() > 0) begin
          int txn;
          txn = free_txn(core);
          if (txn >= 0) begin
            req_current = send_queue[core].pop_front();
            req_current.txn = 6'(txn);
          end
        end
      end
    end
    if (req_current != null) begin
      req_valid = 1;
      req_op = req_current.op;
      req_addr = req_current.address;
      req_core = req_current.core;
      req_part = req_current.part;
      req_txn = req_current.txn;
      req_wdata = req_current.op == OP_WRITE ? req_current.wdata : 128'b0;
      req_wstrb = req_current.op == OP_WRITE ? req_current.wstrb : 16'b0;
      if (req_ready === 1'b1) begin
        req_current.accepted = stamp;
        outstanding[req_current.core][req_current.txn] = req_current;
        outstanding_count[req_current.core]++;
        if (req_current.op == OP_WRITE) begin
          req_current.writer = writer_next;
          writer_next++;
          model.write_issue(req_current.line(), req_current.address[4], req_current.wstrb, req_current.wdata, stamp,
                            req_current.writer);
        end
        last_progress = cycle;
        req_current = null;
      end
    end else begin
      req_valid = 0;
      req_op = 0;
      req_addr = 0;
      req_core = 0;
      req_part = 0;
      req_txn = 0;
      req_wdata = 0;
      req_wstrb = 0;
    end

    // wbk channel, two beats of a line
    if (wbk_beat < 0 && wbk_queue.size() > 0 && !wbk_hold_low && !chance(wbk_gap_percent)) begin
      wbk_current = wbk_queue.pop_front();
      wbk_beat = 0;
    end
    if (wbk_beat >= 0 && (wbk_beat == 1 || !chance(wbk_gap_percent) || wbk_valid)) begin
      wbk_valid = 1;
      wbk_addr = beat_address(wbk_current.line, 1'(wbk_beat));
      wbk_core = wbk_current.core;
      wbk_part = wbk_current.part;
      wbk_data = wbk_current.data[128*wbk_beat +: 128];
      wbk_dirty = wbk_current.dirty;
      wbk_last = 1'(wbk_beat);
      if (wbk_ready === 1'b1) begin
        last_progress = cycle;
        if (wbk_beat == 1) begin
          wbk_last_at = stamp;
          wbk_beat = -1;
        end else begin
          wbk_beat = 1;
        end
      end
    end else begin
      wbk_valid = 0;
      wbk_addr = 0;
      wbk_data = 0;
      wbk_last = 0;
      wbk_dirty = 0;
      wbk_core = 0;
      wbk_part = 0;
    end

    // mem_fill channel, the two beats of a fill back to back, fills in any order
    if (fill_slot < 0 && !chance(fill_gap_percent)) begin
      int start;
      start = below(8);
      for (int step = 0; step < 8 && fill_slot < 0; step++) begin
        int slot;
        slot = (start + step) % 8;
        if (slot_busy[slot] && slot_ready[slot] <= stamp) begin
          fill_slot = slot;
          fill_beat = 0;
        end
      end
    end
    // A stray beat 0 goes between the two beats of a fill. The test arms it while no fill is
    // under way, so that the beat 1 it goes ahead of has not been offered yet.
    if (fill_slot >= 0 && fill_beat == 1 && stray_fill_id >= 0) begin
      mem_fill_valid = 1;
      mem_fill_id = 3'(stray_fill_id);
      mem_fill_data = stray_fill_data;
      mem_fill_err = 0;
      mem_fill_last = 0;
      if (mem_fill_ready === 1'b1) begin
        last_progress = cycle;
        stray_fill_id = -1;
      end
    end else if (fill_slot >= 0) begin
      mem_fill_valid = 1;
      mem_fill_id = 3'(fill_slot);
      mem_fill_data = slot_data[fill_slot][128*fill_beat +: 128];
      mem_fill_err = slot_bad[fill_slot][fill_beat];
      mem_fill_last = 1'(fill_beat);
      if (mem_fill_ready === 1'b1) begin
        last_progress = cycle;
        if (mem_fill_err) begin
          model.set_beat_errors(slot_line[fill_slot], 1'(fill_beat), 1, 0);
        end
        if (fill_beat == 1) begin
          slot_busy[fill_slot] = 0;
          if (quota_checks && part_of_line.exists(slot_line[fill_slot])) begin
            open_misses[part_of_line[slot_line[fill_slot]]]--;
          end
          fill_slot = -1;
        end else begin
          fill_beat = 1;
        end
      end
    end else begin
      mem_fill_valid = 0;
      mem_fill_id = 0;
      mem_fill_data = 0;
      mem_fill_err = 0;
      mem_fill_last = 0;
    end

    // cores at work
    if (traffic_on) begin
      for (int core = 0; core < 4; core++) begin
        core_activity(core);
      end
    end

    // watchdog, while anything waits
    if (idle() && rsp_valid !== 1'b1 && snp_valid !== 1'b1 && mem_rd_valid !== 1'b1 && mem_wb_valid !== 1'b1) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > watchdog_limit) begin
      fail($sformatf("no transfer on any channel for %0d cycles", watchdog_limit));
    end
    if (cycle % 512 == 0) begin
      for (int core = 0; core < 4; core++) begin
        for (int txn = 0; txn < txn_limit; txn++) begin
          if (outstanding[core][txn] != null && cycle - outstanding[core][txn].accepted > request_age_limit) begin
            fail($sformatf("core %0d txn %0d (op %0d line %h) has waited %0d cycles for its response", core, txn,
                           outstanding[core][txn].op, outstanding[core][txn].address, request_age_limit));
          end
        end
      end
      if (cycle % 4096 == 0) begin
        foreach (model.lines[line]) begin
          model.lines[line].prune(cycle - request_age_limit);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b1 && !failed) begin
      clock_step();
    end
  end

  // Every core-domain agent restarts when rst_n falls
  always @(negedge rst_n) begin
    if (model != null) begin
      in_core_reset = 1;
      core_domain_clear();
    end
  end

  always @(posedge rst_n) begin
    in_core_reset = 0;
  end

  // Outputs stay quiet while the core domain is in reset
  always @(negedge clk) begin
    if (rst_n === 1'b0 && model != null && cycle > 2) begin
      if (req_ready === 1'b1 || wbk_ready === 1'b1 || mem_fill_ready === 1'b1) begin
        fail("an input channel is ready while rst_n is low");
      end
      if (rsp_valid === 1'b1 || snp_valid === 1'b1 || mem_rd_valid === 1'b1 || mem_wb_valid === 1'b1) begin
        fail("an output channel offers a transfer while rst_n is low");
      end
    end
  end

  // AHB-Lite master, one transfer at a time, each phase held through wait states
  bit ahb_busy;

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] value, output bit [31:0] read_value);
    ahb_access(0, write, address, value, read_value);
  endtask

  // Address phase driven at once when now is set, else at the next falling edge
  task automatic ahb_transfer_now(input bit write, input bit [11:0] address, input bit [31:0] value,
                                  output bit [31:0] read_value);
    ahb_access(1, write, address, value, read_value);
  endtask

  task automatic ahb_access(input bit now, input bit write, input bit [11:0] address, input bit [31:0] value,
                            output bit [31:0] read_value);
    int waits;
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    if (!now) begin
      @(negedge hclk);
    end
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 200) fail("AHB address phase never accepted");
    end
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write ? value : 32'b0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 200) fail("AHB data phase never completed");
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB %s of %h answered with hresp %b", write ? "write" : "read", address, ahb_hresp));
    end
    read_value = ahb_hrdata;
    if (write) begin
      model.registers.write(address, value);
    end
    @(negedge hclk);
    ahb_hwdata = 0;
    ahb_busy = 0;
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    ahb_transfer(1, address, value, ignored);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] value);
    ahb_transfer(0, address, 0, value);
  endtask

  task automatic ahb_check(input bit [11:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit known;
    ahb_read(address, value);
    expected = model.registers.expected(address, known);
    if (known && value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic bit idle();
    if (req_current != null || timed_queue.size() > 0 || wbk_beat >= 0 || wbk_queue.size() > 0 || fill_slot >= 0) begin
      return 0;
    end
    for (int core = 0; core < 4; core++) begin
      if (send_queue[core].size() > 0 || outstanding_count[core] > 0) begin
        return 0;
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_busy[slot]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // All requests answered and every channel drained
  task automatic quiesce(int settle = 60);
    longint start;
    start = cycle;
    traffic_on = 0;
    forever begin
      int quiet;
      quiet = 0;
      while (quiet < settle) begin
        @(negedge clk);
        if (idle() && rsp_valid !== 1'b1 && snp_valid !== 1'b1 && mem_rd_valid !== 1'b1 && mem_wb_valid !== 1'b1) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (cycle - start > request_age_limit) begin
          fail("the slice did not drain");
        end
      end
      break;
    end
  endtask

  task automatic wait_request(bench_request request);
    longint start;
    start = cycle;
    while (!request.done && !request.dropped) begin
      @(negedge clk);
      if (cycle - start > request_age_limit) begin
        fail($sformatf("request of core %0d to %h not answered", request.core, request.address));
      end
    end
  endtask

  // One request, waited for
  task automatic access(int core, bit [1:0] op, bit [35:0] address, int part, bit [127:0] wdata, bit [15:0] wstrb,
                        output bench_request request);
    request = new_request(core, op, address, part, wdata, wstrb);
    book(request);
    wait_request(request);
  endtask

  // A read, and whether it went to memory
  task automatic read_line(int core, line_t line, int part, bit unique_access, output bit missed);
    bench_request request;
    int reads_before;
    reads_before = read_count(line);
    access(core, unique_access ? OP_RD_UNIQUE : OP_RD_SHARED, beat_address(line, 0), part, 0, 0, request);
    missed = read_count(line) != reads_before;
  endtask

  task automatic write_bytes(int core, line_t line, bit beat, int part, bit [127:0] data, bit [15:0] strobe);
    bench_request request;
    access(core, OP_WRITE, beat_address(line, beat), part, data, strobe, request);
  endtask

  // The unique holder of a line gives it back
  function automatic void release_unique(line_t line);
    llc_ref_line record;
    record = model.get(line);
    for (int core = 0; core < 4; core++) begin
      if (record.core_state[core] == CORE_U) begin
        writeback_t writeback;
        writeback.line = line;
        writeback.core = 2'(core);
        writeback.part = record.copy_part[core];
        writeback.data = record.copy_data[core];
        writeback.dirty = record.copy_dirty;
        wbk_queue.push_back(writeback);
        record.core_state[core] = CORE_I;
        record.recall_allowed[core] = 1;
      end
    end
  endfunction

  // Cached copies at rest agree with the model, and every line reads back
  task automatic final_check(bit read_back);
    quiesce();
    foreach (model.lines[line]) begin
      llc_ref_line record;
      record = model.lines[line];
      for (int core = 0; core < 4; core++) begin
        if (record.core_state[core] != CORE_I && !record.copy_damaged[core]
            && record.copy_data[core] != record.current_line()) begin
          fail($sformatf("core %0d holds line %h with data that is no longer current", core, address_of(line)));
        end
      end
    end
    if (read_back) begin
      line_t touched[$];
      foreach (model.lines[line]) begin
        touched.push_back(line);
      end
      foreach (touched[index]) begin
        llc_ref_line record;
        int reader;
        record = model.get(touched[index]);
        reader = below(4);
        if (record.core_state[reader] == CORE_U || record.reading[reader]) begin
          reader = (reader + 1) % 4;
        end
        if (record.core_state[reader] != CORE_U) begin
          bench_request request;
          request = new_request(reader, OP_RD_SHARED, beat_address(touched[index], 0), below(4), 0, 0);
          record.reading[reader] = 1;
        end
      end
      quiesce();
    end
  endtask

  // Registers that the bench set read back as set
  task automatic check_registers();
    ahb_check(REG_WAY_MASK);
    ahb_check(REG_MISS_QUOTA);
    ahb_check(REG_WB_QUOTA);
    ahb_check(REG_OCC_QUOTA01);
    ahb_check(REG_OCC_QUOTA23);
    ahb_check(REG_IRQ_ENABLE);
    ahb_check(REG_QUOTA_REFUSED);
    ahb_check(12'h048);
    ahb_check(12'h100);
    ahb_check(12'hFFC);
  endtask

  // Status agrees with the counts and quotas it is built from
  task automatic check_status();
    bit [31:0] count01;
    bit [31:0] count23;
    bit [31:0] status;
    bit [31:0] irq_status;
    bit [3:0] over;
    int total;
    wait_hclk(40);
    ahb_read(REG_OCC_COUNT01, count01);
    ahb_read(REG_OCC_COUNT23, count23);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_STATUS, irq_status);
    for (int part = 0; part < 4; part++) begin
      int count;
      count = (part < 2) ? count01[16*(part % 2) +: 11] : count23[16*(part % 2) +: 11];
      total += count;
      over[part] = count >= model.registers.occ_quota_of(part);
    end
    if (total > LINES) begin
      fail($sformatf("occupancy counts add up to %0d lines", total));
    end
    if (status[3:0] != over) begin
      fail($sformatf("STATUS over_quota %b, expected %b from the counts", status[3:0], over));
    end
    if (status[4] != 1'b1) begin
      fail("STATUS ready is 0 in a quiet slice");
    end
    if (status[31:5] != 0) begin
      fail($sformatf("STATUS reserved bits read %h", status));
    end
    if (irq_status[2] != |over) begin
      fail("IRQ_STATUS over quota bit disagrees with STATUS");
    end
  endtask

  // Wait until the core domain holds the configuration
  task automatic wait_ready();
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[4]) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail("STATUS ready never rose");
      end
    end
    wait_hclk(30);
  endtask

  // Error interrupts enabled for the whole run, so that an error logged with nothing injected
  // fails at once. Bit 2 is left to the tests that set it, and hresetn clears the enable.
  bit irq_watch = 0;

  task automatic watch_irq();
    configure(REG_IRQ_ENABLE, 32'h3);
    irq_watch = 1;
  endtask

  always @(negedge hclk) begin
    if (irq_watch && hresetn === 1'b1 && ahb_irq !== 1'b0 && model.registers.irq_enable[2] == 1'b0) begin
      fail("ahb_irq asserted with no error injected");
    end
  end

  // Configuration write, then time for it to cross
  task automatic configure(bit [11:0] address, bit [31:0] value);
    ahb_write(address, value);
    wait_hclk(40);
  endtask

  // reset sequences
  task automatic start_resets();
    rst_n = 0;
    hresetn = 0;
    in_core_reset = 1;
    core_domain_clear();
    model.registers.defaults();
    wait_cycles(8);
    @(negedge hclk);
    hresetn = 1;
    #(period_ns * 0.3);
    rst_n = 1;
    wait_hclk(3);
    in_core_reset = 0;
    last_progress = cycle;
    wait_ready();
  endtask

  // core reset asserted at a point inside the first half of a clk cycle
  task automatic pulse_core_reset(int cycles_low);
    @(posedge clk);
    #(period_ns * (0.1 + 0.3 * real'(below(100)) / 100.0));
    rst_n = 0;
    #(period_ns * cycles_low);
    rst_n = 1;
    last_progress = cycle;
  endtask

  task automatic pulse_fabric_reset(int cycles_low);
    #(real'(below(1000)) / 100.0);
    hresetn = 0;
    model.registers.defaults();
    #(20.0 * cycles_low);
    hresetn = 1;
    wait_hclk(3);
  endtask

  // Settings for plain traffic
  function automatic void traffic_defaults();
    issue_percent = 20;
    write_percent = 30;
    unique_percent = 30;
    reserved_permille = 5;
    store_percent = 50;
    evict_percent = 10;
    drop_percent = 5;
    part_from_line = 0;
    fixed_part = -1;
    max_outstanding = 8;
    core_enable = 4'hF;
    rsp_stall_percent = 10;
    snp_stall_percent = 20;
    mem_rd_stall_percent = 10;
    mem_wb_stall_percent = 10;
    req_gap_percent = 10;
    wbk_gap_percent = 10;
    fill_gap_percent = 10;
    rsp_hold_low = 0;
    snp_hold_low = 0;
    mem_rd_hold_low = 0;
    mem_wb_hold_low = 0;
    wbk_hold_low = 0;
    snp_ready_delay = 0;
    latency_min = 12;
    latency_max = 60;
  endfunction

  function automatic void no_backpressure();
    rsp_stall_percent = 0;
    snp_stall_percent = 0;
    mem_rd_stall_percent = 0;
    mem_wb_stall_percent = 0;
    req_gap_percent = 0;
    wbk_gap_percent = 0;
    fill_gap_percent = 0;
  endfunction

  // A pool of lines over a few sets, so that sets overflow and lines meet
  function automatic void make_pool(int sets, int tags, int first_set);
    pool.delete();
    for (int set = 0; set < sets; set++) begin
      for (int tag = 0; tag < tags; tag++) begin
        pool.push_back(line_at(tag * 7 + 3, (first_set + set * 37) % 256));
      end
    end
  endfunction

  // Random mask and quota values with no zero field
  function automatic bit [15:0] random_fields(int limit);
    bit [15:0] value;
    for (int part = 0; part < 4; part++) begin
      value[4*part +: 4] = 4'(1 + below(limit));
    end
    return value;
  endfunction

  // Configuration moves while traffic runs
  task automatic shuffle_configuration();
    case (below(6))
      0: ahb_write(REG_WAY_MASK, {16'b0, random_fields(15)});
      1: ahb_write(REG_MISS_QUOTA, {16'b0, random_fields(15)});
      2: ahb_write(REG_WB_QUOTA, {16'b0, random_fields(6)});
      3: ahb_write(REG_OCC_QUOTA01, {5'b0, 11'(below(300)), 5'b0, 11'(below(300))});
      4: ahb_write(REG_WAY_MASK, {16'b0, random_fields(15)} & 16'hF0FF);
      default: ahb_write(REG_MISS_QUOTA, 32'h0000_1111);
    endcase
  endtask

  task automatic run_traffic(int cycles, bit move_configuration);
    longint stop;
    stop = cycle + cycles;
    traffic_on = 1;
    while (cycle < stop) begin
      if (move_configuration && chance(50)) begin
        shuffle_configuration();
        ahb_check(REG_WAY_MASK);
        ahb_check(REG_MISS_QUOTA);
        ahb_check(REG_WB_QUOTA);
      end
      wait_cycles(200 + below(400));
    end
    traffic_on = 0;
  endtask

  `include "ucluelet_llc_tests.svh"

  // ports and bench state at the start of a test
  function automatic void bench_defaults();
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    hresetn = 0;
    req_valid = 0;
    req_op = 0;
    req_addr = 0;
    req_core = 0;
    req_part = 0;
    req_txn = 0;
    req_wdata = 0;
    req_wstrb = 0;
    wbk_valid = 0;
    wbk_addr = 0;
    wbk_core = 0;
    wbk_part = 0;
    wbk_data = 0;
    wbk_dirty = 0;
    wbk_last = 0;
    rsp_ready = 0;
    snp_ready = 0;
    mem_rd_ready = 0;
    mem_fill_valid = 0;
    mem_fill_data = 0;
    mem_fill_id = 0;
    mem_fill_err = 0;
    mem_fill_last = 0;
    mem_wb_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    ahb_busy = 0;
    traffic_on = 0;
    req_current = null;
    wbk_beat = -1;
    fill_slot = -1;
    fill_beat = 0;
    stray_fill_id = -1;
    wbk_last_at = 0;
    writer_next = 1;
    quota_checks = 0;
    response_beats = 0;
    responses = 0;
    snoops = 0;
    last_progress = 0;
    watchdog_limit = 6000;
    request_age_limit = 20000;
    for (int part = 0; part < 4; part++) begin
      miss_limit[part] = MSHRS;
    end
  endfunction

  // run
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "partitions": test_partitions();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_minimum": test_reset_minimum();
      "review_pipeline": test_review_pipeline();
      "review_coherence": test_review_coherence();
      "quotas": test_quotas();
      "wake_reservation": test_wake_reservation();
      "own_unique_reads": test_own_unique_reads();
      "victim_error_address": test_victim_error_address();
      "stray_fill_beat": test_stray_fill_beat();
      "ahb_after_reset": test_ahb_after_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string plusarg_test;
    txn_limit = 64;
    random_state = 64'h1234_5678_9abc_def1;
    failed = 0;
    notes = 0;
    in_core_reset = 1;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = mix64(64'(seed) ^ 64'hA5A5_0F0F_3C3C_9696);
    slice_bits = 2'(seed);
    bench_defaults();
    traffic_defaults();
    core_domain_clear();
    start_resets();
    if (test_name != "errors") begin
      watch_irq();
    end
    run_test();

    // Further tests of the run, each after both resets
    if ($value$plusargs("also=%s", also_names) && !failed) begin
      while (also_names.len() > 0 && !failed) begin
        comma = 0;
        while (comma < also_names.len() && also_names[comma] != ",") begin
          comma++;
        end
        test_name = also_names.substr(0, comma - 1);
        also_names = (comma < also_names.len()) ? also_names.substr(comma + 1, also_names.len() - 1) : "";
        bench_defaults();
        traffic_defaults();
        core_domain_clear();
        start_resets();
        run_test();
      end
    end
    if (!failed) begin
      $display("responses %0d, beats %0d, snoops %0d, notes %0d", responses, response_beats, snoops, notes);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Overall time limit of a run
  initial begin
    #(20_000_000.0);
    fail("run time limit reached");
  end

endmodule
