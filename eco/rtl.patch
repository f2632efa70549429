diff --git a/rtl/aldan_pkg.sv b/rtl/aldan_pkg.sv
index c8f1322..aef9383 100644
--- a/rtl/aldan_pkg.sv
+++ b/rtl/aldan_pkg.sv
@@ -10,6 +10,6 @@ package aldan_pkg;
   localparam int TURN_AT_GAIN = 17;
   localparam int TURN_AT_DAC = 20;
 
-  localparam logic [31:0] BLOCK_ID = 32'h414C_4401;
+  localparam logic [31:0] BLOCK_ID = 32'h414C_4402;
 
 endpackage
diff --git a/rtl/aldan_scp.sv b/rtl/aldan_scp.sv
index 4a21d2c..9f80ecf 100644
--- a/rtl/aldan_scp.sv
+++ b/rtl/aldan_scp.sv
@@ -90,6 +90,8 @@ module aldan_scp (
   logic        tracker_enable;
   logic        gain_run;
   logic        dac_enable;
+  logic        dac_offset_binary;
+  logic        dac_clip_event;
   logic [3:0]  prbs_enable;
   logic [3:0][8:0]  lane_trim;
   logic [15:0] notch_delay;
@@ -328,9 +330,11 @@ module aldan_scp (
     .clk        (core_clk),
     .rst_n      (rst_n),
     .w_pair     (w_pair),
-    .dac_enable (dac_enable),
-    .dac_data   (dac_data),
-    .dac_fclk   (dac_fclk)
+    .dac_enable        (dac_enable),
+    .dac_offset_binary (dac_offset_binary),
+    .dac_data          (dac_data),
+    .dac_clip          (dac_clip_event),
+    .dac_fclk          (dac_fclk)
   );
 
   // register port
@@ -351,6 +355,8 @@ module aldan_scp (
     .tracker_enable      (tracker_enable),
     .gain_run            (gain_run),
     .dac_enable          (dac_enable),
+    .dac_offset_binary   (dac_offset_binary),
+    .dac_clip_event      (dac_clip_event),
     .prbs_enable         (prbs_enable),
     .lane_trim           (lane_trim),
     .notch_delay         (notch_delay),
diff --git a/rtl/dac_output.sv b/rtl/dac_output.sv
index 0d115e2..b3d53a8 100644
--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -4,12 +4,15 @@ module dac_output (
   input  logic        rst_n,
   input  logic [47:0] w_pair,
   input  logic        dac_enable,
+  input  logic        dac_offset_binary,
   output logic [27:0] dac_data,
+  output logic        dac_clip,
   output logic        dac_fclk
 );
 
   // round_6 then sat_14, for each sample
   logic [1:0][13:0] sample;
+  logic [1:0]       limited;
 
   // bits below the rounding bit cannot change round_6
   logic [9:0] unused_fraction;
@@ -29,21 +32,40 @@ module dac_output (
     always_comb begin
       if (rounded[17:13] == 5'b00000 || rounded[17:13] == 5'b11111) begin
         sample[s] = rounded[13:0];
+        limited[s] = 1'b0;
       end else if (upper[18]) begin
         sample[s] = 14'h2000;
+        limited[s] = 1'b1;
       end else begin
         sample[s] = 14'h1FFF;
+        limited[s] = 1'b1;
       end
     end
   end
 
+  // Offset binary inverts the top bit of each sample, and its zero is 0x2000.
+  // Bits 13 and 27 are set by reset, so that an offset-binary DAC sees zero
+  // during and after a reset.
+  logic [13:0] format_flip;
+
+  assign format_flip = {dac_offset_binary, 13'd0};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      dac_data <= '0;
+      dac_data <= {14'h2000, 14'h2000};
     end else if (dac_enable) begin
-      dac_data <= {sample[1], sample[0]};
+      dac_data <= {sample[1] ^ format_flip, sample[0] ^ format_flip};
+    end else begin
+      dac_data <= {format_flip, format_flip};
+    end
+  end
+
+  // a sample limited by sat_14 as the register takes it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dac_clip <= 1'b0;
     end else begin
-      dac_data <= '0;
+      dac_clip <= dac_enable & (limited[0] | limited[1]);
     end
   end
 
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index d94b258..bf71181 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -23,6 +23,7 @@ module register_port (
   output logic             tracker_enable,
   output logic             gain_run,
   output logic             dac_enable,
+  output logic             dac_offset_binary,
   output logic [3:0]       prbs_enable,
   output logic [3:0][8:0]  lane_trim,
   output logic [15:0]      notch_delay,
@@ -52,6 +53,7 @@ module register_port (
   input  logic             notch_restart,
   input  logic [9:0]       gain_step_index,
   input  logic [7:0]       gain_in_use,
+  input  logic             dac_clip_event,
 
   output logic             coef_req,
   output logic             coef_write,
@@ -215,8 +217,10 @@ module register_port (
   logic [3:0] slip_sticky;
   logic [3:0] fifo_error_sticky;
   logic       restart_sticky;
+  logic       dac_clip;
   logic [7:0] status_clear;
   logic       restart_clear;
+  logic       dac_clip_clear;
 
   // One clock gate for each writable register. Its enable is the register's
   // write, so a register loads only through its gate. The gates are also open
@@ -277,6 +281,7 @@ module register_port (
       tracker_enable <= 1'b0;
       gain_run <= 1'b0;
       dac_enable <= 1'b0;
+      dac_offset_binary <= 1'b1;
     end else begin
       lane_enable <= command_data[3:0];
       lane_negate <= command_data[7:4];
@@ -285,6 +290,7 @@ module register_port (
       tracker_enable <= command_data[10];
       gain_run <= command_data[11];
       dac_enable <= command_data[12];
+      dac_offset_binary <= command_data[13];
     end
   end
 
@@ -405,16 +411,19 @@ module register_port (
   // sticky status
   assign status_clear = (register_write && command_address == ADDR_STATUS_CLEAR) ? command_data[11:4] : 8'h00;
   assign restart_clear = register_write && command_address == ADDR_STATUS_CLEAR && command_data[18];
+  assign dac_clip_clear = register_write && command_address == ADDR_STATUS_CLEAR && command_data[19];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slip_sticky <= '0;
       fifo_error_sticky <= '0;
       restart_sticky <= 1'b0;
+      dac_clip <= 1'b0;
     end else begin
       slip_sticky <= (slip_sticky & ~status_clear[3:0]) | lane_slip;
       fifo_error_sticky <= (fifo_error_sticky & ~status_clear[7:4]) | lane_fifo_error;
       restart_sticky <= (restart_sticky & !restart_clear) | notch_restart;
+      dac_clip <= (dac_clip & !dac_clip_clear) | dac_clip_event;
     end
   end
 
@@ -425,8 +434,10 @@ module register_port (
     read_value = '0;
     case (command_address)
       ADDR_ID: read_value = aldan_pkg::BLOCK_ID;
-      ADDR_CONTROL: read_value[12:0] = {dac_enable, gain_run, tracker_enable, lms_enable, notch_enable, lane_negate, lane_enable};
-      ADDR_STATUS: read_value[18:0] = {restart_sticky, eq_loading, notch_filled, prbs_locked, fifo_error_sticky, slip_sticky, lane_released};
+      ADDR_CONTROL: read_value[13:0] = {dac_offset_binary, dac_enable, gain_run, tracker_enable, lms_enable, notch_enable, lane_negate,
+        lane_enable};
+      ADDR_STATUS: read_value[19:0] = {dac_clip, restart_sticky, eq_loading, notch_filled, prbs_locked, fifo_error_sticky, slip_sticky,
+        lane_released};
       ADDR_PRBS_CONTROL: read_value[3:0] = prbs_enable;
       ADDR_LANE_TRIM0: read_value[8:0] = lane_trim[0];
       ADDR_LANE_TRIM1: read_value[8:0] = lane_trim[1];
