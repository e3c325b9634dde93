// Takes each status snapshot into the hclk domain with the same four-phase rules
// as the configuration receiver. The snapshot clears to zero on hresetn and
// refills with the next transfer.
module llc_status_receiver #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             request,
  input  logic [WIDTH-1:0] holding,
  output logic             acknowledge,
  output logic [WIDTH-1:0] snapshot,
  output logic             captured
);

  logic request_synced;
  logic capture;

  llc_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign capture = request_synced & ~acknowledge;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b1;
      snapshot <= '0;
      captured <= 1'b0;
    end else begin
      captured <= capture;
      if (capture) begin
        snapshot <= holding;
      end
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
