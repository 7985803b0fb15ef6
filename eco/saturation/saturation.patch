diff --git a/doc/interface.rst b/doc/interface.rst
index 25fd6b4..3812a15 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -178,6 +178,8 @@ Address      Name             Access Reset    Fields
 0x400+32s+C  TAP_PLUS[s]      ro     0        [15:0] TP real, [31:16] TP imaginary
 0x400+32s+10 NOISE[s]         ro     4096     [15:0] SIGMA2
 0x400+32s+14 SYMBOLS[s]       ro     0        [15:0] updates since the enable or packet start
+0x400+32s+18 SATURATIONS[s]   ro     0        [15:0] clipped tones of stream s since the last
+                                              read of this register; clear-on-read
 ============ ================ ====== ======== =====================================================
 
 CTRL resets to 0, so the block starts disabled and idle. The reset values of
@@ -188,6 +190,36 @@ are (12, 509), (515, 1012), (1036, 1533), (1539, 2036), (2060, 2557), (2563,
 after its last update, and the initial state from the enable on. SYMBOLS wraps
 at 65,536 and restarts at the update of a packet's first symbol.
 
+Saturation counts
+^^^^^^^^^^^^^^^^^
+
+The lanes round each corrected tone to 14 bits and clip it to the range
+-8,192 to 8,191. SATURATIONS[s] counts the tones of stream ``s`` whose I or Q
+(or both) was clipped, each tone once. A zero tone that the ingress inserted
+for a missing bin is never clipped. A tone is counted when it is transferred on
+the demapper link, that is in a cycle with ``dm_valid[k]`` and ``dm_ready``
+high, so a tone that waits in its slot under backpressure counts once, when it
+leaves. All tones of one stream that leave in one cycle count, up to one for
+each lane.
+
+A count is clear-on-read. The core answers a read in one ``clk`` cycle, the
+cycle before its acknowledge rises. A tone transferred two or more cycles before
+that cycle is returned by this read (or an earlier one), and a tone transferred
+in the cycle before it or later is left for the next read. So every clipped tone
+is returned by exactly one read, and none is lost between two reads. The count
+stops at 65,535 and stays there until it is read. Setting ENABLE clears every
+count, as does a core reset. A write to SATURATIONS is ignored like a write to
+any read-only register and does not clear it.
+
+A read that an APB reset cuts short after the core has answered it has still
+cleared its count, so the tones that it held are lost. A read that the core
+drops whole, as in the APB reset table above, clears nothing.
+
+For example, with stream 2 clipping one tone in every cycle on both lanes and
+``dm_ready`` high, a read of SATURATIONS[2] every 100 cycles returns about 200
+each time, and the returned values add up to the number of clipped tones that
+left the block, up to the two cycles before the last answer.
+
 Requests that meet
 ------------------
 
@@ -213,9 +245,11 @@ stream                                      cycle in which the core sampled it.
                                             hand-off. Reads of several fields during an update can
                                             therefore mix two symbols; a consistent set is read
                                             while the stream has no traffic.
+Read of SATURATIONS[s] and a clipped tone   Both take effect. Tones of stream ``s`` transferred in
+of stream s in the cycles around it         the cycle before the core answers go to the next read.
 Configuration write while not idle          Refused: the access completes with ``apb_pslverr`` and
                                             nothing changes (the *idle* registers and setting
                                             ENABLE).
 =========================================== =========================================================
 
-A counter saturates at 65,535 and is cleared only by reset.
+DROPS and FILLS saturate at 65,535 and are cleared only by reset.
diff --git a/rtl/pnt.sv b/rtl/pnt.sv
index 3a2c4a3..c0c6ed4 100644
--- a/rtl/pnt.sv
+++ b/rtl/pnt.sv
@@ -84,8 +84,12 @@ module pnt #(
   logic [2:0]  rb_field;
   logic [31:0] rb_data;
   logic        apb_pready_q;
+  logic [LANES-1:0]      clip_event;
+  logic [LANES-1:0][2:0] clip_stream;
 
-  pnt_regs u_regs (
+  pnt_regs #(
+    .LANES (LANES)
+  ) u_regs (
     .clk           (clk),
     .rst           (rst),
     .scan_en       (scan_en),
@@ -107,6 +111,8 @@ module pnt #(
     .ev_flag       (ev_flag),
     .ev_drop       (ev_drop),
     .ev_fill       (ev_fill),
+    .clip_event    (clip_event),
+    .clip_stream   (clip_stream),
     .rb_stream     (rb_stream),
     .rb_field      (rb_field),
     .rb_data       (rb_data)
@@ -376,6 +382,7 @@ module pnt #(
   logic [LANES-1:0][3:0]  lane_weight;
   logic [LANES-1:0][2:0]  lane_stream;
   logic [LANES-1:0][11:0] lane_bin;
+  logic [LANES-1:0]       lane_clip;
   logic [LANES-1:0]       lane_busy;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
@@ -409,6 +416,7 @@ module pnt #(
       .out_weight   (lane_weight[l]),
       .out_stream   (lane_stream[l]),
       .out_bin      (lane_bin[l]),
+      .out_clip     (lane_clip[l]),
       .busy         (lane_busy[l])
     );
   end
@@ -436,12 +444,15 @@ module pnt #(
     .lane_weight (lane_weight),
     .lane_stream (lane_stream),
     .lane_bin    (lane_bin),
+    .lane_clip   (lane_clip),
     .dm_valid    (dm_valid_q),
     .dm_i        (egress_i),
     .dm_q        (egress_q),
     .dm_weight   (egress_weight),
     .dm_stream   (egress_stream),
     .dm_bin      (egress_bin),
+    .clip_event  (clip_event),
+    .clip_stream (clip_stream),
     .busy        (egress_busy)
   );
 
diff --git a/rtl/pnt_egress.sv b/rtl/pnt_egress.sv
index 33727ad..0ac2d14 100644
--- a/rtl/pnt_egress.sv
+++ b/rtl/pnt_egress.sv
@@ -1,7 +1,8 @@
 // Output slots to the demapper, one per lane, and the registered copies of its ready.
 // A lane moves only in cycles whose registered ready is high, which lags dm_ready by
 // one cycle, so each slot has a skid entry for the one tone that a lane can still
-// deliver after the demapper has stopped taking.
+// deliver after the demapper has stopped taking. A clipped tone that leaves a slot is
+// registered as an event with its stream, for the saturation counts of the register file.
 module pnt_egress #(
   parameter int LANES = 3
 ) (
@@ -17,6 +18,7 @@ module pnt_egress #(
   input  logic [LANES-1:0][3:0]  lane_weight,
   input  logic [LANES-1:0][2:0]  lane_stream,
   input  logic [LANES-1:0][11:0] lane_bin,
+  input  logic [LANES-1:0]       lane_clip,
 
   output logic [LANES-1:0]       dm_valid,
   output logic [LANES-1:0][13:0] dm_i,
@@ -24,6 +26,8 @@ module pnt_egress #(
   output logic [LANES-1:0][3:0]  dm_weight,
   output logic [LANES-1:0][2:0]  dm_stream,
   output logic [LANES-1:0][11:0] dm_bin,
+  output logic [LANES-1:0]       clip_event,
+  output logic [LANES-1:0][2:0]  clip_stream,
   output logic                   busy
 );
 
@@ -35,6 +39,8 @@ module pnt_egress #(
   logic [LANES-1:0][3:0]  skid_weight;
   logic [LANES-1:0][2:0]  skid_stream;
   logic [LANES-1:0][11:0] skid_bin;
+  logic [LANES-1:0]       skid_clip;
+  logic [LANES-1:0]       dm_clip;
 
   // ready copies
   // Each lane and the drain get a register of their own, because each one drives
@@ -82,12 +88,14 @@ module pnt_egress #(
         dm_weight[l] <= skid_weight[l];
         dm_stream[l] <= skid_stream[l];
         dm_bin[l]    <= skid_bin[l];
+        dm_clip[l]   <= skid_clip[l];
       end else if (open[l] && arrive[l]) begin
         dm_i[l]      <= lane_i[l];
         dm_q[l]      <= lane_q[l];
         dm_weight[l] <= lane_weight[l];
         dm_stream[l] <= lane_stream[l];
         dm_bin[l]    <= lane_bin[l];
+        dm_clip[l]   <= lane_clip[l];
       end
 
       if (!open[l] && arrive[l]) begin
@@ -96,10 +104,26 @@ module pnt_egress #(
         skid_weight[l] <= lane_weight[l];
         skid_stream[l] <= lane_stream[l];
         skid_bin[l]    <= lane_bin[l];
+        skid_clip[l]   <= lane_clip[l];
       end
     end
   end
 
+  // clip events
+  // A tone counts when it is transferred, with dm_ready at the port in the same cycle. The
+  // event is registered here and added a cycle later, so no adder hangs on dm_ready.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_event <= '0;
+    end else begin
+      clip_event <= dm_valid & dm_clip & {LANES{dm_ready}};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    clip_stream <= dm_stream;
+  end
+
   assign busy = (|dm_valid) | (|skid_valid);
 
 endmodule
diff --git a/rtl/pnt_lane.sv b/rtl/pnt_lane.sv
index 86cf084..3711b14 100644
--- a/rtl/pnt_lane.sv
+++ b/rtl/pnt_lane.sv
@@ -1,7 +1,7 @@
 // Correction lane: each cycle it takes one tone command from the drain, picks the
 // tone and its two neighbours from the landed words, forms z = C0 x[p] + CM x[p-1]
 // + CP x[p+1] exactly from products of half tone components over two stages of sums,
-// and rounds and saturates it. Words land in a three-entry queue, and the tones just
+// and rounds and saturates it, with a flag for a tone whose I or Q was clipped. Words land in a three-entry queue, and the tones just
 // outside a run in carry registers of the run's set. The next run's coefficients wait
 // in a spare register and reach the multipliers with the run's first tone, so a run
 // switch costs no cycle. All stages run on clocks gated by the lane's own copy of the
@@ -39,6 +39,7 @@ module pnt_lane
   output logic                  out_valid,
   output logic [13:0]           out_i,
   output logic [13:0]           out_q,
+  output logic                  out_clip,
   output logic [3:0]            out_weight,
   output logic [2:0]            out_stream,
   output logic [11:0]           out_bin,
@@ -156,6 +157,14 @@ module pnt_lane
     end
   endfunction
 
+  function automatic logic clips(input logic signed [32:0] value);
+    logic signed [32:0] biased;
+    logic signed [32:0] scaled;
+    biased = value + 33'sd8192 - ((value < 0) ? 33'sd1 : 33'sd0);
+    scaled = biased >>> 14;
+    clips = (scaled > 33'sd8191) || (scaled < -33'sd8192);
+  endfunction
+
   function automatic logic signed [7:0] tone_half(input logic [13:0] component, input int upper);
     return upper != 0 ? 8'($signed(component[13:7])) : {1'b0, component[6:0]};
   endfunction
@@ -449,6 +458,7 @@ module pnt_lane
     out_bin    <= l4_bin;
     out_i      <= l4_zero ? 14'd0 : round_saturate(z_i);
     out_q      <= l4_zero ? 14'd0 : round_saturate(z_q);
+    out_clip   <= !l4_zero && (clips(z_i) || clips(z_q));
   end
 
   // valid bits
diff --git a/rtl/pnt_regs.sv b/rtl/pnt_regs.sv
index 9fea718..108904d 100644
--- a/rtl/pnt_regs.sv
+++ b/rtl/pnt_regs.sv
@@ -1,7 +1,9 @@
 // Register file: APB slave in the apb_clk domain, registers in the core domain
 module pnt_regs
   import pnt_pkg::*;
-(
+#(
+  parameter int LANES = 3
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
@@ -25,6 +27,8 @@ module pnt_regs
   input  logic [4:0]  ev_flag,
   input  logic [1:0]  ev_drop,
   input  logic [1:0]  ev_fill,
+  input  logic [LANES-1:0]      clip_event,
+  input  logic [LANES-1:0][2:0] clip_stream,
   output logic [2:0]  rb_stream,
   output logic [2:0]  rb_field,
   input  logic [31:0] rb_data
@@ -60,7 +64,9 @@ module pnt_regs
     .response_error (response_error)
   );
 
-  pnt_regs_core u_core (
+  pnt_regs_core #(
+    .LANES (LANES)
+  ) u_core (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
@@ -77,6 +83,8 @@ module pnt_regs
     .ev_flag        (ev_flag),
     .ev_drop        (ev_drop),
     .ev_fill        (ev_fill),
+    .clip_event     (clip_event),
+    .clip_stream    (clip_stream),
     .rb_stream      (rb_stream),
     .rb_field       (rb_field),
     .rb_data        (rb_data)
diff --git a/rtl/pnt_regs_core.sv b/rtl/pnt_regs_core.sv
index 1fd7d0a..61475fe 100644
--- a/rtl/pnt_regs_core.sv
+++ b/rtl/pnt_regs_core.sv
@@ -4,9 +4,12 @@
 // every write to the tone plan, a walk over the ranges derives the offsets, N and WPS, and no
 // access starts until it is done, so the enable check always sees the final N. The plan
 // tables, offsets and access words sit behind clock gates, as they change only on a write.
+// Each stream's saturation count is cleared by the read that returns it.
 module pnt_regs_core
   import pnt_pkg::*;
-(
+#(
+  parameter int LANES = 3
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
@@ -25,6 +28,8 @@ module pnt_regs_core
   input  logic [4:0]  ev_flag,
   input  logic [1:0]  ev_drop,
   input  logic [1:0]  ev_fill,
+  input  logic [LANES-1:0]      clip_event,
+  input  logic [LANES-1:0][2:0] clip_stream,
   output logic [2:0]  rb_stream,
   output logic [2:0]  rb_field,
   input  logic [31:0] rb_data
@@ -48,6 +53,7 @@ module pnt_regs_core
   localparam logic [5:0] PAGE_RANGE       = 6'b000010;
   localparam logic [3:0] PAGE_PILOT       = 4'b0010;
   localparam logic [3:0] PAGE_READBACK    = 4'b0100;
+  localparam logic [2:0] RB_SATURATIONS   = 3'd6;
 
   // EHT 320 MHz plan: two ranges around each of four centres
   function automatic logic [11:0] plan_start(int r);
@@ -147,6 +153,13 @@ module pnt_regs_core
   logic [15:0]             fills;
   logic [16:0]             drops_sum;
   logic [16:0]             fills_sum;
+  logic [STREAMS-1:0][15:0] saturations;
+  logic [STREAMS-1:0][2:0]  clips;
+  logic [STREAMS-1:0]       saturations_clear;
+  logic [STREAMS-1:0][4:0]  saturations_low;
+  logic [STREAMS-1:0][11:0] saturations_high;
+  logic [STREAMS-1:0]       saturations_full;
+  logic                    saturations_pending;
 
   // gated clocks
   logic                    command_clk;
@@ -238,8 +251,12 @@ module pnt_regs_core
       idle_only = 1'b1;
       read_value = {20'd0, pilot[command_word[5:0]]};
     end else if (command_word[9:6] == PAGE_READBACK) begin
-      mapped = (command_word[2:0] <= RB_SYMBOLS);
-      read_value = readback;
+      mapped = (command_word[2:0] <= RB_SATURATIONS);
+      if (saturations_pending) begin
+        read_value = {16'd0, saturations[command_word[5:3]]};
+      end else begin
+        read_value = readback;
+      end
     end else begin
       case (command_word)
         WORD_CTRL: begin
@@ -521,6 +538,54 @@ module pnt_regs_core
     end
   end
 
+  // saturation counts
+  // The read returns the count and restarts it from this cycle's clipped tones, so that no
+  // tone is lost or reported twice between reads. The read is decoded in the cycle before it
+  // is answered, and the clear comes after the adder, to keep both off the counters' path.
+  // Only the low four bits wait for this cycle's tones. The upper bits are incremented from
+  // the register alone and picked by the low carry.
+  // Setting ENABLE clears every count a cycle after the write, when no tone can be on its way,
+  // since the core was idle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturations_pending <= 1'b0;
+    end else begin
+      saturations_pending <= fetch && request_sync && !command_write && (command_word[9:6] == PAGE_READBACK)
+                          && (command_word[2:0] == RB_SATURATIONS);
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < STREAMS; s++) begin
+      clips[s] = '0;
+      for (int l = 0; l < LANES; l++) begin
+        clips[s] = clips[s] + 3'(clip_event[l] && (clip_stream[l] == 3'(s)));
+      end
+      saturations_clear[s] = cfg_init || (saturations_pending && request_sync && (command_word[5:3] == 3'(s)));
+      saturations_low[s] = {1'b0, saturations[s][3:0]} + 5'(clips[s]);
+      saturations_high[s] = saturations[s][15:4] + 12'd1;
+      saturations_full[s] = saturations_low[s][4] && (&saturations[s][15:4]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturations <= '0;
+    end else begin
+      for (int s = 0; s < STREAMS; s++) begin
+        if (saturations_clear[s]) begin
+          saturations[s] <= 16'(clips[s]);
+        end else if (saturations_full[s]) begin
+          saturations[s] <= 16'hFFFF;
+        end else if (saturations_low[s][4]) begin
+          saturations[s] <= {saturations_high[s], saturations_low[s][3:0]};
+        end else begin
+          saturations[s] <= {saturations[s][15:4], saturations_low[s][3:0]};
+        end
+      end
+    end
+  end
+
   // configuration to the units
   // PLAN_NR reads back as written, but the units see at most 16 ranges, as the walk counts.
   always_comb begin
