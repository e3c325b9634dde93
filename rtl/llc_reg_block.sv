// The register block holds the AHB-Lite slave and the configuration on hclk, the
// error logs on clk, and the two handshakes between them. The configuration and
// its one-shot events cross to clk whenever they change, and a status snapshot
// crosses back continuously. Both handshakes recover from a reset of either side
// alone, so the logs survive hresetn and the configuration is resent after rst_n.
module llc_reg_block #(
  parameter int WB_DEPTH = 4
) (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        hresetn_pin,
  input  logic        clk,
  input  logic        reset_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // configuration to the core
  output logic        config_valid,
  output logic [15:0] way_mask,
  output logic [15:0] miss_quota,
  output logic [15:0] wb_quota,
  output logic [43:0] occ_quota,
  output logic [7:0]  inject_data_mask,
  output logic        inject_data_arm,
  output logic [5:0]  inject_tag_mask,
  output logic        inject_tag_arm,

  // status from the core
  input  logic        core_ready,
  input  logic [43:0] occ_count,
  input  logic [3:0]  over_quota,
  input  logic        ce_valid,
  input  logic [1:0]  ce_source,
  input  logic [31:0] ce_address,
  input  logic [7:0]  ce_syndrome,
  input  logic        ue_valid,
  input  logic [1:0]  ue_source,
  input  logic [31:0] ue_address,
  input  logic [7:0]  ue_syndrome
);

  localparam int CONFIG_WIDTH = 106;
  localparam int EVENTS = 4;
  localparam int STATUS_WIDTH = 167;

  localparam logic [15:0] WB_QUOTA_RESET = {4{4'(WB_DEPTH)}};
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {6'd0, 8'd0, {4{11'd1024}}, WB_QUOTA_RESET, 16'h8888, 16'hFFFF};

  // hclk side
  logic [15:0]             host_way_mask;
  logic [15:0]             host_miss_quota;
  logic [15:0]             host_wb_quota;
  logic [43:0]             host_occ_quota;
  logic [7:0]              host_inject_data_mask;
  logic [5:0]              host_inject_tag_mask;
  logic                    host_config_written;
  logic [EVENTS-1:0]       host_events;
  logic [CONFIG_WIDTH-1:0] host_config;
  logic                    config_idle;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic                    status_captured;

  // crossing
  logic                    config_request;
  logic                    config_acknowledge;
  logic [CONFIG_WIDTH-1:0] config_holding;
  logic [EVENTS-1:0]       events_holding;
  logic                    status_request;
  logic                    status_acknowledge;
  logic [STATUS_WIDTH-1:0] status_holding;

  // clk side
  logic [CONFIG_WIDTH-1:0] core_config;
  logic [EVENTS-1:0]       core_events;
  logic                    core_up;
  logic [STATUS_WIDTH-1:0] core_status;
  logic [15:0]             ce_count;
  logic [31:0]             ce_latest_address;
  logic [7:0]              ce_latest_syndrome;
  logic [1:0]              ce_latest_source;
  logic                    ce_logged;
  logic [15:0]             ue_count;
  logic [31:0]             ue_latest_address;
  logic [7:0]              ue_latest_syndrome;
  logic [1:0]              ue_latest_source;
  logic                    ue_logged;

  // snapshot fields on hclk
  logic [43:0]             snapshot_occ_count;
  logic [3:0]              snapshot_over_quota;
  logic                    snapshot_ready;
  logic [15:0]             snapshot_ce_count;
  logic [31:0]             snapshot_ce_address;
  logic [7:0]              snapshot_ce_syndrome;
  logic [1:0]              snapshot_ce_source;
  logic                    snapshot_ce_logged;
  logic [15:0]             snapshot_ue_count;
  logic [31:0]             snapshot_ue_address;
  logic [7:0]              snapshot_ue_syndrome;
  logic [1:0]              snapshot_ue_source;
  logic                    snapshot_ue_logged;

  // AHB-Lite slave
  llc_ahb_slave #(
    .WB_DEPTH (WB_DEPTH)
  ) u_ahb_slave (
    .clk               (hclk),
    .reset_n           (hreset_n),
    .bus_reset_n       (hresetn_pin),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .way_mask          (host_way_mask),
    .miss_quota        (host_miss_quota),
    .wb_quota          (host_wb_quota),
    .occ_quota         (host_occ_quota),
    .inject_data_mask  (host_inject_data_mask),
    .inject_tag_mask   (host_inject_tag_mask),
    .config_written    (host_config_written),
    .clear_corrected   (host_events[0]),
    .clear_uncorrected (host_events[1]),
    .arm_data          (host_events[2]),
    .arm_tag           (host_events[3]),
    .occ_count         (snapshot_occ_count),
    .over_quota        (snapshot_over_quota),
    .core_ready        (snapshot_ready),
    .status_captured   (status_captured),
    .config_idle       (config_idle),
    .ce_count          (snapshot_ce_count),
    .ce_address        (snapshot_ce_address),
    .ce_syndrome       (snapshot_ce_syndrome),
    .ce_source         (snapshot_ce_source),
    .ce_logged         (snapshot_ce_logged),
    .ue_count          (snapshot_ue_count),
    .ue_address        (snapshot_ue_address),
    .ue_syndrome       (snapshot_ue_syndrome),
    .ue_source         (snapshot_ue_source),
    .ue_logged         (snapshot_ue_logged)
  );

  // configuration to clk
  assign host_config = {host_inject_tag_mask, host_inject_data_mask, host_occ_quota, host_wb_quota, host_miss_quota, host_way_mask};

  llc_cfg_sender #(
    .WIDTH  (CONFIG_WIDTH),
    .EVENTS (EVENTS)
  ) u_cfg_sender (
    .clk             (hclk),
    .reset_n         (hreset_n),
    .payload         (host_config),
    .payload_written (host_config_written),
    .event_pulse     (host_events),
    .acknowledge     (config_acknowledge),
    .core_up         (core_up),
    .request         (config_request),
    .holding_payload (config_holding),
    .holding_events  (events_holding),
    .idle            (config_idle)
  );

  llc_cfg_receiver #(
    .WIDTH         (CONFIG_WIDTH),
    .EVENTS        (EVENTS),
    .RESET_PAYLOAD (CONFIG_RESET)
  ) u_cfg_receiver (
    .clk             (clk),
    .reset_n         (reset_n),
    .request         (config_request),
    .holding_payload (config_holding),
    .holding_events  (events_holding),
    .acknowledge     (config_acknowledge),
    .payload         (core_config),
    .event_pulse     (core_events),
    .payload_valid   (config_valid),
    .core_up         (core_up)
  );

  assign {inject_tag_mask, inject_data_mask, occ_quota, wb_quota, miss_quota, way_mask} = core_config;
  assign inject_data_arm = core_events[2];
  assign inject_tag_arm = core_events[3];

  // error logs
  llc_error_log u_corrected_log (
    .clk             (clk),
    .reset_n         (reset_n),
    .error_valid     (ce_valid),
    .error_source    (ce_source),
    .error_address   (ce_address),
    .error_syndrome  (ce_syndrome),
    .clear           (core_events[0]),
    .count           (ce_count),
    .latest_address  (ce_latest_address),
    .latest_syndrome (ce_latest_syndrome),
    .latest_source   (ce_latest_source),
    .logged          (ce_logged)
  );

  llc_error_log u_uncorrected_log (
    .clk             (clk),
    .reset_n         (reset_n),
    .error_valid     (ue_valid),
    .error_source    (ue_source),
    .error_address   (ue_address),
    .error_syndrome  (ue_syndrome),
    .clear           (core_events[1]),
    .count           (ue_count),
    .latest_address  (ue_latest_address),
    .latest_syndrome (ue_latest_syndrome),
    .latest_source   (ue_latest_source),
    .logged          (ue_logged)
  );

  // status to hclk
  assign core_status = {core_ready & config_valid,
                        ue_logged, ue_latest_source, ue_latest_syndrome, ue_latest_address, ue_count,
                        ce_logged, ce_latest_source, ce_latest_syndrome, ce_latest_address, ce_count,
                        over_quota, occ_count};

  llc_status_sender #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_sender (
    .clk         (clk),
    .reset_n     (reset_n),
    .status      (core_status),
    .acknowledge (status_acknowledge),
    .request     (status_request),
    .holding     (status_holding)
  );

  llc_status_receiver #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_receiver (
    .clk         (hclk),
    .reset_n     (hreset_n),
    .request     (status_request),
    .holding     (status_holding),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot),
    .captured    (status_captured)
  );

  assign {snapshot_ready,
          snapshot_ue_logged, snapshot_ue_source, snapshot_ue_syndrome, snapshot_ue_address, snapshot_ue_count,
          snapshot_ce_logged, snapshot_ce_source, snapshot_ce_syndrome, snapshot_ce_address, snapshot_ce_count,
          snapshot_over_quota, snapshot_occ_count} = status_snapshot;

endmodule
