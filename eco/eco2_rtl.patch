diff -ruN a/rtl/llc_ahb_slave.sv b/rtl/llc_ahb_slave.sv
--- a/rtl/llc_ahb_slave.sv
+++ b/rtl/llc_ahb_slave.sv
@@ -3,7 +3,8 @@
 // states, except one sampled while the registers are still held by the reset
 // synchroniser, which waits until they are out of reset. A write lands at the end
 // of its data phase, and reads are taken from the registers' next values, so a read
-// right behind a write sees the new value.
+// right behind a write sees the new value. The quota-refusal flags are set from
+// each snapshot and cleared by writing one.
 module llc_ahb_slave #(
   parameter int WB_DEPTH = 4
 ) (
@@ -52,7 +53,8 @@
   input  logic [31:0] ue_address,
   input  logic [7:0]  ue_syndrome,
   input  logic [1:0]  ue_source,
-  input  logic        ue_logged
+  input  logic        ue_logged,
+  input  logic [3:0]  quota_refused
 );
 
   // word addresses
@@ -73,6 +75,7 @@
   localparam logic [9:0] UE_ADDR_WORD      = 10'h00E;
   localparam logic [9:0] UE_INFO_WORD      = 10'h00F;
   localparam logic [9:0] ERR_INJECT_WORD   = 10'h010;
+  localparam logic [9:0] QUOTA_REFUSED_WORD = 10'h011;
 
   // reset values
   localparam logic [15:0] WB_QUOTA_RESET = {4{4'(WB_DEPTH)}};
@@ -96,6 +99,7 @@
   logic        write_occ_quota23;
   logic        write_irq_enable;
   logic        write_err_inject;
+  logic        write_quota_refused;
 
   logic [15:0] way_mask_next;
   logic [15:0] miss_quota_next;
@@ -105,6 +109,8 @@
   logic [2:0]  irq_enable_next;
   logic [7:0]  inject_data_mask_next;
   logic [5:0]  inject_tag_mask_next;
+  logic [3:0]  refused;
+  logic [3:0]  refused_next;
   logic [2:0]  irq_status;
   logic        snapshot_fresh;
   logic        ready;
@@ -175,6 +181,7 @@
   assign write_occ_quota23 = write_pending & (write_word == OCC_QUOTA23_WORD);
   assign write_irq_enable = write_pending & (write_word == IRQ_ENABLE_WORD);
   assign write_err_inject = write_pending & (write_word == ERR_INJECT_WORD);
+  assign write_quota_refused = write_pending & (write_word == QUOTA_REFUSED_WORD);
 
   assign way_mask_next = write_way_mask ? ahb_hwdata[15:0] : way_mask;
   assign miss_quota_next = write_miss_quota ? ahb_hwdata[15:0] : miss_quota;
@@ -185,6 +192,9 @@
   assign inject_data_mask_next = write_err_inject ? ahb_hwdata[7:0] : inject_data_mask;
   assign inject_tag_mask_next = write_err_inject ? ahb_hwdata[13:8] : inject_tag_mask;
 
+  // A refusal arriving with the clearing write sets its flag, so none is lost.
+  assign refused_next = (refused & ~(write_quota_refused ? ahb_hwdata[3:0] : 4'd0)) | (status_captured ? quota_refused : 4'd0);
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       way_mask <= 16'hFFFF;
@@ -192,6 +202,7 @@
       wb_quota <= WB_QUOTA_RESET;
       occ_quota <= {4{OCC_QUOTA_RESET}};
       irq_enable <= '0;
+      refused <= '0;
       inject_data_mask <= '0;
       inject_tag_mask <= '0;
       config_written <= 1'b0;
@@ -205,6 +216,7 @@
       wb_quota <= wb_quota_next;
       occ_quota <= occ_quota_next;
       irq_enable <= irq_enable_next;
+      refused <= refused_next;
       inject_data_mask <= inject_data_mask_next;
       inject_tag_mask <= inject_tag_mask_next;
       config_written <= write_way_mask | write_miss_quota | write_wb_quota | write_occ_quota01 | write_occ_quota23 | write_err_inject;
@@ -252,6 +264,7 @@
       UE_ADDR_WORD:     read_value = ue_address;
       UE_INFO_WORD:     read_value = {ue_logged, 21'd0, ue_source, ue_syndrome};
       ERR_INJECT_WORD:  read_value[13:0] = {inject_tag_mask_next, inject_data_mask_next};
+      QUOTA_REFUSED_WORD: read_value[3:0] = refused_next;
       default:          read_value = '0;
     endcase
   end
diff -ruN a/rtl/llc_reg_block.sv b/rtl/llc_reg_block.sv
--- a/rtl/llc_reg_block.sv
+++ b/rtl/llc_reg_block.sv
@@ -3,6 +3,8 @@
 // its one-shot events cross to clk whenever they change, and a status snapshot
 // crosses back continuously. Both handshakes recover from a reset of either side
 // alone, so the logs survive hresetn and the configuration is resent after rst_n.
+// Quota refusals are gathered on clk until a snapshot takes them, so each one
+// reaches the sticky flags on hclk once.
 module llc_reg_block #(
   parameter int WB_DEPTH = 4
 ) (
@@ -47,12 +49,13 @@
   input  logic        ue_valid,
   input  logic [1:0]  ue_source,
   input  logic [31:0] ue_address,
-  input  logic [7:0]  ue_syndrome
+  input  logic [7:0]  ue_syndrome,
+  input  logic [3:0]  quota_refused
 );
 
   localparam int CONFIG_WIDTH = 106;
   localparam int EVENTS = 4;
-  localparam int STATUS_WIDTH = 167;
+  localparam int STATUS_WIDTH = 171;
 
   localparam logic [15:0] WB_QUOTA_RESET = {4{4'(WB_DEPTH)}};
   localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {6'd0, 8'd0, {4{11'd1024}}, WB_QUOTA_RESET, 16'h8888, 16'hFFFF};
@@ -79,6 +82,7 @@
   logic                    status_request;
   logic                    status_acknowledge;
   logic [STATUS_WIDTH-1:0] status_holding;
+  logic                    status_load;
 
   // clk side
   logic [CONFIG_WIDTH-1:0] core_config;
@@ -95,6 +99,7 @@
   logic [7:0]              ue_latest_syndrome;
   logic [1:0]              ue_latest_source;
   logic                    ue_logged;
+  logic [3:0]              refused_pending;
 
   // snapshot fields on hclk
   logic [43:0]             snapshot_occ_count;
@@ -110,6 +115,7 @@
   logic [7:0]              snapshot_ue_syndrome;
   logic [1:0]              snapshot_ue_source;
   logic                    snapshot_ue_logged;
+  logic [3:0]              snapshot_refused;
 
   // AHB-Lite slave
   llc_ahb_slave #(
@@ -154,7 +160,8 @@
     .ue_address        (snapshot_ue_address),
     .ue_syndrome       (snapshot_ue_syndrome),
     .ue_source         (snapshot_ue_source),
-    .ue_logged         (snapshot_ue_logged)
+    .ue_logged         (snapshot_ue_logged),
+    .quota_refused     (snapshot_refused)
   );
 
   // configuration to clk
@@ -229,8 +236,18 @@
     .logged          (ue_logged)
   );
 
+  // refusals since the last snapshot
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      refused_pending <= 4'd0;
+    end else begin
+      refused_pending <= (status_load ? 4'd0 : refused_pending) | quota_refused;
+    end
+  end
+
   // status to hclk
-  assign core_status = {core_ready & config_valid,
+  assign core_status = {refused_pending,
+                        core_ready & config_valid,
                         ue_logged, ue_latest_source, ue_latest_syndrome, ue_latest_address, ue_count,
                         ce_logged, ce_latest_source, ce_latest_syndrome, ce_latest_address, ce_count,
                         over_quota, occ_count};
@@ -243,7 +260,8 @@
     .status      (core_status),
     .acknowledge (status_acknowledge),
     .request     (status_request),
-    .holding     (status_holding)
+    .holding     (status_holding),
+    .load        (status_load)
   );
 
   llc_status_receiver #(
@@ -258,7 +276,8 @@
     .captured    (status_captured)
   );
 
-  assign {snapshot_ready,
+  assign {snapshot_refused,
+          snapshot_ready,
           snapshot_ue_logged, snapshot_ue_source, snapshot_ue_syndrome, snapshot_ue_address, snapshot_ue_count,
           snapshot_ce_logged, snapshot_ce_source, snapshot_ce_syndrome, snapshot_ce_address, snapshot_ce_count,
           snapshot_over_quota, snapshot_occ_count} = status_snapshot;
diff -ruN a/rtl/llc_status_sender.sv b/rtl/llc_status_sender.sv
--- a/rtl/llc_status_sender.sv
+++ b/rtl/llc_status_sender.sv
@@ -11,11 +11,11 @@
   input  logic [WIDTH-1:0] status,
   input  logic             acknowledge,
   output logic             request,
-  output logic [WIDTH-1:0] holding
+  output logic [WIDTH-1:0] holding,
+  output logic             load
 );
 
   logic acknowledge_synced;
-  logic load;
 
   llc_sync2 #(
     .RESET_VALUE (1'b1)
diff -ruN a/rtl/ucluelet_llc.sv b/rtl/ucluelet_llc.sv
--- a/rtl/ucluelet_llc.sv
+++ b/rtl/ucluelet_llc.sv
@@ -346,7 +346,8 @@
     .ue_valid(ue_valid),
     .ue_source(ue_source),
     .ue_address(ue_address),
-    .ue_syndrome(ue_syndrome)
+    .ue_syndrome(ue_syndrome),
+    .quota_refused(decision_p4.quota_refused)
   );
 
   assign enable = sweep_done & config_valid;
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -396,7 +396,7 @@
                                             [31] valid
 0x040    ERR_INJECT     RW                  [7:0] data check-bit mask, [13:8] tag check-bit mask, [16] arm       0
                                             data, [17] arm tag (write 1, read 0)
-0x044    QUOTA_REFUSED  reserved            reads 0 and ignores writes in the base design                        0
+0x044    QUOTA_REFUSED  RO, write 1 clears  [p] partition p's miss or writeback quota refused a request           0
 =======  =============  ==================  ===================================================================  ==========
 
 Field rules
@@ -413,6 +413,14 @@
 * A write of any value to CE_COUNT or UE_COUNT clears that whole log in the core domain (count,
   address, syndrome, source and valid bit). Reads show the cleared log within 1 us. An error in the
   same clk cycle as the clear is kept as the first entry of the new log.
+* QUOTA_REFUSED[p] is set when a miss of partition p waits because the partition holds its miss
+  quota of MSHRs, or because it holds its writeback quota and the miss needs an entry (a dirty
+  victim or an uncached write). A request that waits several times sets it each time. Writing 1 to
+  a bit clears it and writing 0 leaves it. The flags are held on hclk and a refusal reaches them
+  with the status snapshot, within 0.5 us. A refusal that arrives in the same hclk cycle as the
+  write that clears its flag leaves the flag set, so no refusal is lost, and one made shortly
+  before the write can set the flag again just after it. hresetn clears the flags and rst_n leaves
+  them, though refusals that no snapshot has taken yet are lost at rst_n.
 * A tag error is logged only for a way that holds or reserves a line, on the lookup of a request or
   core writeback. Its address is the looked-up line with bit 4 = 0, not the line of the bad way, and
   its six-bit syndrome reads as [5:0] of the syndrome field. A request is looked up, and logs, each
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -870,9 +870,15 @@
 -------------------
 
 Four sticky flags, one per partition, record that a partition's miss or writeback quota refused a
-request, and a write of one clears a flag over AHB-Lite. The base design registers the refusal
-decision per partition, carries it into the status snapshot on reserved bits that read as zero, and
-leaves the address 0x044 unused for the flags.
+request, and a write of one clears a flag over AHB-Lite at 0x044 (QUOTA_REFUSED).
+
+The refusal decision of P3 is registered with the rest of the outcome in P4 and ORed into four
+pending bits on clk. The status sender copies the pending bits into its holding register with the
+rest of the snapshot and clears them in the same cycle, keeping any refusal of that cycle, so every
+refusal travels in one snapshot and no new crossing is needed. On hclk each captured snapshot ORs
+its bits into the flags, and a write of ones to QUOTA_REFUSED clears the flags written. A set in the
+same cycle as a clear wins, because a lost refusal would hide a starved partition, while a flag set
+again costs software one more read.
 
 
 Known limits
