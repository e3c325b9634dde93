// Scan flush through every chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 9;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int cycles;
  int lengths [CHAINS];
  string length_file;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int failed = 0;

  // Shift mode runs both clocks at 40 ns; resets are bypassed in test mode
  ucluelet_llc dut (
    .clk(clock),
    .hclk(clock),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #20 clock = ~clock;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    if ($value$plusargs("lengths=%s", length_file)) begin
      $readmemh(length_file, lengths);
    end

    // Random bits in at the falling edge, scan_out read just before the rising one
    repeat (cycles) begin
      @(negedge clock);
      scan_in = CHAINS'($urandom());
      sent.push_back(scan_in);
      #19;
      seen.push_back(scan_out);
    end

    // A chain of n flops returns each bit n edges later
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int length = lengths[chain];
      if (length <= 0 || length >= cycles) begin
        $display("chain %0d: no length given, or longer than the %0d cycles", chain, cycles);
        failed++;
        continue;
      end
      for (int t = length; t < cycles; t++) begin
        if (seen[t][chain] !== sent[t - length][chain]) begin
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length, errors, cycles - length);
      if (errors != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d chains broken", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
