diff --git a/rtl/fsync.sv b/rtl/fsync.sv
index f302c7a..ab1ab10 100644
--- a/rtl/fsync.sv
+++ b/rtl/fsync.sv
@@ -152,6 +152,7 @@ module fsync #(
   // Units
   logic [287:0] pilot_rotation;
   logic [19:0]  threshold;
+  logic         pls_unturned;
   logic         packet_dropped;
   logic [415:0] window_sof;
   logic [575:0] window_p1;
@@ -182,6 +183,7 @@ module fsync #(
   // Only bits 19 to 3 of the metric go into the report.
   logic [19:0]  cand_metric;
   // verilator lint_on UNUSEDSIGNAL
+  logic         cand_unturned;
   logic         decoder_busy;
   logic [4:0]   decoder_bin;
   logic [15:0]  decoder_corr_i;
@@ -199,6 +201,7 @@ module fsync #(
     .sym_accept     (sym_accept),
     .pilot_rotation (pilot_rotation),
     .threshold      (threshold),
+    .pls_unturned   (pls_unturned),
     .packet_dropped (packet_dropped)
   );
 
@@ -274,11 +277,13 @@ module fsync #(
     .lag_seq           (lag_seq),
     .lag_enable        (lag_enable),
     .threshold         (threshold),
+    .pls_unturned      (pls_unturned),
     .cand_open         (cand_open),
     .cand_close        (cand_close),
     .cand_lag          (cand_lag),
     .cand_bin          (cand_bin),
-    .cand_metric       (cand_metric)
+    .cand_metric       (cand_metric),
+    .cand_unturned     (cand_unturned)
   );
 
   fsync_hdr u_hdr (
@@ -288,6 +293,7 @@ module fsync #(
     .start        (cand_open),
     .start_lag    (cand_lag),
     .start_bin    (cand_bin),
+    .start_unturned (cand_unturned),
     .read_request (decoder_request),
     .read_address (decoder_address),
     .read_grant   (decoder_grant),
diff --git a/rtl/fsync_bins.sv b/rtl/fsync_bins.sv
index 0aa4a82..7352a9d 100644
--- a/rtl/fsync_bins.sv
+++ b/rtl/fsync_bins.sv
@@ -21,11 +21,13 @@ module fsync_bins #(
     input  logic [15:0]  lag_seq,
     input  logic         lag_enable,
     input  logic [19:0]  threshold,
+    input  logic         pls_unturned,
     output logic         cand_open,
     output logic         cand_close,
     output logic [15:0]  cand_lag,
     output logic [3:0]   cand_bin,
-    output logic [19:0]  cand_metric
+    output logic [19:0]  cand_metric,
+    output logic         cand_unturned
 );
 
     // Squares of X >>> 3 without bits 1 and 0. Bit 1 of a square is always zero, and bit 0
@@ -222,8 +224,8 @@ module fsync_bins #(
     // Lag fields are sampled in cycle 2. At one transform per cycle three lags can be in
     // flight, so they move on in cycles 7 and 12. At two cycles per transform the next lag
     // starts in cycle 12 at the earliest, and they move on once, in cycle 9.
-    logic [36:0] lag_sampled;
-    logic [36:0] lag_decided;
+    logic [37:0] lag_sampled;
+    logic [37:0] lag_decided;
     logic        sampled_clock;
     logic        decided_clock;
 
@@ -235,7 +237,7 @@ module fsync_bins #(
     );
 
     always_ff @(posedge sampled_clock) begin
-        lag_sampled <= {lag_enable, lag_seq, threshold};
+        lag_sampled <= {pls_unturned, lag_enable, lag_seq, threshold};
     end
 
     fsync_clock_gate u_decided_gate (
@@ -247,7 +249,7 @@ module fsync_bins #(
 
     if (TRANSFORM_CYCLES == 1) begin : three_lags
         logic [4:0]  start_delay;
-        logic [36:0] lag_middle;
+        logic [37:0] lag_middle;
 
         always_ff @(posedge clock or negedge rst_n) begin
             if (!rst_n) begin
@@ -283,6 +285,7 @@ module fsync_bins #(
     logic        decided_enable;
     logic [15:0] decided_seq;
     logic [19:0] decided_threshold;
+    logic        decided_unturned;
     logic        take;
     logic        larger;
     logic        open;
@@ -290,7 +293,7 @@ module fsync_bins #(
     logic        start_candidate;
     logic        finish_candidate;
 
-    assign {decided_enable, decided_seq, decided_threshold} = lag_decided;
+    assign {decided_unturned, decided_enable, decided_seq, decided_threshold} = lag_decided;
     assign take = metric_ready && decided_enable;
     assign larger = metric > cand_metric;
     assign start_candidate = take && (open ? larger : metric >= decided_threshold);
@@ -329,6 +332,7 @@ module fsync_bins #(
         cand_lag <= decided_seq;
         cand_bin <= metric_bin;
         cand_metric <= metric;
+        cand_unturned <= decided_unturned;
     end
 
     // Transform flags
diff --git a/rtl/fsync_cfg.sv b/rtl/fsync_cfg.sv
index cab391f..8fbd460 100644
--- a/rtl/fsync_cfg.sv
+++ b/rtl/fsync_cfg.sv
@@ -1,10 +1,11 @@
 // Configuration packets and the pilot rotation table. A complete packet sets
-// the code index and threshold and starts the generator, which jumps x to the
-// code index and steps the four scrambler states through the pilot blocks,
-// shifting R into the shadow table. The shadow table and the threshold go
-// active with the 5,994th symbol after the packet, and after a reset the
-// table generated for n = 0 goes active as soon as it is done. At two cycles
-// per transform blocks 1 to 3 of the table go active one symbol earlier.
+// the code index, threshold and PLS reading and starts the generator, which
+// jumps x to the code index and steps the four scrambler states through the
+// pilot blocks, shifting R into the shadow table. The shadow table, the
+// threshold and the PLS reading go active with the 5,994th symbol after the
+// packet, and after a reset the table generated for n = 0 goes active as soon
+// as it is done. At two cycles per transform blocks 1 to 3 of the table go
+// active one symbol earlier.
 module fsync_cfg #(
   parameter int TRANSFORM_CYCLES = 1
 ) (
@@ -16,6 +17,7 @@ module fsync_cfg #(
   input  logic         sym_accept,
   output logic [287:0] pilot_rotation,
   output logic [19:0]  threshold,
+  output logic         pls_unturned,
   output logic         packet_dropped
 );
 
@@ -63,6 +65,7 @@ module fsync_cfg #(
   logic        waiting;
   logic [17:0] code_index;
   logic [19:0] next_threshold;
+  logic        next_unturned;
   logic        packet_load;
   logic        packet_clock_on;
   logic        packet_clock;
@@ -118,6 +121,9 @@ module fsync_cfg #(
   end
 
   always_ff @(posedge packet_clock) begin
+    if (beat == 2'd0) begin
+      next_unturned <= cfg_word[15];
+    end
     if (beat == 2'd2) begin
       next_threshold[19:16] <= cfg_word[3:0];
     end
@@ -315,8 +321,10 @@ module fsync_cfg #(
   always_ff @(posedge threshold_clock or negedge rst_n) begin
     if (!rst_n) begin
       threshold <= RESET_THRESHOLD;
+      pls_unturned <= 1'b0;
     end else begin
       threshold <= next_threshold;
+      pls_unturned <= next_unturned;
     end
   end
 
diff --git a/rtl/fsync_hdr.sv b/rtl/fsync_hdr.sv
index 9a31472..d3db589 100644
--- a/rtl/fsync_hdr.sv
+++ b/rtl/fsync_hdr.sv
@@ -1,10 +1,13 @@
-// Header decoder. On each start we read the candidate's 90 header symbols from
-// segment D twice. The coarse pass sums the SOF at the transform's bin (at -8
-// and +8 in turn for bin 8), a CORDIC turns the two half sums into a residual
-// frequency, and the fine pass gives the SOF correlation and 64 soft PLS
-// values, which wait in two shift banks. A streaming 32-point Hadamard
-// transform then runs over the four (p7, p0) hypotheses and keeps the first
-// strict maximum.
+// Header decoder. On each start we read the candidate's header symbols from
+// segment D in three passes. The coarse pass sums the SOF at the transform's
+// bin (at -8 and +8 in turn for bin 8), a CORDIC turns the two half sums into
+// a residual frequency, and the fine pass gives the SOF correlation and 64
+// soft PLS values, which wait in two shift banks. A streaming 32-point
+// Hadamard transform runs over the two hypotheses with p7 = 0 and then stops
+// while the turn pass reads the PLS symbols again and refills the banks for
+// the two with p7 = 1, in quadrature to the SOF unless the candidate's packet
+// asked for the unturned reading. Over all four we keep the first strict
+// maximum.
 //
 // Reads are spaced at least two cycles apart, so one word register suffices.
 // A start drops the work in progress, but a request that it finds waiting
@@ -22,6 +25,7 @@ module fsync_hdr (
   input  logic [15:0] start_lag,
   // verilator lint_on UNUSEDSIGNAL
   input  logic [3:0]  start_bin,
+  input  logic        start_unturned,
   output logic        read_request,
   output logic [9:0]  read_address,
   input  logic        read_grant,
@@ -76,6 +80,9 @@ module fsync_hdr (
   logic        two_trials;
   logic        second_trial;
   logic        fine;
+  logic        turn_pass;
+  logic        turn_load;
+  logic        unturned;
   logic        load;
   logic        restore;
   logic        last_step;
@@ -92,6 +99,7 @@ module fsync_hdr (
   logic [31:0] word;
   logic        word_ready;
   logic [6:0]  k_in;
+  logic [6:0]  first_symbol;
   logic        half;
   logic        last_in;
   logic [15:0] phase;
@@ -181,7 +189,8 @@ module fsync_hdr (
   logic [8:0]         elapsed;
 
   // sequence
-  assign load = state == LOAD && !read_request;
+  assign turn_load = state == HADAMARD && count == 8'd58;
+  assign load = (state == LOAD && !read_request) || turn_load;
   assign last_step = state == HADAMARD && count == 8'd168;
   assign restore = state == PRODUCTS && count == 8'd4 && second_trial && !(result[24:0] > energy_saved);
 
@@ -193,6 +202,7 @@ module fsync_hdr (
       two_trials <= 1'b0;
       second_trial <= 1'b0;
       fine <= 1'b0;
+      turn_pass <= 1'b0;
       done <= 1'b0;
     end else if (start) begin
       state <= LOAD;
@@ -201,6 +211,7 @@ module fsync_hdr (
       two_trials <= start_bin == 4'd8;
       second_trial <= 1'b0;
       fine <= 1'b0;
+      turn_pass <= 1'b0;
       done <= 1'b0;
     end else begin
       done <= last_step;
@@ -213,7 +224,12 @@ module fsync_hdr (
         end
         SYMBOLS: begin
           count <= '0;
-          if (v_valid && k_out == (fine ? 7'd89 : 7'd25)) begin
+          if (turn_pass) begin
+            if (k_out == 7'd90 && soft_valid == 2'b10) begin
+              state <= HADAMARD;
+              count <= 8'd66;
+            end
+          end else if (v_valid && k_out == (fine ? 7'd89 : 7'd25)) begin
             state <= fine ? HADAMARD : PRODUCTS;
           end
         end
@@ -244,10 +260,20 @@ module fsync_hdr (
             fine <= 1'b1;
           end
         end
+        // The turn pass starts at count 58, so that its first soft value can
+        // reach the banks no earlier than just after their last rotation for
+        // p7 = 0, at count 65. The transform and its magnitude then stop with
+        // the hadamard clock and resume at count 66 once the banks are full.
         HADAMARD: begin
           if (last_step) begin
             state <= IDLE;
           end
+          if (turn_load) begin
+            turn_pass <= 1'b1;
+          end
+          if (count == 8'd65) begin
+            state <= SYMBOLS;
+          end
         end
         default: begin
           count <= '0;
@@ -275,6 +301,7 @@ module fsync_hdr (
   always_ff @(posedge datapath_clock) begin
     if (start) begin
       lag <= start_lag[10:0];
+      unturned <= start_unturned;
     end
   end
 
@@ -293,8 +320,8 @@ module fsync_hdr (
       words_left <= '0;
     end else if (load) begin
       read_request <= 1'b1;
-      read_address <= lag[10:1];
-      words_left <= (fine ? 6'd44 : 6'd12) + {5'd0, lag[0]};
+      read_address <= lag[10:1] + (turn_load ? 10'd13 : 10'd0);
+      words_left <= (turn_load ? 6'd31 : fine ? 6'd44 : 6'd12) + {5'd0, lag[0]};
     end else if (read_request) begin
       if (read_grant) begin
         read_request <= 1'b0;
@@ -321,6 +348,7 @@ module fsync_hdr (
   assign accept = read_valid && !stale_return[1];
 
   // symbol entry
+  assign first_symbol = turn_load ? 7'd26 : 7'd0;
   assign half = lag[0] ^ k_in[0];
   assign last_in = k_in == (fine ? 7'd89 : 7'd25);
   assign {symbol_i, symbol_q} = half ? word[31:16] : word[15:0];
@@ -348,16 +376,20 @@ module fsync_hdr (
         word_ready <= 1'b0;
       end
       if (load) begin
-        k_in <= '0;
+        k_in <= first_symbol;
       end else if (word_ready) begin
         k_in <= k_in + 7'd1;
       end
     end
   end
 
+  // The fine pass leaves the phase at 90 F, so the turn pass steps it back by
+  // 64 F to symbol 26. For the turned reading it also adds a quarter turn,
+  // which the derotator takes in its quadrant, so the multipliers form the
+  // soft value in quadrature with the products of the fine pass.
   always_ff @(posedge datapath_clock) begin
     if (load) begin
-      phase <= '0;
+      phase <= turn_load ? phase - {step[9:0], 6'd0} + {1'b0, !unturned, 14'd0} : '0;
     end else if (word_ready) begin
       phase <= phase + step;
     end
@@ -414,7 +446,7 @@ module fsync_hdr (
     if (!rst_n) begin
       k_out <= '0;
     end else if (start || load) begin
-      k_out <= '0;
+      k_out <= start ? 7'd0 : first_symbol;
     end else if (v_valid) begin
       k_out <= k_out + 7'd1;
     end
@@ -652,10 +684,13 @@ module fsync_hdr (
   // maximum search
   assign index = 7'(count - 8'd41);
 
-  always_ff @(posedge datapath_clock) begin
+  always_ff @(posedge hadamard_clock) begin
     magnitude <= 16'(transform[16] ? -transform : transform);
     negative <= transform[16];
-    if (state == SYMBOLS) begin
+  end
+
+  always_ff @(posedge datapath_clock) begin
+    if (state == SYMBOLS && !turn_pass) begin
       best_magnitude <= '0;
       best_code <= '0;
     end else if (state == HADAMARD && count >= 8'd41 && magnitude > best_magnitude) begin
@@ -683,9 +718,19 @@ module fsync_hdr (
 
   // verilator lint_off SYNCASYNCNET
   // The reset only disables the assertions here.
-  busy_bound: assert property (@(posedge clock) disable iff (!rst_n) busy |-> elapsed < 9'd480);
+  busy_bound: assert property (@(posedge clock) disable iff (!rst_n) busy |-> elapsed < 9'd500);
+
+  // A word may arrive only while the upper half of the previous one is taken,
+  // and never after the pass's last symbol.
+  word_overrun: assert property (@(posedge clock) disable iff (!rst_n)
+    accept |-> (!word_ready || (half && !last_in)) && k_in <= (fine ? 7'd89 : 7'd25));
+
+  bank_overlap: assert property (@(posedge clock) disable iff (!rst_n) !(rotate && load_soft));
 
-  word_overrun: assert property (@(posedge clock) disable iff (!rst_n) accept && word_ready |-> half || last_in);
+  // The p7 = 1 feed starts on banks that hold all 64 values of the turn pass.
+  turn_feed: assert property (@(posedge clock) disable iff (!rst_n)
+    state == HADAMARD && turn_pass && count == 8'd66 |->
+      $past(state) == SYMBOLS && k_out == 7'd90 && soft_valid == '0 && !bank_odd);
   // verilator lint_on SYNCASYNCNET
 
 endmodule
