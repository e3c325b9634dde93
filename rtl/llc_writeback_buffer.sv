// Writeback buffer of WB_DEPTH lines on their way to the memory controller. An
// entry is allocated in P3 with its address and charged partition, filled by a
// whole core writeback line or by the two victim beats from the data banks, and
// drained strictly in allocation order on mem_wb, beat 0 then beat 1. An entry
// counts as present for the address compares until its beat 1 has transferred.
module llc_writeback_buffer #(
  parameter int WB_DEPTH = 4,
  localparam int INDEX_BITS = (WB_DEPTH > 1) ? $clog2(WB_DEPTH) : 1
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // allocation
  input  logic                        allocate_valid,
  input  logic [30:0]                 allocate_address,
  input  logic [1:0]                  allocate_partition,
  output logic [INDEX_BITS-1:0]       allocate_index,

  // line and beat writes
  input  logic                        line_write_valid,
  input  logic [INDEX_BITS-1:0]       line_write_index,
  input  logic [255:0]                line_write_data,
  input  logic                        beat0_write_valid,
  input  logic [INDEX_BITS-1:0]       beat0_write_index,
  input  logic [127:0]                beat0_write_data,
  input  logic                        beat0_write_error,
  input  logic                        beat1_write_valid,
  input  logic [INDEX_BITS-1:0]       beat1_write_index,
  input  logic [127:0]                beat1_write_data,
  input  logic                        beat1_write_error,

  // entries for the address compares
  output logic [WB_DEPTH-1:0]         entry_valid,
  output logic [WB_DEPTH-1:0][30:0]   entry_address,

  // mem_wb channel
  output logic                        mem_wb_valid,
  input  logic                        mem_wb_ready,
  output logic [35:0]                 mem_wb_addr,
  output logic [127:0]                mem_wb_data,
  output logic                        mem_wb_err,
  output logic                        mem_wb_last,

  // drain
  output logic                        drain_done,
  output logic [1:0]                  drain_partition
);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(WB_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [INDEX_BITS-1:0]     head;
  logic [INDEX_BITS-1:0]     send_index;
  logic                      send_beat;
  logic [WB_DEPTH-1:0][1:0]  entry_partition;
  logic [WB_DEPTH-1:0]         beat0_written;
  logic [WB_DEPTH-1:0]         beat1_written;
  logic [WB_DEPTH-1:0][127:0]  beat0_data;
  logic [WB_DEPTH-1:0][127:0]  beat1_data;
  logic [WB_DEPTH-1:0]         beat0_error;
  logic [WB_DEPTH-1:0]         beat1_error;

  // send the next beat when the output register frees
  logic output_free;
  logic send_ready;
  logic load_output;
  logic drained;

  assign output_free = ~mem_wb_valid | mem_wb_ready;
  assign send_ready = entry_valid[send_index] & beat0_written[send_index] & beat1_written[send_index];
  assign load_output = output_free & send_ready;
  assign drained = mem_wb_valid & mem_wb_ready & mem_wb_last;

  // The drain is reported one cycle after the transfer, so mem_wb_ready reaches
  // only this block's own registers and not the quota counters.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_done <= 1'b0;
      drain_partition <= '0;
    end else begin
      drain_done <= drained;
      drain_partition <= entry_partition[head];
    end
  end

  // pointers and entry flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      allocate_index <= '0;
      head <= '0;
      send_index <= '0;
      send_beat <= 1'b0;
      entry_valid <= '0;
      beat0_written <= '0;
      beat1_written <= '0;
    end else begin
      if (allocate_valid) begin
        allocate_index <= next_index(allocate_index);
      end
      if (drained) begin
        head <= next_index(head);
      end
      if (load_output) begin
        send_beat <= ~send_beat;
        if (send_beat) begin
          send_index <= next_index(send_index);
        end
      end

      // An allocation wins over a drain of the same entry, which only happens
      // when the buffer was full and its head leaves at that edge.
      for (int index = 0; index < WB_DEPTH; index++) begin
        if (allocate_valid & (allocate_index == INDEX_BITS'(index))) begin
          entry_valid[index] <= 1'b1;
          beat0_written[index] <= 1'b0;
          beat1_written[index] <= 1'b0;
        end else begin
          if (drained & (head == INDEX_BITS'(index))) begin
            entry_valid[index] <= 1'b0;
          end
          if ((line_write_valid & (line_write_index == INDEX_BITS'(index))) | (beat0_write_valid & (beat0_write_index == INDEX_BITS'(index)))) begin
            beat0_written[index] <= 1'b1;
          end
          if ((line_write_valid & (line_write_index == INDEX_BITS'(index))) | (beat1_write_valid & (beat1_write_index == INDEX_BITS'(index)))) begin
            beat1_written[index] <= 1'b1;
          end
        end
      end
    end
  end

  // entry contents
  for (genvar index = 0; index < WB_DEPTH; index++) begin : g_entry
    logic [30:0] address;
    logic [1:0]  partition;

    always_ff @(posedge clk) begin
      if (allocate_valid & (allocate_index == INDEX_BITS'(index))) begin
        address <= allocate_address;
        partition <= allocate_partition;
      end
    end

    assign entry_address[index] = address;
    assign entry_partition[index] = partition;

    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic         line_write;
      logic         beat_write;
      logic         beat_clock;
      logic [127:0] data;
      logic         error;

      assign line_write = line_write_valid & (line_write_index == INDEX_BITS'(index));
      if (beat == 0) begin : g_first
        assign beat_write = beat0_write_valid & (beat0_write_index == INDEX_BITS'(index));
      end else begin : g_second
        assign beat_write = beat1_write_valid & (beat1_write_index == INDEX_BITS'(index));
      end

      llc_clock_gate u_gate (
        .clock_in    (clk),
        .enable      (line_write | beat_write),
        .test_enable (scan_en),
        .clock_out   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        if (line_write) begin
          data <= line_write_data[128*beat +: 128];
          error <= 1'b0;
        end else if (beat == 0) begin
          data <= beat0_write_data;
          error <= beat0_write_error;
        end else begin
          data <= beat1_write_data;
          error <= beat1_write_error;
        end
      end

      if (beat == 0) begin : g_first_out
        assign beat0_data[index] = data;
        assign beat0_error[index] = error;
      end else begin : g_second_out
        assign beat1_data[index] = data;
        assign beat1_error[index] = error;
      end
    end
  end

  // output register
  logic output_clock;

  llc_clock_gate u_gate_output (
    .clock_in    (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .clock_out   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    mem_wb_addr <= {entry_address[send_index], send_beat, 4'd0};
    mem_wb_data <= send_beat ? beat1_data[send_index] : beat0_data[send_index];
  end

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      mem_wb_err <= 1'b0;
      mem_wb_last <= 1'b0;
    end else begin
      mem_wb_err <= send_beat ? beat1_error[send_index] : beat0_error[send_index];
      mem_wb_last <= send_beat;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mem_wb_valid <= 1'b0;
    end else if (output_free) begin
      mem_wb_valid <= load_output;
    end
  end

endmodule
