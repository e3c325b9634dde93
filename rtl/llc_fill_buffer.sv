// Two-line buffer for fills from the memory controller. A beat 0 opens a free
// entry, the beat 1 that follows completes it, and complete lines are offered to
// the arbiter oldest first. An entry stays unchanged from its issue until the
// pipeline releases it after P7, because the data banks read it in P4 to P7.
module llc_fill_buffer (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              enable,

  // mem_fill channel
  input  logic              mem_fill_valid,
  output logic              mem_fill_ready,
  input  logic [127:0]      mem_fill_data,
  input  logic [2:0]        mem_fill_id,
  input  logic              mem_fill_err,
  input  logic              mem_fill_last,

  // to the arbiter
  output logic              ready_valid,
  output logic              ready_entry,
  output logic [2:0]        ready_id,
  output logic [1:0]        ready_error,
  input  logic              issue,
  input  logic              release_valid,
  input  logic              release_entry,

  // to the data banks
  output logic [1:0][255:0] fill_line,
  output logic [1:0][1:0]   fill_error
);

  // entry states
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] COLLECTING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;

  logic [1:0][1:0] state;
  logic [1:0][1:0] state_next;
  logic [1:0][2:0] entry_id;
  logic            older;
  logic            older_next;
  logic            transfer;
  logic            beat_one;
  logic [1:0]      collecting;
  logic [1:0]      free;
  logic [1:0]      complete;
  logic            open_entry;
  logic            target_entry;
  logic            target_valid;

  assign transfer = mem_fill_valid & mem_fill_ready;
  assign beat_one = mem_fill_last;

  for (genvar index = 0; index < 2; index++) begin : g_state
    assign collecting[index] = (state[index] == COLLECTING);
    assign free[index] = (state[index] == FREE);
    assign complete[index] = (state[index] == COMPLETE);
  end

  // Beat 0 takes the lower free entry and beat 1 the collecting one. A beat 0
  // while a line is half received, or a beat 1 with none, is taken and dropped.
  assign open_entry = ~free[0];
  assign target_entry = beat_one ? collecting[1] : open_entry;
  assign target_valid = transfer & (beat_one ? (|collecting) : ((|free) & ~(|collecting)));

  // oldest complete line first
  assign ready_valid = |complete;
  assign ready_entry = (&complete) ? older : complete[1];
  assign ready_id = entry_id[ready_entry];
  assign ready_error = fill_error[ready_entry];

  always_comb begin
    state_next = state;
    older_next = older;
    for (int index = 0; index < 2; index++) begin
      if (release_valid & (release_entry == 1'(index)) & (state[index] == ISSUED)) begin
        state_next[index] = FREE;
      end
      if (issue & ready_valid & (ready_entry == 1'(index))) begin
        state_next[index] = ISSUED;
      end
    end
    if (target_valid) begin
      state_next[target_entry] = beat_one ? COMPLETE : COLLECTING;
    end

    // the entry that completes second is the younger one
    if (target_valid & beat_one & ~complete[~target_entry]) begin
      older_next = target_entry;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= {FREE, FREE};
      older <= 1'b0;
      mem_fill_ready <= 1'b0;
    end else begin
      state <= state_next;
      older <= older_next;
      mem_fill_ready <= enable & ((state_next[0] == FREE) | (state_next[1] == FREE) | (state_next[0] == COLLECTING) | (state_next[1] == COLLECTING));
    end
  end

  // entry data, written straight from the port
  for (genvar index = 0; index < 2; index++) begin : g_entry
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic         beat_clock;
      logic         write;
      logic [127:0] beat_data;
      logic         beat_error;

      assign write = target_valid & (target_entry == 1'(index)) & (beat_one == 1'(beat));

      llc_clock_gate u_gate (
        .clock_in    (clk),
        .enable      (write),
        .test_enable (scan_en),
        .clock_out   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat_data <= mem_fill_data;
        beat_error <= mem_fill_err;
      end

      assign fill_line[index][128*beat +: 128] = beat_data;
      assign fill_error[index][beat] = beat_error;
    end

    always_ff @(posedge clk) begin
      if (target_valid & (target_entry == 1'(index)) & ~beat_one) begin
        entry_id[index] <= mem_fill_id;
      end
    end
  end

endmodule
