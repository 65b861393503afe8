diff --git a/rtl/lag_member.sv b/rtl/lag_member.sv
index d5b3b9a..96df828 100644
--- a/rtl/lag_member.sv
+++ b/rtl/lag_member.sv
@@ -183,6 +183,8 @@ module lag_member (
   logic         drain_request;
   logic [7:0]   drain_address;
   logic         drain_grant;
+  logic [7:0]   request_address;
+  logic         request_respray;
   logic         raw_valid;
   logic         raw_drain;
   logic         raw_respray;
@@ -204,6 +206,8 @@ module lag_member (
     .drain_request(drain_request),
     .drain_address(drain_address),
     .drain_grant(drain_grant),
+    .request_address(request_address),
+    .request_respray(request_respray),
     .raw_valid(raw_valid),
     .raw_drain(raw_drain),
     .raw_respray(raw_respray),
@@ -397,6 +401,8 @@ module lag_member (
     .corrected_flags(corrected_flags),
     .uncorrectable_flags(uncorrectable_flags),
     .sideband_error_flag(sideband_error_flag),
+    .read_entry(request_address),
+    .read_respray(request_respray),
     .drained(drained),
     .ack_error(ack_error)
   );
diff --git a/rtl/lag_member_registers.sv b/rtl/lag_member_registers.sv
index 9f74dea..4658677 100644
--- a/rtl/lag_member_registers.sv
+++ b/rtl/lag_member_registers.sv
@@ -31,6 +31,8 @@ module lag_member_registers (
   input  logic [8:0]  corrected_flags,
   input  logic [7:0]  uncorrectable_flags,
   input  logic        sideband_error_flag,
+  input  logic [7:0]  read_entry,
+  input  logic        read_respray,
   input  logic        drained,
   input  logic        ack_error
 );
@@ -44,6 +46,7 @@ module lag_member_registers (
   localparam logic [7:0] SIDEBAND_ERRORS = 8'h06;
   localparam logic [7:0] TX_FLITS = 8'h07;
   localparam logic [7:0] ACK_ERRORS = 8'h08;
+  localparam logic [7:0] ERROR_CAPTURE = 8'h09;
 
   logic control_write;
   logic tick_write;
@@ -148,6 +151,58 @@ module lag_member_registers (
     end
   end
 
+  // entry and kind of each read, three cycles on to meet its decode flags
+  logic [7:0] entry_sram;
+  logic [7:0] entry_raw;
+  logic [7:0] entry_flagged;
+  logic       respray_sram;
+  logic       respray_raw;
+  logic       respray_flagged;
+
+  always_ff @(posedge clk) begin
+    entry_sram <= read_entry;
+    entry_raw <= entry_sram;
+    entry_flagged <= entry_raw;
+    respray_sram <= read_respray;
+    respray_raw <= respray_sram;
+    respray_flagged <= respray_raw;
+  end
+
+  // first-error capture
+  logic       capture_write;
+  logic       capture_event;
+  logic       capture_valid;
+  logic       capture_sideband;
+  logic [7:0] capture_words;
+  logic       capture_respray;
+  logic [7:0] capture_entry;
+
+  assign capture_write = reg_request && reg_write && reg_address == ERROR_CAPTURE;
+  assign capture_event = |uncorrectable_flags || sideband_error_flag;
+
+  // a capture in the cycle of a write stays, since the write was meant for the older value
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_valid <= 1'b0;
+      capture_sideband <= 1'b0;
+      capture_words <= '0;
+      capture_respray <= 1'b0;
+      capture_entry <= '0;
+    end else if (capture_event && !capture_valid) begin
+      capture_valid <= 1'b1;
+      capture_sideband <= sideband_error_flag;
+      capture_words <= uncorrectable_flags;
+      capture_respray <= respray_flagged;
+      capture_entry <= entry_flagged;
+    end else if (capture_write) begin
+      capture_valid <= 1'b0;
+      capture_sideband <= 1'b0;
+      capture_words <= '0;
+      capture_respray <= 1'b0;
+      capture_entry <= '0;
+    end
+  end
+
   // read side
   always_comb begin
     reg_valid_address = 1'b1;
@@ -161,6 +216,7 @@ module lag_member_registers (
       SIDEBAND_ERRORS: reg_read_data = sideband_error_count;
       TX_FLITS: reg_read_data = tx_flit_count;
       ACK_ERRORS: reg_read_data = ack_error_count;
+      ERROR_CAPTURE: reg_read_data = {8'd0, capture_entry, 5'd0, capture_respray, capture_words, capture_sideband, capture_valid};
       default: begin
         reg_read_data = '0;
         reg_valid_address = 1'b0;
diff --git a/rtl/lag_replay_buffer.sv b/rtl/lag_replay_buffer.sv
index 5363ecb..fa4bbe5 100644
--- a/rtl/lag_replay_buffer.sv
+++ b/rtl/lag_replay_buffer.sv
@@ -16,6 +16,8 @@ module lag_replay_buffer (
   input  logic         drain_request,
   input  logic [7:0]   drain_address,
   output logic         drain_grant,
+  output logic [7:0]   request_address,
+  output logic         request_respray,
 
   output logic         raw_valid,
   output logic         raw_drain,
@@ -43,6 +45,9 @@ module lag_replay_buffer (
     end
   end
 
+  assign request_address = memory_address;
+  assign request_respray = respray_read_valid;
+
   // re-spray reads only reach a failed member, which gets no writes
   always_ff @(posedge clk) begin
     if (rst_n) begin
