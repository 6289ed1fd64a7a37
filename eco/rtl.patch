diff -ruN a/rtl/timing_replay.sv b/rtl/timing_replay.sv
--- a/rtl/timing_replay.sv
+++ b/rtl/timing_replay.sv
@@ -1,9 +1,10 @@
-// Replay engine of the timing unit. Channels whose pilot has begun wait in a pending mask and are
-// taken round robin. For the channel taken, its own chip loop runs twice over the stored samples
-// from 96 before the write pointer: once to estimate the link frequency and once to search again
-// with that estimate, following the new samples as they are written. The 17th sample of the
-// channel after the start is the hand-back sample, which may take the engine's state in place of
-// its own. History words are read in PROJ cycles that the live path leaves free.
+// Replay engine of the timing unit. Channels whose pilot has begun wait in a pending mask, as long
+// as their pilot count stands, and are taken round robin. For the channel taken, its own chip loop
+// runs twice over the stored samples from 96 before the write pointer: once to estimate the link
+// frequency and once to search again with that estimate, following the new samples as they are
+// written. The 17th sample of the channel after the start is the hand-back sample, which may take
+// the engine's state in place of its own. History words are read in PROJ cycles that the live
+// path leaves free.
 
 module timing_replay (
     input  logic             clk,
@@ -18,6 +19,7 @@
     input  logic             capture,
     input  logic [3:0]       capture_channel,
     input  logic             request,
+    input  logic             expire,
     input  logic             live_data,
     input  logic [3:0]       live_channel,
     input  logic             release_engine,
@@ -67,7 +69,7 @@
             pending <= '0;
         end else begin
             for (int c = 0; c < 16; c++) begin
-                if (!channel_enable[c] || (live_data && live_channel == 4'(c))) begin
+                if (!channel_enable[c] || ((live_data || expire) && live_channel == 4'(c))) begin
                     pending[c] <= 1'b0;
                 end else if (request && live_channel == 4'(c) && !(busy && channel == 4'(c))) begin
                     pending[c] <= 1'b1;
diff -ruN a/rtl/timing_unit.sv b/rtl/timing_unit.sv
--- a/rtl/timing_unit.sv
+++ b/rtl/timing_unit.sv
@@ -401,6 +401,7 @@
     logic [4:0]  pilot_before;
     logic        deep_enough;
     logic        request;
+    logic        expire;
     logic        allowed;
     logic        live_data;
 
@@ -440,6 +441,10 @@
                      && (final_state[23:19] >= REPLAY_PILOT) && deep_enough && allowed;
     assign live_data = write_back && (mode != MODE_SEARCH);
 
+    // A request lasts only while the pilot count that raised it stands, so that requests raised
+    // in noise do not wait in the mask and take the engine long after their count has fallen
+    assign expire = write_back && (mode == MODE_SEARCH) && (final_state[23:19] < REPLAY_PILOT);
+
     timing_replay u_replay (
         .clk              (clk),
         .rst_n            (rst_n),
@@ -453,6 +458,7 @@
         .capture          (capture),
         .capture_channel  (input_channel),
         .request          (request),
+        .expire           (expire),
         .live_data        (live_data),
         .live_channel     (row_channel),
         .release_engine   (release_engine),
