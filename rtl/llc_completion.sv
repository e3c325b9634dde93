// Completion stages P4 to P9. The P3 outcome is registered here as the data command of the banks,
// and the stages behind it steer the beats of the banks into the response queue and the writeback
// buffer, release line sources and response credits, write replays into the replay queue, seal
// snoops, and pick the error events reported to the register block.
module llc_completion
  import llc_pkg::*;
#(
  parameter int WB_INDEX_BITS = 2
) (
  input  logic clk,
  input  logic reset_n,

  input  pipe_op_t op_p3,
  input  decision_t decision,
  input  write_data_t data_p1,
  input  write_data_t fill_data,
  input  logic [WB_INDEX_BITS-1:0] writeback_allocate_index,
  input  logic [1:0] snoop_allocate_id,
  input  logic [EVENT_COUNT-1:0] events,

  input  logic inject_data_arm,
  input  logic [7:0] inject_data_mask,

  output pipe_op_t op_p4,
  output decision_t decision_p4,
  output write_data_t data_p4,

  // bank command in P4
  output logic command_valid,
  output logic [7:0] command_set,
  output logic [1:0] command_way,
  output logic command_read,
  output logic command_write_line,
  output logic command_line_source,
  output logic command_line_entry,
  output logic command_fill_response,
  output logic command_fill_merge,
  output logic command_write_beat,
  output logic command_beat,
  output logic [127:0] command_write_data,
  output logic [15:0] command_write_strobe,
  output logic command_ack,
  output logic command_ack_error,
  output logic command_inject,
  output logic [7:0] command_inject_mask,

  // beats from the banks
  input  logic [127:0] beat0_data,
  input  logic beat0_error,
  input  logic [127:0] beat1_data,
  input  logic beat1_error,
  input  logic [1:0] beat0_word_corrected,
  input  logic [1:0] beat0_word_uncorrectable,
  input  logic [1:0][7:0] beat0_word_syndrome,
  input  logic [1:0] beat1_word_corrected,
  input  logic [1:0] beat1_word_uncorrectable,
  input  logic [1:0][7:0] beat1_word_syndrome,

  // response queue
  output logic response_write0_valid,
  output logic [127:0] response_write0_data,
  output logic response_write0_error,
  output logic [1:0] response_write0_core,
  output logic [5:0] response_write0_txn,
  output logic response_write0_last,
  output logic response_write0_hold,
  output logic [1:0] response_write0_hold_id,
  output logic response_write1_valid,
  output logic [127:0] response_write1_data,
  output logic response_write1_error,
  output logic [1:0] response_write1_core,
  output logic [5:0] response_write1_txn,
  output logic response_write1_last,
  output logic response_write1_hold,
  output logic [1:0] response_write1_hold_id,

  // writeback buffer
  output logic line_write_valid,
  output logic [WB_INDEX_BITS-1:0] line_write_index,
  input  logic [1:0][255:0] writeback_line_data,
  output logic [255:0] line_write_data,
  output logic beat0_write_valid,
  output logic [WB_INDEX_BITS-1:0] beat0_write_index,
  output logic [127:0] beat0_write_data,
  output logic beat0_write_error,
  output logic beat1_write_valid,
  output logic [WB_INDEX_BITS-1:0] beat1_write_index,
  output logic [127:0] beat1_write_data,
  output logic beat1_write_error,

  // line sources
  output logic fill_release_valid,
  output logic fill_release_entry,
  output logic writeback_release_valid,
  output logic writeback_release_entry,

  output logic [1:0] credit_release,
  output logic replay_write,
  output logic [EVENT_COUNT-1:0] seen_events,
  output logic clear_recall,
  output logic seal_valid,
  output logic [1:0] seal_id,
  output logic event_merge,

  // error events
  output logic ce_valid,
  output logic [1:0] ce_source,
  output logic [31:0] ce_address,
  output logic [7:0] ce_syndrome,
  output logic ue_valid,
  output logic [1:0] ue_source,
  output logic [31:0] ue_address,
  output logic [7:0] ue_syndrome
);

  // what the stages after P4 carry
  typedef struct packed {
    logic valid;
    logic read_response;
    logic fill_response;
    logic ack;
    logic victim_writeback;
    logic [WB_INDEX_BITS-1:0] writeback_index;
    logic snoop;
    logic hold;
    logic [1:0] hold_id;
    logic fill;
    logic writeback;
    logic entry;
    logic merge;
    logic [1:0] core;
    logic [5:0] txn;
    logic [30:0] line;
    logic fill_error;
  } stage_t;

  write_data_t data_p2;
  write_data_t data_p3;
  logic [WB_INDEX_BITS-1:0] writeback_index_p4;
  logic [1:0] snoop_id_p4;
  logic armed;
  logic [7:0] armed_mask;
  logic inject_p4;
  logic data_write;
  logic [EVENT_COUNT-1:0] seen_p2;
  logic [EVENT_COUNT-1:0] seen_p3;
  logic [EVENT_COUNT-1:0] seen_p4;
  stage_t stage_p4;
  stage_t stage_p5;
  stage_t stage_p6;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t stage_p7;
  /* verilator lint_on UNUSEDSIGNAL */
  logic merge_p8;
  logic merge_p9;
  logic [1:0] beat0_ce_word;
  logic [1:0] beat1_ce_word;
  logic [1:0] beat0_ue_word;
  logic [1:0] beat1_ue_word;
  logic [1:0][7:0] beat0_syndrome;
  logic [1:0][7:0] beat1_syndrome;
  logic [30:0] beat0_line;
  logic [30:0] beat1_line;
  logic tag_corrected_event;
  logic tag_uncorrectable_event;
  logic [7:0] tag_syndrome;
  logic [30:0] tag_line;
  logic fill0_event;
  logic fill1_event;
  logic [30:0] fill1_line;

  // write data follows the operation
  always_ff @(posedge clk) begin
    data_p2 <= data_p1;
    data_p3 <= data_p2;
  end

  // P4 register, the bank command
  assign data_write = decision.write_line | decision.write_beat;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      op_p4 <= '0;
      decision_p4 <= '0;
      writeback_index_p4 <= '0;
      snoop_id_p4 <= 2'd0;
      inject_p4 <= 1'b0;
      armed <= 1'b0;
      armed_mask <= 8'd0;
    end else begin
      op_p4 <= op_p3;
      decision_p4 <= decision;
      writeback_index_p4 <= writeback_allocate_index;
      snoop_id_p4 <= snoop_allocate_id;
      inject_p4 <= armed & data_write;
      if (inject_data_arm) begin
        armed <= 1'b1;
        armed_mask <= inject_data_mask;
      end else if (data_write) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_p3.kind == KIND_FILL) begin
      data_p4 <= fill_data;
    end else begin
      data_p4 <= data_p3;
    end
    command_inject_mask <= armed_mask;
  end

  assign command_valid = op_p4.valid & (decision_p4.read_line | decision_p4.write_line | decision_p4.write_beat | decision_p4.fill_response | decision_p4.ack);
  assign command_set = set_of(op_p4.address);
  assign command_way = decision_p4.way;
  assign command_read = decision_p4.read_line;
  assign command_write_line = decision_p4.write_line;
  assign command_line_source = op_p4.kind == KIND_WRITEBACK;
  assign command_line_entry = op_p4.entry;
  assign command_fill_response = decision_p4.fill_response;
  assign command_fill_merge = decision_p4.fill_merge;
  assign command_write_beat = decision_p4.write_beat;
  assign command_beat = op_p4.address[0];
  assign command_write_data = data_p4.data;
  assign command_write_strobe = data_p4.strobe;
  assign command_ack = decision_p4.ack;
  assign command_ack_error = decision_p4.ack_error;
  assign command_inject = inject_p4;

  // P4 actions
  assign credit_release = decision_p4.release_credit ? op_p4.charge : 2'd0;
  assign replay_write = decision_p4.replay;
  assign clear_recall = op_p4.valid & (op_p4.kind == KIND_WRITEBACK);
  assign line_write_valid = decision_p4.writeback_own;
  assign line_write_index = writeback_index_p4;
  assign line_write_data = writeback_line_data[op_p4.entry];

  // events seen since P1, for a replay entered as already woken
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seen_p2 <= '0;
      seen_p3 <= '0;
      seen_p4 <= '0;
    end else begin
      seen_p2 <= events;
      seen_p3 <= seen_p2 | events;
      seen_p4 <= seen_p3 | events;
    end
  end

  assign seen_events = seen_p4;

  // stages P5 to P9
  always_comb begin
    stage_p4.valid = op_p4.valid;
    stage_p4.read_response = decision_p4.read_response;
    stage_p4.fill_response = decision_p4.fill_response;
    stage_p4.ack = decision_p4.ack;
    stage_p4.victim_writeback = decision_p4.victim_writeback;
    stage_p4.writeback_index = writeback_index_p4;
    stage_p4.snoop = decision_p4.snoop;
    stage_p4.hold = decision_p4.snoop_hold;
    stage_p4.hold_id = snoop_id_p4;
    stage_p4.fill = op_p4.kind == KIND_FILL;
    stage_p4.writeback = op_p4.kind == KIND_WRITEBACK;
    stage_p4.entry = op_p4.entry;
    stage_p4.merge = decision_p4.merge;
    stage_p4.core = op_p4.core;
    stage_p4.txn = op_p4.txn;
    stage_p4.line = decision_p4.victim_writeback ? decision_p4.writeback_line : line_of(op_p4.address);
    stage_p4.fill_error = op_p4.fill_error[1];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_p5 <= '0;
      stage_p6 <= '0;
      stage_p7 <= '0;
      merge_p8 <= 1'b0;
      merge_p9 <= 1'b0;
      event_merge <= 1'b0;
    end else begin
      stage_p5 <= stage_p4;
      stage_p6 <= stage_p5;
      stage_p7 <= stage_p6;
      merge_p8 <= stage_p7.valid & stage_p7.merge;
      merge_p9 <= merge_p8;
      event_merge <= merge_p9;
    end
  end

  assign writeback_release_valid = stage_p5.valid & stage_p5.writeback;
  assign writeback_release_entry = stage_p5.entry;
  assign fill_release_valid = stage_p7.valid & stage_p7.fill;
  assign fill_release_entry = stage_p7.entry;
  assign seal_valid = stage_p6.valid & stage_p6.snoop;
  assign seal_id = stage_p6.hold_id;

  // response beats, beat 0 at the end of P6 and beat 1 or the acknowledgement at the end of P7
  assign response_write0_valid = stage_p6.valid & (stage_p6.read_response | stage_p6.fill_response);
  assign response_write0_data = beat0_data;
  assign response_write0_error = beat0_error;
  assign response_write0_core = stage_p6.core;
  assign response_write0_txn = stage_p6.txn;
  assign response_write0_last = 1'b0;
  assign response_write0_hold = stage_p6.hold;
  assign response_write0_hold_id = stage_p6.hold_id;
  assign response_write1_valid = stage_p7.valid & (stage_p7.read_response | stage_p7.fill_response | stage_p7.ack);
  assign response_write1_data = beat1_data;
  assign response_write1_error = beat1_error;
  assign response_write1_core = stage_p7.core;
  assign response_write1_txn = stage_p7.txn;
  assign response_write1_last = 1'b1;
  assign response_write1_hold = stage_p7.hold;
  assign response_write1_hold_id = stage_p7.hold_id;

  // victim beats into the writeback buffer
  assign beat0_write_valid = stage_p6.valid & stage_p6.victim_writeback;
  assign beat0_write_index = stage_p6.writeback_index;
  assign beat0_write_data = beat0_data;
  assign beat0_write_error = beat0_error;
  assign beat1_write_valid = stage_p7.valid & stage_p7.victim_writeback;
  assign beat1_write_index = stage_p7.writeback_index;
  assign beat1_write_data = beat1_data;
  assign beat1_write_error = beat1_error;

  // Error events are registered as they come from the decoders, then one of each kind is picked
  // in the next cycle, so the log path does not follow the SEC-DED trees in the same cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat0_ce_word <= 2'd0;
      beat0_ue_word <= 2'd0;
      beat1_ce_word <= 2'd0;
      beat1_ue_word <= 2'd0;
      tag_corrected_event <= 1'b0;
      tag_uncorrectable_event <= 1'b0;
      fill0_event <= 1'b0;
      fill1_event <= 1'b0;
    end else begin
      beat0_ce_word <= stage_p6.valid ? beat0_word_corrected : 2'd0;
      beat0_ue_word <= stage_p6.valid ? beat0_word_uncorrectable : 2'd0;
      beat1_ce_word <= stage_p7.valid ? beat1_word_corrected : 2'd0;
      beat1_ue_word <= stage_p7.valid ? beat1_word_uncorrectable : 2'd0;
      tag_corrected_event <= decision_p4.tag_corrected;
      tag_uncorrectable_event <= decision_p4.tag_uncorrectable;
      fill0_event <= stage_p4.valid & stage_p4.fill & op_p4.fill_error[0];
      fill1_event <= stage_p5.valid & stage_p5.fill & stage_p5.fill_error;
    end
  end

  always_ff @(posedge clk) begin
    beat0_syndrome <= beat0_word_syndrome;
    beat1_syndrome <= beat1_word_syndrome;
    beat0_line <= stage_p6.line;
    beat1_line <= stage_p7.line;
    tag_syndrome <= decision_p4.tag_syndrome;
    tag_line <= line_of(op_p4.address);
    fill1_line <= stage_p5.line;
  end

  // pick: data beat 1, data beat 0, tag, fill
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ce_valid <= 1'b0;
      ce_source <= 2'd0;
      ce_address <= 32'd0;
      ce_syndrome <= 8'd0;
      ue_valid <= 1'b0;
      ue_source <= 2'd0;
      ue_address <= 32'd0;
      ue_syndrome <= 8'd0;
    end else begin
      ce_valid <= (|beat1_ce_word) | (|beat0_ce_word) | tag_corrected_event;
      if (|beat1_ce_word) begin
        ce_source <= SOURCE_DATA;
        ce_address <= {beat1_line, 1'b1};
        ce_syndrome <= beat1_ce_word[0] ? beat1_syndrome[0] : beat1_syndrome[1];
      end else if (|beat0_ce_word) begin
        ce_source <= SOURCE_DATA;
        ce_address <= {beat0_line, 1'b0};
        ce_syndrome <= beat0_ce_word[0] ? beat0_syndrome[0] : beat0_syndrome[1];
      end else if (tag_corrected_event) begin
        ce_source <= SOURCE_TAG;
        ce_address <= {tag_line, 1'b0};
        ce_syndrome <= tag_syndrome;
      end

      ue_valid <= (|beat1_ue_word) | (|beat0_ue_word) | tag_uncorrectable_event | fill0_event | fill1_event;
      if (|beat1_ue_word) begin
        ue_source <= SOURCE_DATA;
        ue_address <= {beat1_line, 1'b1};
        ue_syndrome <= beat1_ue_word[0] ? beat1_syndrome[0] : beat1_syndrome[1];
      end else if (|beat0_ue_word) begin
        ue_source <= SOURCE_DATA;
        ue_address <= {beat0_line, 1'b0};
        ue_syndrome <= beat0_ue_word[0] ? beat0_syndrome[0] : beat0_syndrome[1];
      end else if (tag_uncorrectable_event) begin
        ue_source <= SOURCE_TAG;
        ue_address <= {tag_line, 1'b0};
        ue_syndrome <= tag_syndrome;
      end else if (fill0_event) begin
        ue_source <= SOURCE_FILL;
        ue_address <= {tag_line, 1'b0};
        ue_syndrome <= 8'd0;
      end else if (fill1_event) begin
        ue_source <= SOURCE_FILL;
        ue_address <= {fill1_line, 1'b1};
        ue_syndrome <= 8'd0;
      end
    end
  end

endmodule
