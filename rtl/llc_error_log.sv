// Counts one class of ECC error and keeps the latest one's address, syndrome and
// source. The count saturates at 16'hFFFF. A clear empties the whole log, and an
// error in the same cycle as a clear is kept as the first entry of the new log.
module llc_error_log (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        error_valid,
  input  logic [1:0]  error_source,
  input  logic [31:0] error_address,
  input  logic [7:0]  error_syndrome,
  input  logic        clear,
  output logic [15:0] count,
  output logic [31:0] latest_address,
  output logic [7:0]  latest_syndrome,
  output logic [1:0]  latest_source,
  output logic        logged
);

  logic [15:0] count_base;

  assign count_base = clear ? 16'd0 : count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      latest_address <= '0;
      latest_syndrome <= '0;
      latest_source <= '0;
      logged <= 1'b0;
    end else if (error_valid) begin
      if (count_base != 16'hFFFF) begin
        count <= count_base + 16'd1;
      end
      latest_address <= error_address;
      latest_syndrome <= error_syndrome;
      latest_source <= error_source;
      logged <= 1'b1;
    end else if (clear) begin
      count <= '0;
      latest_address <= '0;
      latest_syndrome <= '0;
      latest_source <= '0;
      logged <= 1'b0;
    end
  end

endmodule
