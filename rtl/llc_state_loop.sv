// The state loop reads the state of a set in P2 and writes its next state in P3, one operation per
// cycle. The read of operation n is sampled on the edge that writes the state of n-2 and before
// the write of n-1, so both of those writes are held in bypass registers and picked by set compares
// registered in P2. In P3 the loop decides serve, miss, recall or replay, picks the victim within the
// partition's way mask and encodes the next state into port B of both state macros.
module llc_state_loop
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  output logic sweep_done,
  output logic [7:0] sweep_set,

  input  pipe_op_t op_p1,
  output pipe_op_t op_p2,
  output pipe_op_t op_p3,

  input  logic [15:0] way_mask,

  // lookup, registered at the end of P2
  input  logic [3:0] tag_match,
  input  logic [3:0] tag_corrected,
  input  logic [3:0] tag_uncorrectable,
  input  logic [3:0][5:0] tag_syndrome,
  input  logic [3:0][22:0] tag_value,

  // address compares, registered for P3
  input  logic line_in_mshr,
  input  logic line_in_recall,
  input  logic line_in_writeback,
  input  logic line_in_snoop,
  input  logic same_line_1,
  input  logic same_line_2,

  // free resources, current registers
  input  logic mshr_available,
  input  logic [3:0] miss_quota_full,
  input  logic writeback_available,
  input  logic [3:0] writeback_quota_full,
  input  logic snoop_available,

  output decision_t decision
);

  logic [7:0] sweep_count;
  logic sweeping;

  // bypass and history
  set_state_t written_1;
  set_state_t written_2;
  logic bypass_1;
  logic bypass_2;
  logic same_set_3;
  logic [7:0] set_p4;
  logic [7:0] set_p5;
  logic valid_p4;
  logic valid_p5;
  logic merge_p4;
  logic merge_p5;
  logic merge_p6;
  logic [1:0] merge_way_p4;
  logic [1:0] merge_way_p5;
  logic [1:0] merge_way_p6;
  logic allocate_miss_p4;
  logic allocate_miss_p5;
  logic allocate_recall_p4;
  logic allocate_recall_p5;
  logic writeback_own_p4;
  logic writeback_own_p5;
  logic snoop_own_p4;
  logic snoop_own_p5;
  logic [3:0] mask_p3;

  // state macros
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] read_state_0;
  logic [19:0] read_state_1;
  logic write_enable;
  logic [7:0] write_address;
  logic [31:0] write_data_0;
  logic [31:0] write_data_1;

  set_state_t current;
  set_state_t next;

  // P3 decode
  logic [3:0] valid_way;
  logic [3:0] pending_way;
  logic [3:0] hit;
  logic hit_any;
  logic hit_pending;
  logic [1:0] hit_way;
  way_state_t hit_state;
  logic [3:0] merging;
  logic hit_merging;
  logic [3:0] core_bit;
  logic [3:0] candidates;
  logic [3:0] free_candidates;
  logic no_victim;
  logic go_right;
  logic pick_left;
  logic pick_right;
  logic [1:0] plru_way;
  logic [1:0] free_way;
  logic [1:0] victim_way;
  way_state_t victim_state;
  logic [22:0] victim_tag;
  logic victim_tag_error;
  logic [30:0] victim_line;
  logic [30:0] own_line;
  logic victim_dirty;
  logic victim_holders;
  logic victim_unique;

  logic is_request;
  logic is_writeback;
  logic is_fill;
  logic is_reserved;
  logic is_write;
  logic is_unique;
  logic line_busy_mshr;
  logic line_busy_recall;
  logic line_busy_writeback;
  logic line_busy_snoop;
  logic blocked;
  logic hit_unique;
  logic own_unique;
  logic recall_start;
  logic [3:0] other_holders;
  logic [3:0] hit_snoop_mask;
  logic hit_snoop;
  logic hit_serve;
  logic miss;
  logic miss_quota_refused;
  logic writeback_quota_refused;
  logic miss_resources;
  logic miss_start;
  logic writeback_hit;
  logic writeback_to_memory;
  logic [EVENT_COUNT-1:0] wait_events;

  logic write_target;
  logic [1:0] target_way;
  way_state_t target_state;
  way_state_t install_state;
  way_state_t reserve_state;
  way_state_t shared_state;
  way_state_t unique_state;
  way_state_t written_state;
  way_state_t returned_state;
  logic touch;
  logic [2:0] touched_plru;
  logic [3:0] valid_tag_way;
  logic [3:0] corrected_way;
  logic [3:0] uncorrectable_way;
  logic [5:0] first_syndrome;

  // state sweep after reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_count <= 8'd0;
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
      sweeping <= (sweep_count != 8'hFF);
    end
  end

  assign sweep_done = ~sweeping;
  assign sweep_set = sweep_count;

  // P2 and P3 operation registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      op_p2 <= '0;
      op_p3 <= '0;
    end else begin
      op_p2 <= op_p1;
      op_p3 <= op_p2;
    end
  end

  // set compares in P2 with the writes of n-1 and n-2, and the merge of n-3
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bypass_1 <= 1'b0;
      bypass_2 <= 1'b0;
      same_set_3 <= 1'b0;
      mask_p3 <= 4'd0;
    end else begin
      bypass_1 <= op_p2.valid & op_p3.valid & (set_of(op_p2.address) == set_of(op_p3.address));
      bypass_2 <= op_p2.valid & valid_p4 & (set_of(op_p2.address) == set_p4);
      same_set_3 <= op_p2.valid & valid_p5 & (set_of(op_p2.address) == set_p5);
      mask_p3 <= way_mask[4*op_p2.part +: 4];
    end
  end

  // history of the two previous operations
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      set_p4 <= 8'd0;
      set_p5 <= 8'd0;
      valid_p4 <= 1'b0;
      valid_p5 <= 1'b0;
      merge_p4 <= 1'b0;
      merge_p5 <= 1'b0;
      merge_p6 <= 1'b0;
      merge_way_p4 <= 2'd0;
      merge_way_p5 <= 2'd0;
      merge_way_p6 <= 2'd0;
      allocate_miss_p4 <= 1'b0;
      allocate_miss_p5 <= 1'b0;
      allocate_recall_p4 <= 1'b0;
      allocate_recall_p5 <= 1'b0;
      writeback_own_p4 <= 1'b0;
      writeback_own_p5 <= 1'b0;
      snoop_own_p4 <= 1'b0;
      snoop_own_p5 <= 1'b0;
    end else begin
      set_p4 <= set_of(op_p3.address);
      set_p5 <= set_p4;
      valid_p4 <= op_p3.valid;
      valid_p5 <= valid_p4;
      merge_p4 <= decision.merge;
      merge_p5 <= merge_p4;
      merge_p6 <= merge_p5;
      merge_way_p4 <= decision.way;
      merge_way_p5 <= merge_way_p4;
      merge_way_p6 <= merge_way_p5;
      allocate_miss_p4 <= decision.allocate_miss;
      allocate_miss_p5 <= allocate_miss_p4;
      allocate_recall_p4 <= decision.allocate_recall;
      allocate_recall_p5 <= allocate_recall_p4;
      writeback_own_p4 <= decision.writeback_own;
      writeback_own_p5 <= writeback_own_p4;
      snoop_own_p4 <= decision.snoop & ~decision.allocate_miss;
      snoop_own_p5 <= snoop_own_p4;
    end
  end

  // state macros, port A reads for P1, port B writes from P3
  assign write_enable = sweeping | op_p3.valid;
  assign write_address = sweeping ? sweep_count : set_of(op_p3.address);
  assign write_data_0 = sweeping ? 32'd0 : {9'd0, next.plru, next.way[1], next.way[0]};
  assign write_data_1 = sweeping ? 32'd0 : {12'd0, next.way[3], next.way[2]};

  llc_sram_2p_256x32 state_0 (
    .clk(clk),
    .read_enable(op_p1.valid),
    .read_address(set_of(op_p1.address)),
    .read_data(read_data_0),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data_0)
  );

  llc_sram_2p_256x32 state_1 (
    .clk(clk),
    .read_enable(op_p1.valid),
    .read_address(set_of(op_p1.address)),
    .read_data(read_data_1),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data_1)
  );

  // read data registered at the macro pins
  always_ff @(posedge clk) begin
    read_state_0 <= read_data_0[22:0];
    read_state_1 <= read_data_1[19:0];
  end

  // bypass registers hold the last two writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_1 <= '0;
      written_2 <= '0;
    end else begin
      written_1 <= next;
      written_2 <= written_1;
    end
  end

  // state select
  always_comb begin
    if (bypass_1) begin
      current = written_1;
    end else if (bypass_2) begin
      current = written_2;
    end else begin
      current.plru = read_state_0[22:20];
      current.way[0] = read_state_0[9:0];
      current.way[1] = read_state_0[19:10];
      current.way[2] = read_state_1[9:0];
      current.way[3] = read_state_1[19:10];
    end
  end

  // way decode
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid_way[w] = current.way[w].valid;
      pending_way[w] = (current.way[w].coherence == COH_P);
    end
  end

  assign hit = tag_match & valid_way;
  assign hit_any = |hit;
  assign hit_pending = |(tag_match & pending_way);
  assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

  always_comb begin
    hit_state = '0;
    for (int w = 0; w < 4; w++) begin
      hit_state = hit_state | (hit[w] ? current.way[w] : '0);
    end
  end

  // ways with a partial-write merge in flight from n-1, n-2 and n-3
  always_comb begin
    merging = 4'd0;
    merging[merge_way_p4] = merging[merge_way_p4] | (merge_p4 & bypass_1);
    merging[merge_way_p5] = merging[merge_way_p5] | (merge_p5 & bypass_2);
    merging[merge_way_p6] = merging[merge_way_p6] | (merge_p6 & same_set_3);
  end

  assign hit_merging = |(hit & merging);

  // victim: an invalid way first, else the PLRU choice, never P or merging
  assign candidates = mask_p3 & ~pending_way & ~merging;
  assign free_candidates = candidates & ~valid_way;
  assign no_victim = ~|candidates;
  assign go_right = (|candidates[3:2]) & (current.plru[0] | ~|candidates[1:0]);
  assign pick_left = candidates[1] & (current.plru[1] | ~candidates[0]);
  assign pick_right = candidates[3] & (current.plru[2] | ~candidates[2]);
  assign plru_way = go_right ? {1'b1, pick_right} : {1'b0, pick_left};

  always_comb begin
    if (free_candidates[0]) begin
      free_way = 2'd0;
    end else if (free_candidates[1]) begin
      free_way = 2'd1;
    end else if (free_candidates[2]) begin
      free_way = 2'd2;
    end else begin
      free_way = 2'd3;
    end
  end

  assign victim_way = (|free_candidates) ? free_way : plru_way;
  assign victim_state = current.way[victim_way];
  assign victim_tag = tag_value[victim_way];
  assign victim_tag_error = tag_uncorrectable[victim_way];
  assign victim_line = line_from_tag(victim_tag, set_of(op_p3.address));
  assign own_line = line_of(op_p3.address);
  // A victim whose tag is uncorrectable has no trustworthy address, so it is dropped without a
  // writeback or a snoop and only the error log reports it.
  assign victim_dirty = victim_state.valid & victim_state.dirty & ~victim_tag_error;
  assign victim_holders = victim_state.valid & (|victim_state.presence) & ~victim_tag_error;
  assign victim_unique = victim_state.valid & (victim_state.coherence == COH_U) & ~victim_tag_error;

  // operation decode
  assign is_request = op_p3.valid & (op_p3.kind == KIND_REQUEST);
  assign is_writeback = op_p3.valid & (op_p3.kind == KIND_WRITEBACK);
  assign is_fill = op_p3.valid & (op_p3.kind == KIND_FILL);
  assign is_reserved = op_p3.opcode == OP_RESERVED;
  assign is_write = op_p3.opcode == OP_WRITE;
  assign is_unique = op_p3.opcode == OP_RD_UNIQUE;
  assign core_bit = 4'd1 << op_p3.core;

  // line hazards, with the allocations of n-1 and n-2 bypassed
  assign line_busy_mshr = line_in_mshr | (same_line_1 & allocate_miss_p4) | (same_line_2 & allocate_miss_p5);
  assign line_busy_recall = line_in_recall | (same_line_1 & allocate_recall_p4) | (same_line_2 & allocate_recall_p5);
  assign line_busy_writeback = line_in_writeback | (same_line_1 & writeback_own_p4) | (same_line_2 & writeback_own_p5);
  // A response must not overtake a snoop of its line that has not left yet.
  assign line_busy_snoop = line_in_snoop | (same_line_1 & snoop_own_p4) | (same_line_2 & snoop_own_p5);
  assign blocked = line_busy_mshr | line_busy_recall | line_busy_writeback | line_busy_snoop | hit_pending | (hit_any & hit_merging);

  // hit outcomes
  assign hit_unique = hit_any & (hit_state.coherence == COH_U);
  assign own_unique = hit_unique & (|(hit_state.presence & core_bit));
  assign recall_start = hit_unique & mshr_available & snoop_available;
  assign other_holders = hit_state.presence & ~core_bit;
  assign hit_snoop_mask = is_write ? hit_state.presence : other_holders;
  assign hit_snoop = (is_write | is_unique) & (|hit_snoop_mask);
  assign hit_serve = hit_any & ~hit_unique & (~hit_snoop | snoop_available);

  // miss outcomes
  assign miss = ~hit_any & ~hit_pending;
  assign miss_quota_refused = miss_quota_full[op_p3.part];
  assign writeback_quota_refused = victim_dirty & writeback_quota_full[op_p3.part];
  assign miss_resources = mshr_available & ~miss_quota_refused & ~no_victim & (~victim_dirty | (writeback_available & ~writeback_quota_refused)) & (~victim_holders | snoop_available);
  assign miss_start = miss & miss_resources;

  // core writeback outcomes
  assign writeback_hit = own_unique;
  assign writeback_to_memory = ~own_unique;

  // wake events for a replay
  always_comb begin
    wait_events = '0;
    wait_events[EVENT_MSHR] = line_busy_mshr | hit_pending | (hit_unique & ~mshr_available) | (miss & (~mshr_available | miss_quota_refused | no_victim));
    wait_events[EVENT_RECALL] = line_busy_recall | hit_pending | recall_start;
    wait_events[EVENT_MERGE] = (hit_any & hit_merging) | (miss & no_victim);
    wait_events[EVENT_DRAIN] = line_busy_writeback | (miss & victim_dirty & (~writeback_available | writeback_quota_refused));
    wait_events[EVENT_SNOOP] = line_busy_snoop | (hit_unique & ~snoop_available) | (hit_any & hit_snoop & ~snoop_available) | (miss & victim_holders & ~snoop_available);
  end

  // next state of the target way
  always_comb begin
    install_state.valid = 1'b1;
    install_state.dirty = is_write;
    install_state.coherence = is_write ? COH_I : (is_unique ? COH_U : COH_S);
    install_state.owner = op_p3.part;
    install_state.presence = is_write ? 4'd0 : core_bit;

    reserve_state.valid = 1'b0;
    reserve_state.dirty = 1'b0;
    reserve_state.coherence = COH_P;
    reserve_state.owner = op_p3.part;
    reserve_state.presence = 4'd0;

    shared_state = hit_state;
    shared_state.coherence = COH_S;
    shared_state.presence = hit_state.presence | core_bit;

    unique_state = hit_state;
    unique_state.coherence = COH_U;
    unique_state.presence = core_bit;

    written_state = hit_state;
    written_state.dirty = 1'b1;
    written_state.coherence = COH_I;
    written_state.presence = 4'd0;

    returned_state = hit_state;
    returned_state.dirty = hit_state.dirty | op_p3.writeback_dirty;
    returned_state.coherence = COH_I;
    returned_state.presence = 4'd0;
  end

  always_comb begin
    write_target = 1'b0;
    target_way = hit_way;
    target_state = hit_state;
    touch = 1'b0;
    if (is_fill) begin
      write_target = 1'b1;
      target_way = op_p3.fill_way;
      target_state = install_state;
      touch = 1'b1;
    end else if (is_writeback) begin
      write_target = writeback_hit;
      target_state = returned_state;
    end else if (is_request & ~is_reserved & ~blocked) begin
      if (miss) begin
        write_target = miss_start;
        target_way = victim_way;
        target_state = reserve_state;
      end else begin
        write_target = hit_serve;
        touch = hit_serve;
        if (is_write) begin
          target_state = written_state;
        end else if (is_unique) begin
          target_state = unique_state;
        end else begin
          target_state = shared_state;
        end
      end
    end
  end

  always_comb begin
    touched_plru = current.plru;
    touched_plru[0] = ~target_way[1];
    if (target_way[1]) begin
      touched_plru[2] = ~target_way[0];
    end else begin
      touched_plru[1] = ~target_way[0];
    end
  end

  always_comb begin
    next = current;
    if (write_target) begin
      next.way[target_way] = target_state;
    end
    if (touch) begin
      next.plru = touched_plru;
    end
  end

  // tag errors count only for ways that hold or reserve a line
  assign valid_tag_way = valid_way | pending_way;
  assign corrected_way = tag_corrected & valid_tag_way;
  assign uncorrectable_way = tag_uncorrectable & valid_tag_way;

  always_comb begin
    first_syndrome = 6'd0;
    for (int w = 3; w >= 0; w--) begin
      if (corrected_way[w] | uncorrectable_way[w]) begin
        first_syndrome = tag_syndrome[w];
      end
    end
  end

  // outcome
  always_comb begin
    decision = '0;
    decision.way = target_way;
    decision.recall_line = own_line;
    decision.writeback_line = own_line;
    decision.snoop_line = own_line;
    decision.tag_syndrome = {2'd0, first_syndrome};
    decision.tag_corrected = (is_request | is_writeback) & (|corrected_way);
    decision.tag_uncorrectable = (is_request | is_writeback) & (|uncorrectable_way);

    if (is_fill) begin
      decision.serve = 1'b1;
      decision.write_line = 1'b1;
      decision.fill_response = ~is_write;
      decision.fill_merge = is_write;
      decision.ack = is_write;
      decision.install = 1'b1;
      decision.fill_done = 1'b1;
    end

    if (is_writeback) begin
      decision.write_line = writeback_hit;
      decision.reservation_release = writeback_hit;
      decision.allocate_writeback = writeback_to_memory;
      decision.writeback_own = writeback_to_memory;
    end

    if (is_request & is_reserved) begin
      decision.serve = 1'b1;
      decision.ack = 1'b1;
      decision.ack_error = 1'b1;
    end

    if (is_request & ~is_reserved) begin
      if (blocked) begin
        decision.replay = 1'b1;
      end else if (hit_unique) begin
        decision.replay = 1'b1;
        decision.allocate_recall = recall_start;
        decision.snoop = recall_start;
        decision.snoop_op = SNOOP_RECALL;
        decision.snoop_mask = hit_state.presence;
      end else if (hit_any) begin
        decision.replay = ~hit_serve;
        decision.serve = hit_serve;
        decision.read_line = hit_serve & ~is_write;
        decision.read_response = hit_serve & ~is_write;
        decision.write_beat = hit_serve & is_write;
        decision.merge = hit_serve & is_write & op_p3.partial;
        decision.ack = hit_serve & is_write;
        decision.snoop = hit_serve & hit_snoop;
        decision.snoop_op = SNOOP_INVALIDATE;
        decision.snoop_mask = hit_snoop_mask;
        decision.snoop_hold = hit_serve & hit_snoop;
      end else begin
        decision.replay = ~miss_start;
        decision.allocate_miss = miss_start;
        decision.victim_recall = miss_start & victim_unique;
        decision.recall_line = victim_line;
        decision.read_line = miss_start & victim_dirty;
        decision.victim_writeback = miss_start & victim_dirty;
        decision.allocate_writeback = miss_start & victim_dirty;
        decision.writeback_line = victim_line;
        decision.snoop = miss_start & victim_holders;
        decision.snoop_op = victim_unique ? SNOOP_RECALL : SNOOP_INVALIDATE;
        decision.snoop_mask = victim_state.presence;
        decision.snoop_line = victim_line;
        decision.evict = miss_start & victim_state.valid;
        decision.evict_owner = victim_state.owner;
        decision.quota_refused[op_p3.part] = miss & (miss_quota_refused | writeback_quota_refused);
      end
      decision.wait_events = wait_events;
      decision.release_credit = ~decision.serve;
    end
  end

endmodule
