// Four-entry snoop queue in creation order. An entry is created at P3 and sealed at the end of its
// operation's P6, when every response beat of the operations issued before it has entered the
// response queue; it then counts down those beats as they leave on rsp and may go out on snp once
// none is left. Its transfer on snp releases the responses held for it.
module llc_snoop_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t decision,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] allocate_id,
  output logic snoop_available,

  input  logic seal_valid,
  input  logic [1:0] seal_id,

  // response queue traffic
  input  logic response_write_0,
  input  logic response_write_1,
  input  logic response_pop,

  output logic release_valid,
  output logic [1:0] release_id,
  output logic event_snoop,
  output logic [SNOOP_ENTRIES-1:0] pending,
  output logic [SNOOP_ENTRIES-1:0][30:0] pending_line,

  output logic snp_valid,
  input  logic snp_ready,
  output logic [35:0] snp_addr,
  output logic snp_op,
  output logic [3:0] snp_mask
);

  logic [SNOOP_ENTRIES-1:0] valid;
  logic [SNOOP_ENTRIES-1:0] sealed;
  logic [SNOOP_ENTRIES-1:0] operation;
  logic [SNOOP_ENTRIES-1:0][3:0] mask;
  logic [SNOOP_ENTRIES-1:0][30:0] line;
  logic [SNOOP_ENTRIES-1:0][3:0] ahead;
  logic [1:0] head;
  logic [1:0] tail;
  logic [3:0] beats;
  logic [3:0] beats_before;
  logic head_ready;
  logic load;
  logic transfer;
  logic [1:0] sent_id;

  assign allocate_id = tail;
  assign snoop_available = ~&valid;

  // beats held in the response queue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beats <= 4'd0;
    end else begin
      beats <= beats + 4'(response_write_0) + 4'(response_write_1) - 4'(response_pop);
    end
  end

  // At the seal the P7 beat of the operation ahead is written on the same edge and is older.
  assign beats_before = beats + 4'(response_write_1) - 4'(response_pop);

  assign head_ready = valid[head] & sealed[head] & (ahead[head] == 4'd0);
  assign transfer = snp_valid & snp_ready;
  assign load = head_ready & (~snp_valid | transfer);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      sealed <= '0;
      ahead <= '0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      for (int i = 0; i < SNOOP_ENTRIES; i++) begin
        if (response_pop & (ahead[i] != 4'd0)) begin
          ahead[i] <= ahead[i] - 4'd1;
        end
        if (seal_valid & (seal_id == 2'(i))) begin
          sealed[i] <= 1'b1;
          ahead[i] <= beats_before;
        end
      end
      if (decision.snoop) begin
        valid[tail] <= 1'b1;
        sealed[tail] <= 1'b0;
        tail <= tail + 2'd1;
      end
      if (transfer) begin
        valid[sent_id] <= 1'b0;
      end
      if (load) begin
        head <= head + 2'd1;
      end
    end
  end

  // the tail entry is free, so it takes the fields every cycle
  always_ff @(posedge clk) begin
    if (!valid[tail]) begin
      operation[tail] <= decision.snoop_op;
      mask[tail] <= decision.snoop_mask;
      line[tail] <= decision.snoop_line;
    end
  end

  // snp output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snp_valid <= 1'b0;
      snp_addr <= 36'd0;
      snp_op <= 1'b0;
      snp_mask <= 4'd0;
      sent_id <= 2'd0;
      event_snoop <= 1'b0;
    end else begin
      if (load) begin
        snp_valid <= 1'b1;
        snp_addr <= {line[head], 5'd0};
        snp_op <= operation[head];
        snp_mask <= mask[head];
        sent_id <= head;
      end else if (transfer) begin
        snp_valid <= 1'b0;
      end
      event_snoop <= transfer;
    end
  end

  // lines with a snoop not yet transferred, for the P1 compares
  assign pending = valid;
  assign pending_line = line;

  // held responses are released on the transfer edge
  assign release_valid = transfer;
  assign release_id = sent_id;

endmodule
