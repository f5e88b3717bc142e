diff -ruN a/rtl/turmeric.v b/rtl/turmeric.v
--- a/rtl/turmeric.v
+++ b/rtl/turmeric.v
@@ -158,6 +158,7 @@
   wire         event_dropped_word;
   wire         event_abandoned;
   wire         event_flush;
+  wire [4:0]   clipped_lanes;
 
   turmeric_registers #(
     .SUBDECODERS(SUBDECODERS)
@@ -193,7 +194,8 @@
     .event_frame_out(event_frame_out),
     .event_dropped_word(event_dropped_word),
     .event_abandoned(event_abandoned),
-    .event_flush(event_flush)
+    .event_flush(event_flush),
+    .event_clipped(clipped_lanes)
   );
 
   // sample path
@@ -247,7 +249,8 @@
     .event_frame_in(event_frame_in),
     .event_dropped_word(event_dropped_word),
     .event_abandoned(event_abandoned),
-    .event_flush(event_flush)
+    .event_flush(event_flush),
+    .clipped_lanes(clipped_lanes)
   );
 
   // decoders and output
diff -ruN a/rtl/turmeric_echo.v b/rtl/turmeric_echo.v
--- a/rtl/turmeric_echo.v
+++ b/rtl/turmeric_echo.v
@@ -24,7 +24,8 @@
   output                result_flush,
   output [TAG_BITS-1:0] result_tag,
   output [127:0]        result_samples,
-  output [31:0]         result_decisions
+  output [31:0]         result_decisions,
+  output [4:0]          result_clipped
 );
 
   integer lane;
@@ -60,6 +61,7 @@
   reg                s4_flush;
   reg [TAG_BITS-1:0] s4_tag;
   reg [127:0]        s4_samples;
+  reg [4:0]          s4_clipped;
   reg [31:0]         s4_sign;
   reg [31:0]         s4_term;
 
@@ -106,6 +108,7 @@
   assign result_tag = s5_tag;
   assign result_samples = s5_samples;
   assign result_decisions = s5_decisions;
+  assign result_clipped = s4_valid ? s4_clipped : 5'd0;
 
   // clock gates
   // The valid chain runs while any word is in flight. Each stage's data
@@ -257,20 +260,29 @@
     end
   end
 
-  // stage 3: round half away from zero and saturate
+  // stage 3: round half away from zero, saturate and count clipped lanes
   reg [127:0] samples;
   reg [13:0]  rounded;
+  reg         saturate_high;
+  reg         saturate_low;
+  reg [15:0]  clip_flags;
+  reg [4:0]   clip_count;
 
   always @(*) begin
+    clip_count = 5'd0;
     for (lane = 0; lane < 16; lane = lane + 1) begin
       rounded = s3_sums[14*lane +: 14] + 14'd7 + {13'd0, ~s3_sums[14*lane+13]};
-      if (~rounded[13] & (rounded[12:11] != 2'b00)) begin
+      saturate_high = ~rounded[13] & (rounded[12:11] != 2'b00);
+      saturate_low = rounded[13] & (rounded[12:11] != 2'b11);
+      if (saturate_high) begin
         samples[8*lane +: 8] = 8'h7f;
-      end else if (rounded[13] & (rounded[12:11] != 2'b11)) begin
+      end else if (saturate_low) begin
         samples[8*lane +: 8] = 8'h80;
       end else begin
         samples[8*lane +: 8] = rounded[11:4];
       end
+      clip_flags[lane] = saturate_high | saturate_low;
+      clip_count = clip_count + {4'd0, clip_flags[lane]};
     end
   end
 
@@ -440,6 +452,7 @@
   always @(posedge stage_clk[3]) begin
     s4_tag <= s3_tag;
     s4_samples <= samples;
+    s4_clipped <= clip_count;
     s4_sign <= s3_sign;
     s4_term <= s3_term;
   end
diff -ruN a/rtl/turmeric_frontend.v b/rtl/turmeric_frontend.v
--- a/rtl/turmeric_frontend.v
+++ b/rtl/turmeric_frontend.v
@@ -46,7 +46,8 @@
   output         event_frame_in,
   output         event_dropped_word,
   output         event_abandoned,
-  output         event_flush
+  output         event_flush,
+  output [4:0]   clipped_lanes
 );
 
   localparam FRAME_WORDS = 14 * SUBDECODERS;
@@ -111,7 +112,8 @@
     .result_flush(result_flush),
     .result_tag(result_tag),
     .result_samples(result_samples),
-    .result_decisions(result_decisions)
+    .result_decisions(result_decisions),
+    .result_clipped(clipped_lanes)
   );
 
   turmeric_block_buffer #(
diff -ruN a/rtl/turmeric_registers.v b/rtl/turmeric_registers.v
--- a/rtl/turmeric_registers.v
+++ b/rtl/turmeric_registers.v
@@ -38,7 +38,8 @@
   input          event_frame_out,
   input          event_dropped_word,
   input          event_abandoned,
-  input          event_flush
+  input          event_flush,
+  input  [4:0]   event_clipped
 );
 
   localparam [5:0] ID_INDEX         = 6'd0;
@@ -51,8 +52,9 @@
   localparam [5:0] WEIGHT1_INDEX    = 6'd7;
   localparam [5:0] WEIGHT2_INDEX    = 6'd8;
   localparam [5:0] COUNTER_INDEX    = 6'd9;
+  localparam [5:0] CLIPPED_INDEX    = 6'd14;
 
-  localparam [31:0] IDENTIFICATION = {16'h544D, 8'h01, SUBDECODERS[7:0]};
+  localparam [31:0] IDENTIFICATION = {16'h544D, 8'h02, SUBDECODERS[7:0]};
 
   // address decode
   wire [5:0] index = access_address[5:0];
@@ -244,6 +246,25 @@
     end
   endgenerate
 
+  // clipped samples
+  reg  [31:0] clipped_count;
+  wire clipped_clk;
+
+  turmeric_clock_gate clipped_gate (
+    .clk(clk),
+    .enable(rst || (event_clipped != 5'd0)),
+    .test_enable(test_enable),
+    .gated_clk(clipped_clk)
+  );
+
+  always @(posedge clipped_clk) begin
+    if (rst) begin
+      clipped_count <= 32'd0;
+    end else begin
+      clipped_count <= clipped_count + {27'd0, event_clipped};
+    end
+  end
+
   // accumulator access
   // an access left behind by a fabric reset still runs to its acc_done, so a new one waits for it
   // and only an access started for the current bridge request reports back
@@ -319,6 +340,7 @@
       COUNTER_INDEX + 6'd2: register_read_data = counter_value[2];
       COUNTER_INDEX + 6'd3: register_read_data = counter_value[3];
       COUNTER_INDEX + 6'd4: register_read_data = counter_value[4];
+      CLIPPED_INDEX:        register_read_data = clipped_count;
       default:              register_read_data = 32'd0;
     endcase
   end
