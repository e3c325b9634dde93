// Request ingress: a two-entry skid register that captures the req channel
module llc_request_ingress
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic enable,

  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] req_core,
  input  logic [1:0] req_part,
  input  logic [5:0] req_txn,
  input  logic [127:0] req_wdata,
  input  logic [15:0] req_wstrb,

  output logic head_valid,
  output logic [1:0] head_opcode,
  output beat_address_t head_address,
  output logic [1:0] head_core,
  output logic [1:0] head_part,
  output logic [5:0] head_txn,
  output write_data_t head_data,
  input  logic pop
);

  typedef struct packed {
    logic [1:0] opcode;
    beat_address_t address;
    logic [1:0] core;
    logic [1:0] part;
    logic [5:0] txn;
    write_data_t data;
  } entry_t;

  entry_t incoming;
  entry_t head;
  entry_t skid;
  logic skid_valid;
  logic accept;
  logic head_free;

  assign incoming.opcode = req_op;
  assign incoming.address = req_addr[35:4];
  assign incoming.core = req_core;
  assign incoming.part = req_part;
  assign incoming.txn = req_txn;
  assign incoming.data.data = req_wdata;
  assign incoming.data.strobe = req_wstrb;

  assign accept = req_valid & req_ready;
  assign head_free = ~head_valid | pop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
        skid_valid <= skid_valid & accept;
      end else begin
        skid_valid <= skid_valid | accept;
      end
      req_ready <= enable & ~(skid_valid ? ~head_free | accept : ~head_free & accept);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : incoming;
    end
    if (accept & (skid_valid | ~head_free)) begin
      skid <= incoming;
    end
  end

  assign head_opcode = head.opcode;
  assign head_address = head.address;
  assign head_core = head.core;
  assign head_part = head.part;
  assign head_txn = head.txn;
  assign head_data = head.data;

endmodule
