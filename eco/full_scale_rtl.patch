--- a/rtl/pke_chain.sv
+++ b/rtl/pke_chain.sv
@@ -10,6 +10,7 @@
   input  logic [2:0]   end_count,
   input  logic         end_overflow,
   input  logic         end_cut,
+  input  logic         end_clipped,
   input  logic         distance_valid,
   input  logic [23:0]  distance,
   input  logic         distance_saturated,
@@ -150,6 +151,7 @@
   logic [2:0] end_queue_count [8];
   logic       end_queue_overflow [8];
   logic       end_queue_cut [8];
+  logic       end_queue_clipped [8];
   logic [3:0] end_tail;
 
   always_ff @(posedge clk) begin
@@ -158,12 +160,14 @@
         end_queue_count[entry] <= '0;
         end_queue_overflow[entry] <= 1'b0;
         end_queue_cut[entry] <= 1'b0;
+        end_queue_clipped[entry] <= 1'b0;
       end
       end_tail <= '0;
     end else if (end_valid) begin
       end_queue_count[end_tail[2:0]] <= end_count;
       end_queue_overflow[end_tail[2:0]] <= end_overflow;
       end_queue_cut[end_tail[2:0]] <= end_cut;
+      end_queue_clipped[end_tail[2:0]] <= end_clipped;
       end_tail <= end_tail + 4'd1;
     end
   end
@@ -176,6 +180,7 @@
   logic [2:0]       head_count;
   logic             head_overflow;
   logic             head_cut;
+  logic             head_clipped;
   logic [2:0]       collected;
   logic             saturated_seen;
   logic [3:0]       keep;
@@ -184,6 +189,7 @@
   assign head_count = end_queue_count[built[2:0]];
   assign head_overflow = end_queue_overflow[built[2:0]];
   assign head_cut = end_queue_cut[built[2:0]];
+  assign head_clipped = end_queue_clipped[built[2:0]];
   assign word_complete = built != end_tail && collected == head_count;
 
   always_ff @(posedge clk) begin
@@ -239,7 +245,7 @@
   assign word[124:109] = desc_tag[built[2:0]];
   assign word[125] = head_cut;
   assign word[126] = head_overflow && !head_cut;
-  assign word[127] = saturated_seen && !head_cut;
+  assign word[127] = (saturated_seen || head_clipped) && !head_cut;
 
   // LOCAL BUFFER
 
--- a/rtl/pke_spec_in.sv
+++ b/rtl/pke_spec_in.sv
@@ -35,7 +35,8 @@
   output logic [191:0] beat_data,
   output logic [15:0]  beat_start_threshold,
   output logic [15:0]  beat_floor,
-  output logic [7:0]   beat_fraction
+  output logic [7:0]   beat_fraction,
+  output logic [3:0]   slot_clipped        // a raw pixel at full scale, by slot
 );
 
   // Only the full lane count is built. Any other value fails elaboration on
@@ -151,6 +152,26 @@
     end
   end
 
+  // FULL-SCALE PIXELS
+  // Every raw pixel of an entering beat is compared with 4095. Beat 0 loads
+  // its slot's flag, and later beats add to it.
+  logic [LANES-1:0] pixel_full;
+  logic             beat_clipped;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_full
+    assign pixel_full[lane] = &beat_data[12*lane +: 12];
+  end
+
+  assign beat_clipped = |pixel_full;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_clipped <= '0;
+    end else if (beat_valid) begin
+      slot_clipped[beat_slot] <= beat_clipped | (~beat_first & slot_clipped[beat_slot]);
+    end
+  end
+
   // SPECTRUM SNAPSHOT
   // Taken with beat 0 and held for every later beat of the spectrum.
   always_ff @(posedge clk) begin
--- a/rtl/pke_tracker.sv
+++ b/rtl/pke_tracker.sv
@@ -14,6 +14,7 @@
   input  logic [15:0]         beat_start_threshold,
   input  logic [15:0]         beat_floor,
   input  logic [7:0]          beat_fraction,
+  input  logic [3:0]          slot_clipped,
 
   // Lanes
   output logic [7:0]          lane_fraction,     // stage 6
@@ -36,7 +37,8 @@
   output logic                end_valid,
   output logic [2:0]          end_count,
   output logic                end_overflow,
-  output logic                end_cut
+  output logic                end_cut,
+  output logic                end_clipped
 );
 
   if (LANES != 16) begin : g_lanes_unsupported
@@ -350,11 +352,12 @@
 
   // END RECORD
   // It leaves one cycle after the last peak record of its spectrum. A cut
-  // spectrum reports no overflow.
+  // spectrum reports no overflow and no full-scale pixel.
   logic       end_pending;
   logic [2:0] pending_count;
   logic       pending_overflow;
   logic       pending_cut;
+  logic       pending_clipped;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -362,22 +365,26 @@
       pending_count    <= '0;
       pending_overflow <= 1'b0;
       pending_cut      <= 1'b0;
+      pending_clipped  <= 1'b0;
       end_valid        <= 1'b0;
       end_count        <= '0;
       end_overflow     <= 1'b0;
       end_cut          <= 1'b0;
+      end_clipped      <= 1'b0;
     end else begin
       end_pending <= e1_valid & e1_last;
       if (e1_valid & e1_last) begin
         pending_count    <= count_next;
         pending_overflow <= overflow_next & ~e1_cut;
         pending_cut      <= e1_cut;
+        pending_clipped  <= slot_clipped[e1_info.slot] & ~e1_cut;
       end
       end_valid <= end_pending;
       if (end_pending) begin
         end_count    <= pending_count;
         end_overflow <= pending_overflow;
         end_cut      <= pending_cut;
+        end_clipped  <= pending_clipped;
       end
     end
   end
--- a/rtl/rinjani_pke.sv
+++ b/rtl/rinjani_pke.sv
@@ -151,6 +151,8 @@
   logic [2:0]  end_count;
   logic        end_overflow;
   logic        end_cut;
+  logic        end_clipped;
+  logic [3:0]  slot_clipped;
   logic        centroid_valid;
   logic [13:0] centroid_position;
   logic [5:0]  centroid_point;
@@ -267,7 +269,8 @@
     .beat_data            (beat_data),
     .beat_start_threshold (beat_start_threshold),
     .beat_floor           (beat_floor),
-    .beat_fraction        (beat_fraction)
+    .beat_fraction        (beat_fraction),
+    .slot_clipped         (slot_clipped)
   );
 
   pke_cal_mem #(.LANES(LANES)) u_cal_mem (
@@ -313,6 +316,7 @@
     .beat_start_threshold (beat_start_threshold),
     .beat_floor           (beat_floor),
     .beat_fraction        (beat_fraction),
+    .slot_clipped         (slot_clipped),
     .lane_fraction        (lane_fraction),
     .lane_floor           (lane_floor),
     .lane_normalized      (lane_normalized),
@@ -327,7 +331,8 @@
     .end_valid            (end_valid),
     .end_count            (end_count),
     .end_overflow         (end_overflow),
-    .end_cut              (end_cut)
+    .end_cut              (end_cut),
+    .end_clipped          (end_clipped)
   );
 
   pke_spec_store u_store (
@@ -389,6 +394,7 @@
     .end_count          (end_count),
     .end_overflow       (end_overflow),
     .end_cut            (end_cut),
+    .end_clipped        (end_clipped),
     .distance_valid     (distance_valid),
     .distance           (distance),
     .distance_saturated (distance_saturated),
