// Ucluelet-LLC slice
module ucluelet_llc
  import llc_pkg::*;
#(
  parameter int WB_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out,

  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  input  logic [35:0] req_addr,
  input  logic [1:0] req_core,
  input  logic [1:0] req_part,
  input  logic [5:0] req_txn,
  input  logic [127:0] req_wdata,
  input  logic [15:0] req_wstrb,

  input  logic wbk_valid,
  output logic wbk_ready,
  input  logic [35:0] wbk_addr,
  input  logic [1:0] wbk_core,
  input  logic [1:0] wbk_part,
  input  logic [127:0] wbk_data,
  input  logic wbk_dirty,
  input  logic wbk_last,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data,
  output logic [1:0] rsp_core,
  output logic [5:0] rsp_txn,
  output logic rsp_err,
  output logic rsp_last,
  output logic rsp_nocache,

  output logic snp_valid,
  input  logic snp_ready,
  output logic [35:0] snp_addr,
  output logic snp_op,
  output logic [3:0] snp_mask,

  output logic mem_rd_valid,
  input  logic mem_rd_ready,
  output logic [35:0] mem_rd_addr,
  output logic [2:0] mem_rd_id,

  input  logic mem_fill_valid,
  output logic mem_fill_ready,
  input  logic [127:0] mem_fill_data,
  input  logic [2:0] mem_fill_id,
  input  logic mem_fill_err,
  input  logic mem_fill_last,

  output logic mem_wb_valid,
  input  logic mem_wb_ready,
  output logic [35:0] mem_wb_addr,
  output logic [127:0] mem_wb_data,
  output logic mem_wb_err,
  output logic mem_wb_last,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic ahb_irq
);

  localparam int WB_INDEX_BITS = (WB_DEPTH > 1) ? $clog2(WB_DEPTH) : 1;

  logic reset_n;
  logic host_reset_n;

  // configuration and status
  logic config_valid;
  logic [15:0] way_mask;
  logic [15:0] miss_quota;
  logic [15:0] writeback_quota;
  logic [43:0] occupancy_quota;
  logic [7:0] inject_data_mask;
  logic inject_data_arm;
  logic [5:0] inject_tag_mask;
  logic inject_tag_arm;
  logic sweep_done;
  logic [7:0] sweep_set;
  logic enable;
  logic [43:0] occupancy_count;
  logic [3:0] over_quota;
  logic ce_valid;
  logic [1:0] ce_source;
  logic [31:0] ce_address;
  logic [7:0] ce_syndrome;
  logic ue_valid;
  logic [1:0] ue_source;
  logic [31:0] ue_address;
  logic [7:0] ue_syndrome;

  // ingress
  logic request_valid;
  logic [1:0] request_opcode;
  beat_address_t request_address;
  logic [1:0] request_core;
  logic [1:0] request_part;
  logic [5:0] request_txn;
  write_data_t request_data;
  logic request_issue;
  logic writeback_ready_valid;
  logic writeback_entry;
  logic [30:0] writeback_line;
  logic [1:0] writeback_core;
  logic [1:0] writeback_part;
  logic writeback_dirty;
  logic writeback_issue;
  logic writeback_release_valid;
  logic writeback_release_entry;
  logic [1:0][255:0] writeback_line_data;

  // fills
  logic fill_ready_valid;
  logic fill_ready_entry;
  logic [2:0] fill_ready_id;
  logic [1:0] fill_ready_error;
  logic fill_issue;
  logic fill_release_valid;
  logic fill_release_entry;
  logic [1:0][255:0] fill_line_data;
  logic [1:0][1:0] fill_line_error;
  logic [30:0] fill_line;
  logic fill_beat;
  logic [1:0] fill_way;
  logic [1:0] fill_opcode;
  logic [1:0] fill_core;
  logic [1:0] fill_part;
  logic [5:0] fill_txn;
  write_data_t fill_data;

  // pipeline
  pipe_op_t op_p0;
  pipe_op_t op_p1;
  pipe_op_t op_p2;
  pipe_op_t op_p3;
  pipe_op_t op_p4;
  write_data_t data_p1;
  write_data_t data_p4;
  decision_t decision;
  decision_t decision_p4;
  logic [3:0] tag_match;
  logic [3:0] tag_corrected;
  logic [3:0] tag_uncorrectable;
  logic [3:0][5:0] tag_syndrome;
  logic [3:0][22:0] tag_value;
  logic line_in_mshr;
  logic line_in_recall;
  logic line_in_writeback;
  logic line_in_snoop;
  logic [SNOOP_ENTRIES-1:0] snoop_pending;
  logic [SNOOP_ENTRIES-1:0][30:0] snoop_pending_line;
  logic same_line_1;
  logic same_line_2;

  // resources
  logic mshr_available;
  logic [3:0] miss_quota_full;
  logic [MSHR_ENTRIES-1:0] mshr_line_valid;
  logic [MSHR_ENTRIES-1:0][30:0] mshr_line;
  logic [MSHR_ENTRIES-1:0] mshr_recall_valid;
  logic [MSHR_ENTRIES-1:0][30:0] mshr_recall_line;
  logic writeback_available;
  logic [3:0] writeback_quota_full;
  logic [3:0] writeback_reserve_allowed;
  logic snoop_available;
  logic [1:0] snoop_allocate_id;
  logic [WB_INDEX_BITS-1:0] writeback_allocate_index;
  logic [WB_DEPTH-1:0] writeback_entry_valid;
  logic [WB_DEPTH-1:0][30:0] writeback_entry_line;
  logic drain_done;
  logic [1:0] drain_partition;

  // replay
  logic replay_valid;
  pipe_op_t replay_op;
  write_data_t replay_data;
  logic replay_issue;
  logic [3:0] replay_free;
  logic replay_write;
  logic [EVENT_COUNT-1:0] seen_events;
  logic [EVENT_COUNT-1:0] events;
  logic event_mshr;
  logic event_recall;
  logic event_merge;
  logic event_drain;
  logic event_snoop;

  // completion
  logic [1:0] credit_release;
  logic clear_recall;
  logic seal_valid;
  logic [1:0] seal_id;
  logic release_valid;
  logic [1:0] release_id;
  logic response_pop;

  // bank command and beats
  logic command_valid;
  logic [7:0] command_set;
  logic [1:0] command_way;
  logic command_read;
  logic command_write_line;
  logic command_line_source;
  logic command_line_entry;
  logic command_fill_response;
  logic command_fill_merge;
  logic command_write_beat;
  logic command_beat;
  logic [127:0] command_write_data;
  logic [15:0] command_write_strobe;
  logic command_ack;
  logic command_ack_error;
  logic command_inject;
  logic [7:0] command_inject_mask;
  logic [127:0] beat0_data;
  logic beat0_error;
  logic [127:0] beat1_data;
  logic beat1_error;
  logic [1:0] beat0_word_corrected;
  logic [1:0] beat0_word_uncorrectable;
  logic [1:0][7:0] beat0_word_syndrome;
  logic [1:0] beat1_word_corrected;
  logic [1:0] beat1_word_uncorrectable;
  logic [1:0][7:0] beat1_word_syndrome;

  // response queue writes
  logic response_write0_valid;
  logic [127:0] response_write0_data;
  logic response_write0_error;
  logic [1:0] response_write0_core;
  logic [5:0] response_write0_txn;
  logic response_write0_last;
  logic response_write0_hold;
  logic [1:0] response_write0_hold_id;
  logic response_write1_valid;
  logic [127:0] response_write1_data;
  logic response_write1_error;
  logic [1:0] response_write1_core;
  logic [5:0] response_write1_txn;
  logic response_write1_last;
  logic response_write1_hold;
  logic [1:0] response_write1_hold_id;

  // writeback buffer writes
  logic line_write_valid;
  logic [WB_INDEX_BITS-1:0] line_write_index;
  logic [255:0] line_write_data;
  logic beat0_write_valid;
  logic [WB_INDEX_BITS-1:0] beat0_write_index;
  logic [127:0] beat0_write_data;
  logic beat0_write_error;
  logic beat1_write_valid;
  logic [WB_INDEX_BITS-1:0] beat1_write_index;
  logic [127:0] beat1_write_data;
  logic beat1_write_error;

  // test ports until scan insertion
  assign scan_out = 9'd0;

  // The first ECO drives this; the base never serves a line uncached.
  assign rsp_nocache = 1'b0;

  // resets
  llc_reset_sync core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_n)
  );

  llc_reset_sync host_reset (
    .clk(hclk),
    .reset_n_in(hresetn),
    .test_mode(test_mode),
    .reset_n_out(host_reset_n)
  );

  // register block
  llc_reg_block #(
    .WB_DEPTH(WB_DEPTH)
  ) registers (
    .hclk(hclk),
    .hreset_n(host_reset_n),
    .hresetn_pin(hresetn),
    .clk(clk),
    .reset_n(reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .config_valid(config_valid),
    .way_mask(way_mask),
    .miss_quota(miss_quota),
    .wb_quota(writeback_quota),
    .occ_quota(occupancy_quota),
    .inject_data_mask(inject_data_mask),
    .inject_data_arm(inject_data_arm),
    .inject_tag_mask(inject_tag_mask),
    .inject_tag_arm(inject_tag_arm),
    .core_ready(sweep_done),
    .occ_count(occupancy_count),
    .over_quota(over_quota),
    .ce_valid(ce_valid),
    .ce_source(ce_source),
    .ce_address(ce_address),
    .ce_syndrome(ce_syndrome),
    .ue_valid(ue_valid),
    .ue_source(ue_source),
    .ue_address(ue_address),
    .ue_syndrome(ue_syndrome)
  );

  assign enable = sweep_done & config_valid;

  // ingress
  llc_request_ingress request_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .enable(enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .head_valid(request_valid),
    .head_opcode(request_opcode),
    .head_address(request_address),
    .head_core(request_core),
    .head_part(request_part),
    .head_txn(request_txn),
    .head_data(request_data),
    .pop(request_issue)
  );

  llc_writeback_ingress writeback_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .enable(enable),
    .wbk_valid(wbk_valid),
    .wbk_ready(wbk_ready),
    .wbk_addr(wbk_addr),
    .wbk_core(wbk_core),
    .wbk_part(wbk_part),
    .wbk_data(wbk_data),
    .wbk_dirty(wbk_dirty),
    .wbk_last(wbk_last),
    .head_valid(writeback_ready_valid),
    .head_entry(writeback_entry),
    .head_line(writeback_line),
    .head_core(writeback_core),
    .head_part(writeback_part),
    .head_dirty(writeback_dirty),
    .issue(writeback_issue),
    .release_valid(writeback_release_valid),
    .release_entry(writeback_release_entry),
    .line_data(writeback_line_data)
  );

  llc_fill_buffer fill_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(enable),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_id(mem_fill_id),
    .mem_fill_err(mem_fill_err),
    .mem_fill_last(mem_fill_last),
    .ready_valid(fill_ready_valid),
    .ready_entry(fill_ready_entry),
    .ready_id(fill_ready_id),
    .ready_error(fill_ready_error),
    .issue(fill_issue),
    .release_valid(fill_release_valid),
    .release_entry(fill_release_entry),
    .fill_line(fill_line_data),
    .fill_error(fill_line_error)
  );

  // P0
  llc_arbiter arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .enable(enable),
    .fill_ready_valid(fill_ready_valid),
    .fill_ready_entry(fill_ready_entry),
    .fill_ready_id(fill_ready_id),
    .fill_ready_error(fill_ready_error),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_way(fill_way),
    .fill_opcode(fill_opcode),
    .fill_core(fill_core),
    .fill_part(fill_part),
    .fill_txn(fill_txn),
    .fill_issue(fill_issue),
    .writeback_ready_valid(writeback_ready_valid),
    .writeback_entry(writeback_entry),
    .writeback_line(writeback_line),
    .writeback_core(writeback_core),
    .writeback_part(writeback_part),
    .writeback_dirty(writeback_dirty),
    .writeback_reserve_allowed(writeback_reserve_allowed),
    .writeback_issue(writeback_issue),
    .replay_valid(replay_valid),
    .replay_op(replay_op),
    .replay_data(replay_data),
    .replay_issue(replay_issue),
    .request_valid(request_valid),
    .request_opcode(request_opcode),
    .request_address(request_address),
    .request_core(request_core),
    .request_part(request_part),
    .request_txn(request_txn),
    .request_data(request_data),
    .request_issue(request_issue),
    .replay_free(replay_free),
    .op_p2(op_p2),
    .op_p3(op_p3),
    .op_p4(op_p4),
    .credit_release(credit_release),
    .response_pop(response_pop),
    .op_p0(op_p0),
    .op_p1(op_p1),
    .data_p1(data_p1)
  );

  // P0 to P2 tags
  llc_lookup lookup (
    .clk(clk),
    .reset_n(reset_n),
    .sweep_done(sweep_done),
    .sweep_set(sweep_set),
    .op_p0(op_p0),
    .inject_tag_arm(inject_tag_arm),
    .inject_tag_mask(inject_tag_mask),
    .tag_match(tag_match),
    .tag_corrected(tag_corrected),
    .tag_uncorrectable(tag_uncorrectable),
    .tag_syndrome(tag_syndrome),
    .tag_value(tag_value)
  );

  // P1 compares
  llc_address_compare #(
    .WB_DEPTH(WB_DEPTH)
  ) address_compare (
    .clk(clk),
    .reset_n(reset_n),
    .op_p1(op_p1),
    .op_p2(op_p2),
    .op_p3(op_p3),
    .mshr_line_valid(mshr_line_valid),
    .mshr_line(mshr_line),
    .mshr_recall_valid(mshr_recall_valid),
    .mshr_recall_line(mshr_recall_line),
    .writeback_valid(writeback_entry_valid),
    .writeback_line(writeback_entry_line),
    .snoop_valid(snoop_pending),
    .snoop_line(snoop_pending_line),
    .line_in_mshr(line_in_mshr),
    .line_in_recall(line_in_recall),
    .line_in_writeback(line_in_writeback),
    .line_in_snoop(line_in_snoop),
    .same_line_1(same_line_1),
    .same_line_2(same_line_2)
  );

  // P1 to P3 state
  llc_state_loop state_loop (
    .clk(clk),
    .reset_n(reset_n),
    .sweep_done(sweep_done),
    .sweep_set(sweep_set),
    .op_p1(op_p1),
    .op_p2(op_p2),
    .op_p3(op_p3),
    .way_mask(way_mask),
    .tag_match(tag_match),
    .tag_corrected(tag_corrected),
    .tag_uncorrectable(tag_uncorrectable),
    .tag_syndrome(tag_syndrome),
    .tag_value(tag_value),
    .line_in_mshr(line_in_mshr),
    .line_in_recall(line_in_recall),
    .line_in_writeback(line_in_writeback),
    .line_in_snoop(line_in_snoop),
    .same_line_1(same_line_1),
    .same_line_2(same_line_2),
    .mshr_available(mshr_available),
    .miss_quota_full(miss_quota_full),
    .writeback_available(writeback_available),
    .writeback_quota_full(writeback_quota_full),
    .snoop_available(snoop_available),
    .decision(decision)
  );

  llc_occupancy occupancy (
    .clk(clk),
    .reset_n(reset_n),
    .occupancy_quota(occupancy_quota),
    .op_p4(op_p4),
    .decision_p4(decision_p4),
    .occupancy_count(occupancy_count),
    .over_quota(over_quota)
  );

  // miss unit and quotas
  llc_miss_unit miss_unit (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .miss_quota(miss_quota),
    .fill_id(fill_ready_id),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_way(fill_way),
    .fill_opcode(fill_opcode),
    .fill_core(fill_core),
    .fill_part(fill_part),
    .fill_txn(fill_txn),
    .op_p3(op_p3),
    .decision(decision),
    .op_p4(op_p4),
    .data_p4(data_p4),
    .clear_recall(clear_recall),
    .fill_data(fill_data),
    .mshr_available(mshr_available),
    .miss_quota_full(miss_quota_full),
    .line_valid(mshr_line_valid),
    .line(mshr_line),
    .recall_valid(mshr_recall_valid),
    .recall_line(mshr_recall_line),
    .event_mshr(event_mshr),
    .event_recall(event_recall),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_ready(mem_rd_ready),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_id(mem_rd_id)
  );

  llc_writeback_quota #(
    .WB_DEPTH(WB_DEPTH)
  ) writeback_quota_unit (
    .clk(clk),
    .reset_n(reset_n),
    .writeback_quota(writeback_quota),
    .reserve(writeback_issue),
    .reserve_part(writeback_part),
    .op_p3(op_p3),
    .decision(decision),
    .drain_done(drain_done),
    .drain_partition(drain_partition),
    .reserve_allowed(writeback_reserve_allowed),
    .writeback_available(writeback_available),
    .writeback_quota_full(writeback_quota_full)
  );

  // snoops
  llc_snoop_queue snoop_queue (
    .clk(clk),
    .reset_n(reset_n),
    .decision(decision),
    .allocate_id(snoop_allocate_id),
    .snoop_available(snoop_available),
    .seal_valid(seal_valid),
    .seal_id(seal_id),
    .response_write_0(response_write0_valid),
    .response_write_1(response_write1_valid),
    .response_pop(response_pop),
    .release_valid(release_valid),
    .release_id(release_id),
    .event_snoop(event_snoop),
    .pending(snoop_pending),
    .pending_line(snoop_pending_line),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_addr(snp_addr),
    .snp_op(snp_op),
    .snp_mask(snp_mask)
  );

  // replays
  // A core writeback that lands in its line returns its reservation, which frees
  // writeback room as a drain does.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_drain <= 1'b0;
    end else begin
      event_drain <= drain_done | decision.reservation_release;
    end
  end

  always_comb begin
    events = '0;
    events[EVENT_MSHR] = event_mshr;
    events[EVENT_RECALL] = event_recall;
    events[EVENT_MERGE] = event_merge;
    events[EVENT_DRAIN] = event_drain;
    events[EVENT_SNOOP] = event_snoop;
  end

  llc_replay_queue replay_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(replay_write),
    .op_p4(op_p4),
    .data_p4(data_p4),
    .wait_events(decision_p4.wait_events),
    .seen_events(seen_events),
    .events(events),
    .offer_valid(replay_valid),
    .offer_op(replay_op),
    .offer_data(replay_data),
    .issue(replay_issue),
    .free_count(replay_free)
  );

  // P4 to P9
  llc_completion #(
    .WB_INDEX_BITS(WB_INDEX_BITS)
  ) completion (
    .clk(clk),
    .reset_n(reset_n),
    .op_p3(op_p3),
    .decision(decision),
    .data_p1(data_p1),
    .fill_data(fill_data),
    .writeback_allocate_index(writeback_allocate_index),
    .snoop_allocate_id(snoop_allocate_id),
    .events(events),
    .inject_data_arm(inject_data_arm),
    .inject_data_mask(inject_data_mask),
    .op_p4(op_p4),
    .decision_p4(decision_p4),
    .data_p4(data_p4),
    .command_valid(command_valid),
    .command_set(command_set),
    .command_way(command_way),
    .command_read(command_read),
    .command_write_line(command_write_line),
    .command_line_source(command_line_source),
    .command_line_entry(command_line_entry),
    .command_fill_response(command_fill_response),
    .command_fill_merge(command_fill_merge),
    .command_write_beat(command_write_beat),
    .command_beat(command_beat),
    .command_write_data(command_write_data),
    .command_write_strobe(command_write_strobe),
    .command_ack(command_ack),
    .command_ack_error(command_ack_error),
    .command_inject(command_inject),
    .command_inject_mask(command_inject_mask),
    .beat0_data(beat0_data),
    .beat0_error(beat0_error),
    .beat1_data(beat1_data),
    .beat1_error(beat1_error),
    .beat0_word_corrected(beat0_word_corrected),
    .beat0_word_uncorrectable(beat0_word_uncorrectable),
    .beat0_word_syndrome(beat0_word_syndrome),
    .beat1_word_corrected(beat1_word_corrected),
    .beat1_word_uncorrectable(beat1_word_uncorrectable),
    .beat1_word_syndrome(beat1_word_syndrome),
    .response_write0_valid(response_write0_valid),
    .response_write0_data(response_write0_data),
    .response_write0_error(response_write0_error),
    .response_write0_core(response_write0_core),
    .response_write0_txn(response_write0_txn),
    .response_write0_last(response_write0_last),
    .response_write0_hold(response_write0_hold),
    .response_write0_hold_id(response_write0_hold_id),
    .response_write1_valid(response_write1_valid),
    .response_write1_data(response_write1_data),
    .response_write1_error(response_write1_error),
    .response_write1_core(response_write1_core),
    .response_write1_txn(response_write1_txn),
    .response_write1_last(response_write1_last),
    .response_write1_hold(response_write1_hold),
    .response_write1_hold_id(response_write1_hold_id),
    .line_write_valid(line_write_valid),
    .line_write_index(line_write_index),
    .writeback_line_data(writeback_line_data),
    .line_write_data(line_write_data),
    .beat0_write_valid(beat0_write_valid),
    .beat0_write_index(beat0_write_index),
    .beat0_write_data(beat0_write_data),
    .beat0_write_error(beat0_write_error),
    .beat1_write_valid(beat1_write_valid),
    .beat1_write_index(beat1_write_index),
    .beat1_write_data(beat1_write_data),
    .beat1_write_error(beat1_write_error),
    .fill_release_valid(fill_release_valid),
    .fill_release_entry(fill_release_entry),
    .writeback_release_valid(writeback_release_valid),
    .writeback_release_entry(writeback_release_entry),
    .credit_release(credit_release),
    .replay_write(replay_write),
    .seen_events(seen_events),
    .clear_recall(clear_recall),
    .seal_valid(seal_valid),
    .seal_id(seal_id),
    .event_merge(event_merge),
    .ce_valid(ce_valid),
    .ce_source(ce_source),
    .ce_address(ce_address),
    .ce_syndrome(ce_syndrome),
    .ue_valid(ue_valid),
    .ue_source(ue_source),
    .ue_address(ue_address),
    .ue_syndrome(ue_syndrome)
  );

  // data path
  llc_data_banks data_banks (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_set(command_set),
    .command_way(command_way),
    .command_read(command_read),
    .command_write_line(command_write_line),
    .command_line_source(command_line_source),
    .command_line_entry(command_line_entry),
    .command_fill_response(command_fill_response),
    .command_fill_merge(command_fill_merge),
    .command_write_beat(command_write_beat),
    .command_beat(command_beat),
    .command_write_data(command_write_data),
    .command_write_strobe(command_write_strobe),
    .command_ack(command_ack),
    .command_ack_error(command_ack_error),
    .command_inject(command_inject),
    .command_inject_mask(command_inject_mask),
    .fill_line(fill_line_data),
    .fill_error(fill_line_error),
    .writeback_line(writeback_line_data),
    .beat0_data(beat0_data),
    .beat0_error(beat0_error),
    .beat1_data(beat1_data),
    .beat1_error(beat1_error),
    .beat0_word_corrected(beat0_word_corrected),
    .beat0_word_uncorrectable(beat0_word_uncorrectable),
    .beat0_word_syndrome(beat0_word_syndrome),
    .beat1_word_corrected(beat1_word_corrected),
    .beat1_word_uncorrectable(beat1_word_uncorrectable),
    .beat1_word_syndrome(beat1_word_syndrome)
  );

  llc_response_queue response_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write0_valid(response_write0_valid),
    .write0_data(response_write0_data),
    .write0_error(response_write0_error),
    .write0_core(response_write0_core),
    .write0_txn(response_write0_txn),
    .write0_last(response_write0_last),
    .write0_hold(response_write0_hold),
    .write0_hold_id(response_write0_hold_id),
    .write1_valid(response_write1_valid),
    .write1_data(response_write1_data),
    .write1_error(response_write1_error),
    .write1_core(response_write1_core),
    .write1_txn(response_write1_txn),
    .write1_last(response_write1_last),
    .write1_hold(response_write1_hold),
    .write1_hold_id(response_write1_hold_id),
    .release_valid(release_valid),
    .release_id(release_id),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_core(rsp_core),
    .rsp_txn(rsp_txn),
    .rsp_err(rsp_err),
    .rsp_last(rsp_last),
    .pop(response_pop)
  );

  llc_writeback_buffer #(
    .WB_DEPTH(WB_DEPTH)
  ) writeback_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .allocate_valid(decision.allocate_writeback),
    .allocate_address(decision.writeback_line),
    .allocate_partition(op_p3.part),
    .allocate_index(writeback_allocate_index),
    .line_write_valid(line_write_valid),
    .line_write_index(line_write_index),
    .line_write_data(line_write_data),
    .beat0_write_valid(beat0_write_valid),
    .beat0_write_index(beat0_write_index),
    .beat0_write_data(beat0_write_data),
    .beat0_write_error(beat0_write_error),
    .beat1_write_valid(beat1_write_valid),
    .beat1_write_index(beat1_write_index),
    .beat1_write_data(beat1_write_data),
    .beat1_write_error(beat1_write_error),
    .entry_valid(writeback_entry_valid),
    .entry_address(writeback_entry_line),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_data(mem_wb_data),
    .mem_wb_err(mem_wb_err),
    .mem_wb_last(mem_wb_last),
    .drain_done(drain_done),
    .drain_partition(drain_partition)
  );

endmodule
