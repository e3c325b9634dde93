// Four-state check of the control outputs through and after both resets
`timescale 1ns / 10ps

module reset_state_tb;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;

  // Outputs
  wire req_ready, wbk_ready, rsp_valid, rsp_err, rsp_last, rsp_nocache;
  wire snp_valid, snp_op, mem_rd_valid, mem_fill_ready, mem_wb_valid, mem_wb_err, mem_wb_last;
  wire ahb_hreadyout, ahb_hresp, ahb_irq;
  wire [127:0] rsp_data;
  wire [1:0] rsp_core;
  wire [5:0] rsp_txn;
  wire [35:0] snp_addr;
  wire [3:0] snp_mask;
  wire [35:0] mem_rd_addr;
  wire [2:0] mem_rd_id;
  wire [35:0] mem_wb_addr;
  wire [127:0] mem_wb_data;
  wire [31:0] ahb_hrdata;
  wire [8:0] scan_out;

  // Idle channels: no valid, every ready high, AHB-Lite idle
  ucluelet_llc dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(9'd0), .scan_out(scan_out),
    .req_valid(1'b0), .req_ready(req_ready), .req_op(2'd0), .req_addr(36'd0), .req_core(2'd0),
    .req_part(2'd0), .req_txn(6'd0), .req_wdata(128'd0), .req_wstrb(16'd0),
    .wbk_valid(1'b0), .wbk_ready(wbk_ready), .wbk_addr(36'd0), .wbk_core(2'd0), .wbk_part(2'd0),
    .wbk_data(128'd0), .wbk_dirty(1'b0), .wbk_last(1'b0),
    .rsp_valid(rsp_valid), .rsp_ready(1'b1), .rsp_data(rsp_data), .rsp_core(rsp_core), .rsp_txn(rsp_txn),
    .rsp_err(rsp_err), .rsp_last(rsp_last), .rsp_nocache(rsp_nocache),
    .snp_valid(snp_valid), .snp_ready(1'b1), .snp_addr(snp_addr), .snp_op(snp_op), .snp_mask(snp_mask),
    .mem_rd_valid(mem_rd_valid), .mem_rd_ready(1'b1), .mem_rd_addr(mem_rd_addr), .mem_rd_id(mem_rd_id),
    .mem_fill_valid(1'b0), .mem_fill_ready(mem_fill_ready), .mem_fill_data(128'd0), .mem_fill_id(3'd0),
    .mem_fill_err(1'b0), .mem_fill_last(1'b0),
    .mem_wb_valid(mem_wb_valid), .mem_wb_ready(1'b1), .mem_wb_addr(mem_wb_addr), .mem_wb_data(mem_wb_data),
    .mem_wb_err(mem_wb_err), .mem_wb_last(mem_wb_last),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp), .ahb_irq(ahb_irq)
  );

  wire [13:0] control = {req_ready, wbk_ready, rsp_valid, rsp_err, rsp_last, snp_valid, mem_rd_valid,
                         mem_fill_ready, mem_wb_valid, mem_wb_err, mem_wb_last, ahb_hreadyout, ahb_hresp, ahb_irq};
  string names [14] = '{"req_ready", "wbk_ready", "rsp_valid", "rsp_err", "rsp_last", "snp_valid", "mem_rd_valid",
                        "mem_fill_ready", "mem_wb_valid", "mem_wb_err", "mem_wb_last", "ahb_hreadyout", "ahb_hresp",
                        "ahb_irq"};

  always #4.1665 clk = ~clk;
  always #10 hclk = ~hclk;

  // Sampled at every edge of either clock once the resets have been asserted
  always @(posedge clk or posedge hclk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        if (control[13 - bit_index] !== 1'b0 && control[13 - bit_index] !== 1'b1) begin
          if (unknown < 20) begin
            $display("%t %s is %b", $time, names[bit_index], control[13 - bit_index]);
          end
          unknown++;
        end
      end
    end
  end

  // Both resets from time zero, longer than their minimum, then 3,000 core cycles
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #1 checking = 1'b1;
    repeat (8) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (3000) @(posedge clk);
    if (unknown != 0) begin
      $display("RESET FAIL: %0d unknown control output samples", unknown);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end
endmodule
