// Eight-entry replay queue. A request that replays is written at the end of its P4 with the events
// it waits for, already woken if one of them happened since its P1 compares. A woken entry is
// offered to the arbiter, round robin from the entry after the last one taken, and leaves the
// queue when it is issued.
module llc_replay_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic write,
  input  pipe_op_t op_p4,
  input  write_data_t data_p4,
  input  logic [EVENT_COUNT-1:0] wait_events,
  input  logic [EVENT_COUNT-1:0] seen_events,
  input  logic [EVENT_COUNT-1:0] events,

  output logic offer_valid,
  output pipe_op_t offer_op,
  output write_data_t offer_data,
  input  logic issue,

  output logic [3:0] free_count
);

  logic [REPLAY_ENTRIES-1:0] valid;
  logic [REPLAY_ENTRIES-1:0] woken;
  logic [REPLAY_ENTRIES-1:0][EVENT_COUNT-1:0] waiting;
  pipe_op_t [REPLAY_ENTRIES-1:0] entry_op;
  write_data_t [REPLAY_ENTRIES-1:0] entry_data;
  logic [2:0] pointer;
  logic [2:0] offer_index;
  logic [2:0] write_index;
  logic [REPLAY_ENTRIES-1:0] write_select;
  logic [REPLAY_ENTRIES-1:0] issue_select;
  logic [REPLAY_ENTRIES-1:0] data_clock;
  logic [REPLAY_ENTRIES-1:0] woken_now;
  logic entry_woken;

  // lowest free entry for a write
  always_comb begin
    write_index = 3'd0;
    for (int i = REPLAY_ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        write_index = 3'(i);
      end
    end
  end

  assign write_select = write ? (8'd1 << write_index) : 8'd0;
  assign issue_select = issue ? (8'd1 << offer_index) : 8'd0;

  // An entry with nothing to wait for is woken at once.
  assign entry_woken = ~|wait_events | (|(wait_events & (seen_events | events)));

  always_comb begin
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      woken_now[i] = woken[i] | (|(waiting[i] & events));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      woken <= '0;
      waiting <= '0;
      pointer <= 3'd0;
    end else begin
      for (int i = 0; i < REPLAY_ENTRIES; i++) begin
        if (write_select[i]) begin
          valid[i] <= 1'b1;
          woken[i] <= entry_woken;
          waiting[i] <= wait_events;
        end else if (issue_select[i]) begin
          valid[i] <= 1'b0;
          woken[i] <= 1'b0;
        end else begin
          woken[i] <= valid[i] & woken_now[i];
        end
      end
      if (issue) begin
        pointer <= offer_index + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < REPLAY_ENTRIES; i++) begin : data_bank
    pipe_op_t stored_op;
    write_data_t stored_data;

    llc_clock_gate data_gate (
      .clock_in(clk),
      .enable(write_select[i]),
      .test_enable(scan_en),
      .clock_out(data_clock[i])
    );

    always_ff @(posedge data_clock[i]) begin
      stored_op <= op_p4;
      stored_data <= data_p4;
    end

    assign entry_op[i] = stored_op;
    assign entry_data[i] = stored_data;
  end

  // round robin over woken entries
  always_comb begin
    offer_valid = 1'b0;
    offer_index = pointer;
    for (int k = REPLAY_ENTRIES - 1; k >= 0; k--) begin
      if (valid[3'(pointer + 3'(k))] & woken[3'(pointer + 3'(k))]) begin
        offer_valid = 1'b1;
        offer_index = 3'(pointer + 3'(k));
      end
    end
  end

  assign offer_op = entry_op[offer_index];
  assign offer_data = entry_data[offer_index];

  always_comb begin
    free_count = 4'd0;
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      free_count = free_count + 4'(~valid[i]);
    end
  end

endmodule
