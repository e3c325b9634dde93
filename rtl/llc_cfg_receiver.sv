// Takes the configuration into the clk domain. A request seen high while our
// acknowledge is low copies the holding register, turns its event bits into
// one-cycle pulses and raises the acknowledge until the request falls. The
// acknowledge and the request synchroniser leave reset high, so after rst_n we
// never take a request that was raised before the reset. The sender resends
// once it sees core_up rise.
module llc_cfg_receiver #(
  parameter int                WIDTH = 8,
  parameter int                EVENTS = 1,
  parameter logic [WIDTH-1:0]  RESET_PAYLOAD = '0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              request,
  input  logic [WIDTH-1:0]  holding_payload,
  input  logic [EVENTS-1:0] holding_events,
  output logic              acknowledge,
  output logic [WIDTH-1:0]  payload,
  output logic [EVENTS-1:0] event_pulse,
  output logic              payload_valid,
  output logic              core_up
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
      payload <= RESET_PAYLOAD;
      event_pulse <= '0;
      payload_valid <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
      event_pulse <= capture ? holding_events : '0;
      if (capture) begin
        payload <= holding_payload;
        payload_valid <= 1'b1;
      end
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
