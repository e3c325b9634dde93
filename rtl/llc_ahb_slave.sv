// AHB-Lite slave on hclk with the configuration registers and the read view of
// the status snapshot. Every transfer completes with an OKAY response and zero wait
// states, except one sampled while the registers are still held by the reset
// synchroniser, which waits until they are out of reset. A write lands at the end
// of its data phase, and reads are taken from the registers' next values, so a read
// right behind a write sees the new value.
module llc_ahb_slave #(
  parameter int WB_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bus_reset_n,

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

  // configuration registers
  output logic [15:0] way_mask,
  output logic [15:0] miss_quota,
  output logic [15:0] wb_quota,
  output logic [43:0] occ_quota,
  output logic [7:0]  inject_data_mask,
  output logic [5:0]  inject_tag_mask,
  output logic        config_written,
  output logic        clear_corrected,
  output logic        clear_uncorrected,
  output logic        arm_data,
  output logic        arm_tag,

  // status snapshot
  input  logic [43:0] occ_count,
  input  logic [3:0]  over_quota,
  input  logic        core_ready,
  input  logic        status_captured,
  input  logic        config_idle,
  input  logic [15:0] ce_count,
  input  logic [31:0] ce_address,
  input  logic [7:0]  ce_syndrome,
  input  logic [1:0]  ce_source,
  input  logic        ce_logged,
  input  logic [15:0] ue_count,
  input  logic [31:0] ue_address,
  input  logic [7:0]  ue_syndrome,
  input  logic [1:0]  ue_source,
  input  logic        ue_logged
);

  // word addresses
  localparam logic [9:0] WAY_MASK_WORD     = 10'h000;
  localparam logic [9:0] MISS_QUOTA_WORD   = 10'h001;
  localparam logic [9:0] WB_QUOTA_WORD     = 10'h002;
  localparam logic [9:0] OCC_QUOTA01_WORD  = 10'h003;
  localparam logic [9:0] OCC_QUOTA23_WORD  = 10'h004;
  localparam logic [9:0] OCC_COUNT01_WORD  = 10'h005;
  localparam logic [9:0] OCC_COUNT23_WORD  = 10'h006;
  localparam logic [9:0] STATUS_WORD       = 10'h007;
  localparam logic [9:0] IRQ_ENABLE_WORD   = 10'h008;
  localparam logic [9:0] IRQ_STATUS_WORD   = 10'h009;
  localparam logic [9:0] CE_COUNT_WORD     = 10'h00A;
  localparam logic [9:0] CE_ADDR_WORD      = 10'h00B;
  localparam logic [9:0] CE_INFO_WORD      = 10'h00C;
  localparam logic [9:0] UE_COUNT_WORD     = 10'h00D;
  localparam logic [9:0] UE_ADDR_WORD      = 10'h00E;
  localparam logic [9:0] UE_INFO_WORD      = 10'h00F;
  localparam logic [9:0] ERR_INJECT_WORD   = 10'h010;

  // reset values
  localparam logic [15:0] WB_QUOTA_RESET = {4{4'(WB_DEPTH)}};
  localparam logic [10:0] OCC_QUOTA_RESET = 11'd1024;

  logic        access;
  logic        data_phase;
  logic        data_write;
  logic [9:0]  data_word;
  logic        registers_up;
  logic        held;
  logic        read_now;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [9:0]  read_word;

  logic        write_way_mask;
  logic        write_miss_quota;
  logic        write_wb_quota;
  logic        write_occ_quota01;
  logic        write_occ_quota23;
  logic        write_irq_enable;
  logic        write_err_inject;

  logic [15:0] way_mask_next;
  logic [15:0] miss_quota_next;
  logic [15:0] wb_quota_next;
  logic [43:0] occ_quota_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [7:0]  inject_data_mask_next;
  logic [5:0]  inject_tag_mask_next;
  logic [2:0]  irq_status;
  logic        snapshot_fresh;
  logic        ready;
  logic [31:0] read_value;

  // Every access acts on the whole word, so the size, the sequential bit of
  // htrans and the byte offset are not decoded. No register has bits above 26.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  unused_size;
  logic        unused_sequential;
  logic [1:0]  unused_offset;
  logic [4:0]  unused_write_data;
  assign unused_size = ahb_hsize;
  assign unused_sequential = ahb_htrans[0];
  assign unused_offset = ahb_haddr[1:0];
  assign unused_write_data = ahb_hwdata[31:27];
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic has_zero_nibble(input logic [15:0] value);
    return (value[3:0] == 4'd0) | (value[7:4] == 4'd0) | (value[11:8] == 4'd0) | (value[15:12] == 4'd0);
  endfunction

  // address phase
  // The data-phase flag takes hresetn at the pin, not through the synchroniser,
  // so that it is 0 from the assertion and keeps a transfer sampled on the two
  // edges after the release, while the synchroniser still holds the registers.
  // Its input is 0 on the first edge after the release unless a master starts a
  // transfer on that very edge.
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_word <= ahb_haddr[11:2];
    end
  end

  // wait states until the registers are out of reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      registers_up <= 1'b0;
    end else begin
      registers_up <= 1'b1;
    end
  end

  assign held = data_phase & ~registers_up;
  assign write_pending = data_phase & data_write & registers_up;
  assign write_word = data_word;

  // A held read is taken in its last wait state.
  assign read_word = held ? data_word : ahb_haddr[11:2];
  assign read_now = held ? ~data_write : (access & ~ahb_hwrite);

  // data phase writes
  assign write_way_mask = write_pending & (write_word == WAY_MASK_WORD) & ~has_zero_nibble(ahb_hwdata[15:0]);
  assign write_miss_quota = write_pending & (write_word == MISS_QUOTA_WORD) & ~has_zero_nibble(ahb_hwdata[15:0]);
  assign write_wb_quota = write_pending & (write_word == WB_QUOTA_WORD) & ~has_zero_nibble(ahb_hwdata[15:0]);
  assign write_occ_quota01 = write_pending & (write_word == OCC_QUOTA01_WORD);
  assign write_occ_quota23 = write_pending & (write_word == OCC_QUOTA23_WORD);
  assign write_irq_enable = write_pending & (write_word == IRQ_ENABLE_WORD);
  assign write_err_inject = write_pending & (write_word == ERR_INJECT_WORD);

  assign way_mask_next = write_way_mask ? ahb_hwdata[15:0] : way_mask;
  assign miss_quota_next = write_miss_quota ? ahb_hwdata[15:0] : miss_quota;
  assign wb_quota_next = write_wb_quota ? ahb_hwdata[15:0] : wb_quota;
  assign occ_quota_next[21:0] = write_occ_quota01 ? {ahb_hwdata[26:16], ahb_hwdata[10:0]} : occ_quota[21:0];
  assign occ_quota_next[43:22] = write_occ_quota23 ? {ahb_hwdata[26:16], ahb_hwdata[10:0]} : occ_quota[43:22];
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[2:0] : irq_enable;
  assign inject_data_mask_next = write_err_inject ? ahb_hwdata[7:0] : inject_data_mask;
  assign inject_tag_mask_next = write_err_inject ? ahb_hwdata[13:8] : inject_tag_mask;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      way_mask <= 16'hFFFF;
      miss_quota <= 16'h8888;
      wb_quota <= WB_QUOTA_RESET;
      occ_quota <= {4{OCC_QUOTA_RESET}};
      irq_enable <= '0;
      inject_data_mask <= '0;
      inject_tag_mask <= '0;
      config_written <= 1'b0;
      clear_corrected <= 1'b0;
      clear_uncorrected <= 1'b0;
      arm_data <= 1'b0;
      arm_tag <= 1'b0;
    end else begin
      way_mask <= way_mask_next;
      miss_quota <= miss_quota_next;
      wb_quota <= wb_quota_next;
      occ_quota <= occ_quota_next;
      irq_enable <= irq_enable_next;
      inject_data_mask <= inject_data_mask_next;
      inject_tag_mask <= inject_tag_mask_next;
      config_written <= write_way_mask | write_miss_quota | write_wb_quota | write_occ_quota01 | write_occ_quota23 | write_err_inject;
      clear_corrected <= write_pending & (write_word == CE_COUNT_WORD);
      clear_uncorrected <= write_pending & (write_word == UE_COUNT_WORD);
      arm_data <= write_err_inject & ahb_hwdata[16];
      arm_tag <= write_err_inject & ahb_hwdata[17];
    end
  end

  // ready bit
  // A snapshot counts only if it was taken after the last configuration transfer
  // finished, so a snapshot from before a core reset never reads as ready.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_fresh <= 1'b0;
    end else if (!config_idle) begin
      snapshot_fresh <= 1'b0;
    end else if (status_captured) begin
      snapshot_fresh <= 1'b1;
    end
  end

  assign ready = core_ready & snapshot_fresh & config_idle;
  assign irq_status = {|over_quota, ue_count != 16'd0, ce_count != 16'd0};

  // read data
  always_comb begin
    read_value = '0;
    case (read_word)
      WAY_MASK_WORD:    read_value[15:0] = way_mask_next;
      MISS_QUOTA_WORD:  read_value[15:0] = miss_quota_next;
      WB_QUOTA_WORD:    read_value[15:0] = wb_quota_next;
      OCC_QUOTA01_WORD: read_value = {5'd0, occ_quota_next[21:11], 5'd0, occ_quota_next[10:0]};
      OCC_QUOTA23_WORD: read_value = {5'd0, occ_quota_next[43:33], 5'd0, occ_quota_next[32:22]};
      OCC_COUNT01_WORD: read_value = {5'd0, occ_count[21:11], 5'd0, occ_count[10:0]};
      OCC_COUNT23_WORD: read_value = {5'd0, occ_count[43:33], 5'd0, occ_count[32:22]};
      STATUS_WORD:      read_value[4:0] = {ready, over_quota};
      IRQ_ENABLE_WORD:  read_value[2:0] = irq_enable_next;
      IRQ_STATUS_WORD:  read_value[2:0] = irq_status;
      CE_COUNT_WORD:    read_value[15:0] = ce_count;
      CE_ADDR_WORD:     read_value = ce_address;
      CE_INFO_WORD:     read_value = {ce_logged, 21'd0, ce_source, ce_syndrome};
      UE_COUNT_WORD:    read_value[15:0] = ue_count;
      UE_ADDR_WORD:     read_value = ue_address;
      UE_INFO_WORD:     read_value = {ue_logged, 21'd0, ue_source, ue_syndrome};
      ERR_INJECT_WORD:  read_value[13:0] = {inject_tag_mask_next, inject_data_mask_next};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ahb_hrdata <= '0;
      ahb_irq <= 1'b0;
    end else begin
      ahb_hrdata <= read_now ? read_value : '0;
      ahb_irq <= |(irq_enable & irq_status);
    end
  end

  assign ahb_hreadyout = ~held;
  assign ahb_hresp = 1'b0;

endmodule
