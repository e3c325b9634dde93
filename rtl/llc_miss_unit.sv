// Eight MSHRs. A miss takes the lowest free entry at the end of P3 and records its line, the way
// reserved for the fill, the requester and, for a write miss, the write beat (one cycle later, from
// P4). Reads leave on mem_rd in entry order with the entry number as ID. An entry also tracks a
// recall, either of its miss's victim or on its own for a line held unique by a core, and stays
// busy until the fill has landed and the recalled line's writeback has passed the pipeline.
module llc_miss_unit
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [15:0] miss_quota,

  // fill lookup at P0
  input  logic [2:0] fill_id,
  output logic [30:0] fill_line,
  output logic fill_beat,
  output logic [1:0] fill_way,
  output logic [1:0] fill_opcode,
  output logic [1:0] fill_core,
  output logic [1:0] fill_part,
  output logic [5:0] fill_txn,

  // P3 allocation and fill landing
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p3,
  input  decision_t decision,
  /* verilator lint_on UNUSEDSIGNAL */

  // P4 write data and recall clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  write_data_t data_p4,
  input  logic clear_recall,

  // write data of the fill in P3
  output write_data_t fill_data,

  // for the state loop and the compares
  output logic mshr_available,
  output logic [3:0] miss_quota_full,
  output logic [MSHR_ENTRIES-1:0] line_valid,
  output logic [MSHR_ENTRIES-1:0][30:0] line,
  output logic [MSHR_ENTRIES-1:0] recall_valid,
  output logic [MSHR_ENTRIES-1:0][30:0] recall_line,

  output logic event_mshr,
  output logic event_recall,

  output logic mem_rd_valid,
  input  logic mem_rd_ready,
  output logic [35:0] mem_rd_addr,
  output logic [2:0] mem_rd_id
);

  logic [MSHR_ENTRIES-1:0] busy;
  logic [MSHR_ENTRIES-1:0] read_pending;
  logic [MSHR_ENTRIES-1:0] charged;
  logic [MSHR_ENTRIES-1:0] beat;
  logic [MSHR_ENTRIES-1:0][1:0] way;
  logic [MSHR_ENTRIES-1:0][1:0] opcode;
  logic [MSHR_ENTRIES-1:0][1:0] core;
  logic [MSHR_ENTRIES-1:0][1:0] part;
  logic [MSHR_ENTRIES-1:0][5:0] txn;
  write_data_t [MSHR_ENTRIES-1:0] data;

  logic [2:0] free_index;
  logic allocate;
  logic [MSHR_ENTRIES-1:0] free_select;
  logic [MSHR_ENTRIES-1:0] allocate_select;
  logic [MSHR_ENTRIES-1:0] landed;
  logic [MSHR_ENTRIES-1:0] recalled;
  logic [MSHR_ENTRIES-1:0] line_valid_next;
  logic [MSHR_ENTRIES-1:0] recall_valid_next;
  logic [MSHR_ENTRIES-1:0] busy_next;
  logic [MSHR_ENTRIES-1:0] freed;
  logic [3:0][3:0] count;
  logic [3:0][3:0] count_next;
  logic [3:0][3:0] count_base;
  logic [3:0][3:0] freed_count;
  logic data_write_p4;
  logic [2:0] data_index_p4;
  logic [MSHR_ENTRIES-1:0] data_clock;
  logic [MSHR_ENTRIES-1:0] data_enable;
  logic read_load;
  logic [2:0] read_index;
  logic read_any;

  // lowest free entry
  always_comb begin
    free_index = 3'd0;
    for (int i = MSHR_ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = 3'(i);
      end
    end
  end

  assign mshr_available = ~&busy;
  assign allocate = decision.allocate_miss | decision.allocate_recall;
  // the free entry is decoded from registers, the late allocation only gates it
  assign free_select = (8'd1 << free_index) & ~busy;
  assign allocate_select = free_select & {MSHR_ENTRIES{allocate}};

  // fill landing at P3 and recall clear at P4 by line
  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      landed[i] = decision.fill_done & (op_p3.mshr == 3'(i));
      recalled[i] = clear_recall & recall_valid[i] & (recall_line[i] == line_of(op_p4.address));
    end
  end

  assign line_valid_next = (line_valid & ~landed) | (allocate_select & {MSHR_ENTRIES{decision.allocate_miss}});
  assign recall_valid_next = (recall_valid & ~recalled) | (allocate_select & {MSHR_ENTRIES{decision.allocate_recall | decision.victim_recall}});
  assign busy_next = (busy & ~freed) | allocate_select;
  assign freed = busy & ~((line_valid & ~landed) | (recall_valid & ~recalled));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= '0;
      line_valid <= '0;
      recall_valid <= '0;
      charged <= '0;
      event_mshr <= 1'b0;
      event_recall <= 1'b0;
    end else begin
      busy <= busy_next;
      line_valid <= line_valid_next;
      recall_valid <= recall_valid_next;
      charged <= (charged & ~freed) | (allocate_select & {MSHR_ENTRIES{decision.allocate_miss}});
      event_mshr <= decision.fill_done | (|freed);
      event_recall <= clear_recall;
    end
  end

  // The lowest free entry takes the P3 fields every cycle, so its write enable does not wait for
  // the state loop; only the busy and valid bits follow the allocation.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (free_select[i]) begin
        line[i] <= line_of(op_p3.address);
        recall_line[i] <= decision.recall_line;
        beat[i] <= op_p3.address[0];
        way[i] <= decision.way;
        opcode[i] <= op_p3.opcode;
        core[i] <= op_p3.core;
        part[i] <= op_p3.part;
        txn[i] <= op_p3.txn;
      end
    end
  end

  // miss quota counts, charged while the entry is busy
  // The frees are counted apart from the allocation, which comes late from the state loop.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      freed_count[p] = 4'd0;
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        freed_count[p] = freed_count[p] + {3'd0, freed[i] & charged[i] & (part[i] == 2'(p))};
      end
      count_base[p] = count[p] - freed_count[p];
      count_next[p] = (decision.allocate_miss & (op_p3.part == 2'(p))) ? count_base[p] + 4'd1 : count_base[p];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      miss_quota_full[p] = count[p] >= miss_quota[4*p +: 4];
    end
  end

  // write data of a write miss, one cycle after allocation
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_write_p4 <= 1'b0;
      data_index_p4 <= 3'd0;
    end else begin
      data_write_p4 <= decision.allocate_miss & (op_p3.opcode == OP_WRITE);
      data_index_p4 <= free_index;
    end
  end

  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : data_bank
    write_data_t stored;

    assign data_enable[i] = data_write_p4 & (data_index_p4 == 3'(i));

    llc_clock_gate data_gate (
      .clock_in(clk),
      .enable(data_enable[i]),
      .test_enable(scan_en),
      .clock_out(data_clock[i])
    );

    always_ff @(posedge data_clock[i]) begin
      stored <= data_p4;
    end

    assign data[i] = stored;
  end

  // fill lookup
  assign fill_line = line[fill_id];
  assign fill_beat = beat[fill_id];
  assign fill_way = way[fill_id];
  assign fill_opcode = opcode[fill_id];
  assign fill_core = core[fill_id];
  assign fill_part = part[fill_id];
  assign fill_txn = txn[fill_id];
  assign fill_data = data[op_p3.mshr];

  // memory reads in entry order
  always_comb begin
    read_index = 3'd0;
    read_any = 1'b0;
    for (int i = MSHR_ENTRIES - 1; i >= 0; i--) begin
      if (read_pending[i]) begin
        read_index = 3'(i);
        read_any = 1'b1;
      end
    end
  end

  assign read_load = read_any & (~mem_rd_valid | mem_rd_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= '0;
      mem_rd_valid <= 1'b0;
      mem_rd_addr <= 36'd0;
      mem_rd_id <= 3'd0;
    end else begin
      read_pending <= (read_pending & ~(read_load ? (8'd1 << read_index) : 8'd0)) | (allocate_select & {MSHR_ENTRIES{decision.allocate_miss}});
      if (read_load) begin
        mem_rd_valid <= 1'b1;
        mem_rd_addr <= {line[read_index], 5'd0};
        mem_rd_id <= read_index;
      end else if (mem_rd_ready) begin
        mem_rd_valid <= 1'b0;
      end
    end
  end

endmodule
