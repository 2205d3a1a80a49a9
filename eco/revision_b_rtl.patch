--- a/rtl/common/async_reset_sync.sv
+++ b/rtl/common/async_reset_sync.sv
@@ -0,0 +1,27 @@
+// ============================================================================
+// async_reset_sync.sv
+// Reset synchronizer with asynchronous assertion
+// ============================================================================
+
+module async_reset_sync (
+  input  logic clock,
+  input  logic reset_n_in,
+  output logic reset_n_out
+);
+
+  logic first_stage;
+  logic second_stage;
+
+  always_ff @(posedge clock or negedge reset_n_in) begin
+    if (!reset_n_in) begin
+      first_stage  <= 1'b0;
+      second_stage <= 1'b0;
+    end else begin
+      first_stage  <= 1'b1;
+      second_stage <= first_stage;
+    end
+  end
+
+  assign reset_n_out = second_stage;
+
+endmodule
--- a/rtl/tile/ahb_registers.sv
+++ b/rtl/tile/ahb_registers.sv
@@ -41,8 +41,10 @@
   localparam logic [9:0] WORD_STATUS    = 10'h004;
   localparam logic [9:0] WORD_ERROR     = 10'h005;
   localparam logic [9:0] WORD_BIST_FAIL = 10'h006;
+  localparam logic [9:0] WORD_REVISION  = 10'h007;
 
   localparam logic [31:0] ID_VALUE      = 32'h4745_4D56;
+  localparam logic [31:0] REVISION      = 32'h0000_0002;
   localparam logic [9:0]  ROUNDS_RESET  = 10'd1;
   localparam logic [5:0]  LATENCY_RESET = 6'h10;
 
@@ -101,6 +103,19 @@
 
   assign address_phase = hsel && hready && htrans[1];
 
+  // Unsupported transfers
+  logic word_unmapped;
+  logic word_read_only;
+  logic address_error;
+
+  assign word_unmapped  = haddr[11:2] > WORD_REVISION;
+  assign word_read_only = haddr[11:2] == WORD_ID || haddr[11:2] == WORD_STATUS ||
+                          haddr[11:2] == WORD_ERROR || haddr[11:2] == WORD_BIST_FAIL ||
+                          haddr[11:2] == WORD_REVISION;
+  assign address_error  = address_phase &&
+                          (hsize != 3'b010 || haddr[1:0] != 2'b00 || word_unmapped ||
+                           (hwrite && word_read_only));
+
   // The port reset clears the transfer flag directly, because the internal
   // reset is still low in the first cycle after reset, where the first
   // address phase may already be presented.
@@ -108,7 +123,7 @@
     if (!fabric_rst_n)
       transfer <= 1'b0;
     else if (hreadyout)
-      transfer <= address_phase;
+      transfer <= address_phase && !address_error;
   end
 
   always_ff @(posedge fabric_clk) begin
@@ -151,18 +166,35 @@
     end
   end
 
-  // A COMMAND write waits in its data phase until the sender is free
+  // A COMMAND write waits in its data phase until the sender is free. An
+  // unsupported transfer gets the two-cycle ERROR response, whose first
+  // cycle is the only one with hresp high and hreadyout low.
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n)
       hreadyout <= 1'b1;
+    else if (hresp && !hreadyout)
+      hreadyout <= 1'b1;
     else if (!hreadyout)
       hreadyout <= sender_ready;
+    else if (address_error)
+      hreadyout <= 1'b0;
     else if (address_phase && hwrite && haddr[11:2] == WORD_COMMAND)
       hreadyout <= sender_ready && !command_send;
     else
       hreadyout <= 1'b1;
   end
 
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n)
+      hresp <= 1'b0;
+    else if (hresp && !hreadyout)
+      hresp <= 1'b1;
+    else if (!hreadyout)
+      hresp <= 1'b0;
+    else
+      hresp <= address_error;
+  end
+
   // --------------------------------------------------------------------------
   // Command sender
   // --------------------------------------------------------------------------
@@ -173,6 +205,7 @@
   ) u_sender (
     .clock          (fabric_clk),
     .reset_n        (reset_n),
+    .clear          (1'b0),
     .remote_reset_n (core_reset_n),
     .send           (command_send),
     .send_payload   ({hwdata[2:0], rounds, latency}),
@@ -200,6 +233,7 @@
       WORD_STATUS:    read_value[6:0] = {sender_pending || command_send, status_sync};
       WORD_ERROR:     read_value[7:0] = error_sync;
       WORD_BIST_FAIL: read_value[18:0] = bist_fail_sync;
+      WORD_REVISION:  read_value = REVISION;
       default:        read_value = 32'd0;
     endcase
   end
@@ -211,14 +245,12 @@
       hrdata <= 32'd0;
   end
 
-  assign hresp = 1'b0;
-
   // --------------------------------------------------------------------------
   // Unused inputs
   // --------------------------------------------------------------------------
 
   logic unused_inputs;
 
-  assign unused_inputs = ^{hsize, hburst, hprot, haddr[1:0], htrans[0], hwdata[31:10], core_status[6]};
+  assign unused_inputs = ^{hburst, hprot, htrans[0], hwdata[31:10], core_status[6]};
 
 endmodule
--- a/rtl/tile/command_control.sv
+++ b/rtl/tile/command_control.sv
@@ -19,6 +19,7 @@
   output logic [9:0] gemv_rounds,
   output logic [5:0] gemv_latency,
   output logic       bist_start,
+  output logic       bist_hold,
   input  logic       vector_ready,
   input  logic       vector_partial,
   input  logic       gemv_busy,
@@ -55,6 +56,10 @@
   // status synchronizers ahead of the acknowledge.
   localparam logic [2:0] STEP_GAP = 3'd6;
 
+  // A BIST step first holds act_ready low and is judged three cycles later,
+  // once every beat taken before act_ready fell has reached vector_partial.
+  localparam logic [2:0] BIST_HOLD_GAP = 3'd2;
+
   // --------------------------------------------------------------------------
   // Receivers
   // --------------------------------------------------------------------------
@@ -136,6 +141,8 @@
   logic step_clear;
   logic step_gemv;
   logic step_bist;
+  logic step_bist_hold;
+  logic step_bist_judge;
   logic step_done;
   logic gemv_allowed;
   logic bist_allowed;
@@ -147,6 +154,9 @@
                    && work_code[CODE_START_BIST];
   assign step_done  = step_ready && work_code == 3'd0;
 
+  assign step_bist_hold  = step_bist && !bist_hold;
+  assign step_bist_judge = step_bist && bist_hold;
+
   assign gemv_allowed = vector_ready
                      && !gemv_busy
                      && !gemv_outstanding[1]
@@ -170,6 +180,7 @@
       work_code     <= 3'd0;
       work_from_tap <= 1'b0;
       gap           <= 3'd0;
+      bist_hold     <= 1'b0;
     end else begin
       if (select_fabric) begin
         running       <= 1'b1;
@@ -189,11 +200,18 @@
         work_code[CODE_CLEAR_ERRORS] <= 1'b0;
       if (step_gemv)
         work_code[CODE_START_GEMV] <= 1'b0;
-      if (step_bist)
+      if (step_bist_judge)
         work_code[CODE_START_BIST] <= 1'b0;
 
-      if (step_clear || step_gemv || step_bist)
+      if (step_bist_hold)
+        bist_hold <= 1'b1;
+      else if (step_bist_judge)
+        bist_hold <= 1'b0;
+
+      if (step_clear || step_gemv || step_bist_judge)
         gap <= STEP_GAP;
+      else if (step_bist_hold)
+        gap <= BIST_HOLD_GAP;
       else if (gap != 3'd0)
         gap <= gap - 3'd1;
     end
@@ -220,7 +238,7 @@
       gemv_latency <= 6'd0;
     end else begin
       gemv_start <= step_gemv && gemv_allowed;
-      bist_start <= step_bist && bist_allowed;
+      bist_start <= step_bist_judge && bist_allowed;
       if (step_gemv && gemv_allowed) begin
         gemv_rounds  <= work_rounds;
         gemv_latency <= work_latency;
@@ -237,7 +255,7 @@
   always_comb begin
     error_set                        = 8'd0;
     error_set[ERROR_START_REFUSED]   = step_gemv && !gemv_allowed;
-    error_set[ERROR_BIST_REFUSED]    = step_bist && !bist_allowed;
+    error_set[ERROR_BIST_REFUSED]    = step_bist_judge && !bist_allowed;
     error_set[ERROR_UNEXPECTED_BEAT] = unexpected_beat;
     error_set[ERROR_MISSING_VALID]   = missing_valid;
     error_set[ERROR_ACT_DROPPED]     = act_dropped;
--- a/rtl/tile/gemv_tile.sv
+++ b/rtl/tile/gemv_tile.sv
@@ -86,6 +86,7 @@
   logic [9:0]  gemv_rounds;
   logic [5:0]  gemv_latency;
   logic        bist_start;
+  logic        bist_hold;
   logic [7:0]  error;
 
   logic        vector_ready;
@@ -167,6 +168,7 @@
     .gemv_rounds         (gemv_rounds),
     .gemv_latency        (gemv_latency),
     .bist_start          (bist_start),
+    .bist_hold           (bist_hold),
     .vector_ready        (vector_ready),
     .vector_partial      (vector_partial),
     .gemv_busy           (gemv_busy),
@@ -242,6 +244,7 @@
     .act_ready         (act_ready),
     .copy_done         (copy_done),
     .bist_start        (bist_start),
+    .bist_hold         (bist_hold),
     .bist_busy         (bist_busy),
     .vector_ready      (vector_ready),
     .vector_partial    (vector_partial),
--- a/rtl/tile/handshake_sender.sv
+++ b/rtl/tile/handshake_sender.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic             clock,
   input  logic             reset_n,
+  input  logic             clear,
   input  logic             remote_reset_n,
   input  logic             send,
   input  logic [WIDTH-1:0] send_payload,
@@ -104,6 +105,10 @@
         state   <= IDLE;
         request <= 1'b0;
         quiet   <= 3'd0;
+      end else if (clear) begin
+        state   <= IDLE;
+        request <= 1'b0;
+        quiet   <= 3'd0;
       end else begin
         state   <= state_next;
         request <= request_next;
@@ -112,7 +117,7 @@
     end
   end else begin : g_sync_reset
     always_ff @(posedge clock) begin
-      if (!reset_n) begin
+      if (!reset_n || clear) begin
         state   <= IDLE;
         request <= 1'b0;
         quiet   <= 3'd0;
--- a/rtl/tile/jtag_tap.sv
+++ b/rtl/tile/jtag_tap.sv
@@ -26,7 +26,7 @@
   localparam logic [3:0]  IR_BIST_CONTROL = 4'b1000;
   localparam logic [3:0]  IR_BIST_STATUS  = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h1047_E0F1;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h2047_E0F1;
 
   // --------------------------------------------------------------------------
   // Controller
@@ -168,6 +168,20 @@
   // START_BIST sender
   // --------------------------------------------------------------------------
 
+  // trst_n may stay high from power-up, so the core reset also clears the
+  // sender, at once and released on tck. Test-Logic-Reset holds it clear, as
+  // IEEE 1149.1 asks of the test logic.
+  logic sender_reset_n;
+  logic sender_clear;
+
+  async_reset_sync u_sender_reset (
+    .clock       (tck),
+    .reset_n_in  (trst_n && core_reset_n),
+    .reset_n_out (sender_reset_n)
+  );
+
+  assign sender_clear = state == TEST_LOGIC_RESET;
+
   // Sent on the rising edge that leaves Update-DR. A request made while the
   // previous one is in flight is dropped.
   logic send_bist;
@@ -182,7 +196,8 @@
     .ASYNC_RESET (1'b1)
   ) u_sender (
     .clock          (tck),
-    .reset_n        (trst_n),
+    .reset_n        (sender_reset_n),
+    .clear          (sender_clear),
     .remote_reset_n (core_reset_n),
     .send           (send_bist),
     .send_payload   (1'b1),
--- a/rtl/tile/vector_loader.sv
+++ b/rtl/tile/vector_loader.sv
@@ -17,6 +17,7 @@
 
   input  logic         copy_done,
   input  logic         bist_start,
+  input  logic         bist_hold,
   input  logic         bist_busy,
   output logic         vector_ready,
   output logic         vector_partial,
@@ -147,6 +148,7 @@
       act_ready <= !vector_ready
                 && !completing
                 && !(near_end && act_ready)
+                && !bist_hold
                 && !discard;
   end
 
