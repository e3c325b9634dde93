// This FIFO holds ten response beats, nine in entries and one in the rsp output
// register. Each cycle can bring the P6 beat of one operation and the P7 beat of
// an older one, which is stored first. The oldest beat moves into the output
// register even while its snoop hold is set, so all ten beats stay usable, but
// rsp_valid rises only after the release and the beats behind it wait.
// Every incoming beat is written at the tail, even one that goes straight to the
// output register, so rsp_ready reaches only the output register and the head.
module llc_response_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // P6 beat
  input  logic         write0_valid,
  input  logic [127:0] write0_data,
  input  logic         write0_error,
  input  logic [1:0]   write0_core,
  input  logic [5:0]   write0_txn,
  input  logic         write0_last,
  input  logic         write0_hold,
  input  logic [1:0]   write0_hold_id,

  // P7 beat
  input  logic         write1_valid,
  input  logic [127:0] write1_data,
  input  logic         write1_error,
  input  logic [1:0]   write1_core,
  input  logic [5:0]   write1_txn,
  input  logic         write1_last,
  input  logic         write1_hold,
  input  logic [1:0]   write1_hold_id,

  // snoop release
  input  logic         release_valid,
  input  logic [1:0]   release_id,

  // rsp channel
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [1:0]   rsp_core,
  output logic [5:0]   rsp_txn,
  output logic         rsp_err,
  output logic         rsp_last,
  output logic         pop
);

  localparam int ENTRIES = 9;

  typedef struct packed {
    logic [127:0] data;
    logic         error;
    logic [1:0]   core;
    logic [5:0]   txn;
    logic         last;
  } beat_t;

  beat_t              incoming [2];
  logic [1:0]         incoming_valid;
  logic [1:0]         incoming_hold;
  logic [1:0]         incoming_hold_id [2];
  logic [1:0]         incoming_released;

  beat_t              entry [ENTRIES];
  logic [ENTRIES-1:0] entry_hold;
  logic [1:0]         entry_hold_id [ENTRIES];
  logic [3:0]         head;
  logic [3:0]         tail;
  logic [3:0]         count;

  // port 0 is the older beat
  assign incoming[0] = {write1_data, write1_error, write1_core, write1_txn, write1_last};
  assign incoming[1] = {write0_data, write0_error, write0_core, write0_txn, write0_last};
  assign incoming_hold_id[0] = write1_hold_id;
  assign incoming_hold_id[1] = write0_hold_id;
  assign incoming_valid = {write0_valid, write1_valid};
  assign incoming_hold = {write0_hold, write1_hold};

  for (genvar port = 0; port < 2; port++) begin : g_release_incoming
    assign incoming_released[port] = release_valid & (incoming_hold_id[port] == release_id);
  end

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == 4'(ENTRIES - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // output register choice
  logic        output_occupied;
  logic        output_held;
  logic [1:0]  output_hold_id;
  logic        output_free;
  logic        next_available;
  logic        load_output;
  beat_t       output_next;
  logic        output_next_held;
  logic [1:0]  output_next_hold_id;
  logic        head_released;

  assign output_free = ~output_occupied | (rsp_valid & rsp_ready);
  assign head_released = release_valid & (entry_hold_id[head] == release_id);

  // oldest beat, from the entries or straight from a port
  always_comb begin
    output_next = entry[head];
    output_next_held = entry_hold[head] & ~head_released;
    output_next_hold_id = entry_hold_id[head];
    if (count == 4'd0) begin
      if (incoming_valid[0]) begin
        output_next = incoming[0];
        output_next_held = incoming_hold[0] & ~incoming_released[0];
        output_next_hold_id = incoming_hold_id[0];
      end else begin
        output_next = incoming[1];
        output_next_held = incoming_hold[1] & ~incoming_released[1];
        output_next_hold_id = incoming_hold_id[1];
      end
    end
  end

  assign next_available = (count != 4'd0) | (|incoming_valid);
  assign load_output = output_free & next_available;

  // stores, in age order from the tail
  logic [1:0]         store;
  logic [3:0]         store_index [2];
  logic [ENTRIES-1:0] entry_write;
  logic [3:0]         tail_next;
  logic [3:0]         head_next;
  logic [3:0]         count_next;

  assign store = incoming_valid;
  assign store_index[0] = tail;
  assign store_index[1] = store[0] ? next_index(tail) : tail;

  always_comb begin
    entry_write = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      entry_write[index] = (store[0] & (store_index[0] == 4'(index))) | (store[1] & (store_index[1] == 4'(index)));
    end
  end

  always_comb begin
    tail_next = tail;
    if (store[1]) begin
      tail_next = next_index(store_index[1]);
    end else if (store[0]) begin
      tail_next = next_index(tail);
    end
  end

  assign head_next = load_output ? next_index(head) : head;
  assign count_next = count + 4'(store[0]) + 4'(store[1]) - 4'(load_output);

  // pointers and holds
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_hold <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      count <= count_next;
      for (int index = 0; index < ENTRIES; index++) begin
        if (store[1] & (store_index[1] == 4'(index))) begin
          entry_hold[index] <= incoming_hold[1] & ~incoming_released[1];
        end else if (store[0] & (store_index[0] == 4'(index))) begin
          entry_hold[index] <= incoming_hold[0] & ~incoming_released[0];
        end else if (release_valid & (entry_hold_id[index] == release_id)) begin
          entry_hold[index] <= 1'b0;
        end
      end
    end
  end

  // entry bank
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic       entry_clock;
    beat_t      stored;
    logic [1:0] stored_hold_id;
    logic       second;

    assign second = store[1] & (store_index[1] == 4'(index));

    llc_clock_gate u_gate (
      .clock_in    (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .clock_out   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= second ? incoming[1] : incoming[0];
      stored_hold_id <= second ? incoming_hold_id[1] : incoming_hold_id[0];
    end

    assign entry[index] = stored;
    assign entry_hold_id[index] = stored_hold_id;
  end

  // output register
  logic  output_clock;

  llc_clock_gate u_gate_output (
    .clock_in    (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .clock_out   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_hold_id <= output_next_hold_id;
    rsp_data <= output_next.data;
  end

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      rsp_err <= 1'b0;
      rsp_core <= '0;
      rsp_txn <= '0;
      rsp_last <= 1'b0;
    end else begin
      rsp_err <= output_next.error;
      rsp_core <= output_next.core;
      rsp_txn <= output_next.txn;
      rsp_last <= output_next.last;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_occupied <= 1'b0;
      output_held <= 1'b0;
      rsp_valid <= 1'b0;
    end else if (output_free) begin
      output_occupied <= load_output;
      output_held <= load_output & output_next_held;
      rsp_valid <= load_output & ~output_next_held;
    end else if (output_held & release_valid & (output_hold_id == release_id)) begin
      output_held <= 1'b0;
      rsp_valid <= 1'b1;
    end
  end

  assign pop = rsp_valid & rsp_ready;

endmodule
