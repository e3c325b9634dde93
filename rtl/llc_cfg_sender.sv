// Sends the configuration from hclk to clk with a four-phase handshake. A write,
// an event or a rise of the core's up level marks the configuration dirty, and it
// is copied into the holding register only while request and acknowledge are both
// low, so the holding register is stable whenever the receiver may sample it. The
// acknowledge synchroniser leaves reset high, so after hresetn we wait until the
// receiver has really dropped its acknowledge before raising the request.
module llc_cfg_sender #(
  parameter int WIDTH = 8,
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [WIDTH-1:0]  payload,
  input  logic              payload_written,
  input  logic [EVENTS-1:0] event_pulse,
  input  logic              acknowledge,
  input  logic              core_up,
  output logic              request,
  output logic [WIDTH-1:0]  holding_payload,
  output logic [EVENTS-1:0] holding_events,
  output logic              idle
);

  logic              acknowledge_synced;
  logic              core_up_synced;
  logic              core_up_previous;
  logic              core_up_rise;
  logic              dirty;
  logic [EVENTS-1:0] events_pending;
  logic              load;

  // synchronisers
  llc_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  llc_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_up (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (core_up),
    .data_out (core_up_synced)
  );

  assign core_up_rise = core_up_synced & ~core_up_previous;
  assign load = (dirty | (|events_pending)) & ~request & ~acknowledge_synced;
  assign idle = ~dirty & ~(|events_pending) & ~request & ~acknowledge_synced & core_up_synced;

  // handshake state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      dirty <= 1'b1;
      events_pending <= '0;
      core_up_previous <= 1'b0;
    end else begin
      core_up_previous <= core_up_synced;
      dirty <= (dirty & ~load) | payload_written | core_up_rise;
      events_pending <= (events_pending & ~{EVENTS{load}}) | event_pulse;
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // The holding register has no reset, so an hresetn in mid-transfer cannot
  // change what the receiver is sampling.
  always_ff @(posedge clk) begin
    if (load) begin
      holding_payload <= payload;
      holding_events <= events_pending;
    end
  end

endmodule
