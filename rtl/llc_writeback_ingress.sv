// Writeback ingress. Two line entries used in order: the wbk channel collects both beats of a line
// into one entry while the other waits for the arbiter or is in the pipeline. An entry is offered
// once it holds the whole line and is freed at the end of its operation's P5, after the line has
// been written into the banks or the writeback buffer.
module llc_writeback_ingress
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic enable,

  input  logic wbk_valid,
  output logic wbk_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] wbk_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] wbk_core,
  input  logic [1:0] wbk_part,
  input  logic [127:0] wbk_data,
  input  logic wbk_dirty,
  input  logic wbk_last,

  output logic head_valid,
  output logic head_entry,
  output logic [30:0] head_line,
  output logic [1:0] head_core,
  output logic [1:0] head_part,
  output logic head_dirty,
  input  logic issue,

  input  logic release_valid,
  input  logic release_entry,

  output logic [1:0][255:0] line_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] COLLECTING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;

  logic [1:0][1:0] state;
  logic [1:0][1:0] state_next;
  logic [1:0][30:0] line;
  logic [1:0][1:0] core;
  logic [1:0][1:0] part;
  logic [1:0] dirty;
  logic collect;
  logic collect_next;
  logic head;
  logic accept;

  assign accept = wbk_valid & wbk_ready;
  assign collect_next = (accept & wbk_last) ? ~collect : collect;

  always_comb begin
    state_next = state;
    if (accept) begin
      state_next[collect] = wbk_last ? READY : COLLECTING;
    end
    if (issue) begin
      state_next[head] = ISSUED;
    end
    if (release_valid) begin
      state_next[release_entry] = FREE;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
      collect <= 1'b0;
      head <= 1'b0;
      wbk_ready <= 1'b0;
    end else begin
      state <= state_next;
      collect <= collect_next;
      if (issue) begin
        head <= ~head;
      end
      wbk_ready <= enable & ((state_next[collect_next] == FREE) | (state_next[collect_next] == COLLECTING));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      line[collect] <= wbk_addr[35:5];
      core[collect] <= wbk_core;
      part[collect] <= wbk_part;
      dirty[collect] <= wbk_dirty;
      if (wbk_last) begin
        line_data[collect][255:128] <= wbk_data;
      end else begin
        line_data[collect][127:0] <= wbk_data;
      end
    end
  end

  assign head_valid = state[head] == READY;
  assign head_entry = head;
  assign head_line = line[head];
  assign head_core = core[head];
  assign head_part = part[head];
  assign head_dirty = dirty[head];

endmodule
