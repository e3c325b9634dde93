// Sends a status snapshot from clk to hclk, one after another. Whenever request
// and acknowledge are both low we copy the live status into the holding register
// and raise the request, then drop it once the acknowledge is seen. The
// acknowledge synchroniser leaves reset high for the same reason as in the
// configuration sender.
module llc_status_sender #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] status,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] holding
);

  logic acknowledge_synced;
  logic load;

  llc_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign load = ~request & ~acknowledge_synced;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // no reset, held stable across rst_n
  always_ff @(posedge clk) begin
    if (load) begin
      holding <= status;
    end
  end

endmodule
