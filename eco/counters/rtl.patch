diff -ru rtl/bfp.sv
--- rtl/bfp.sv
+++ rtl/bfp.sv
@@ -17,7 +17,9 @@
   output logic [63:0]              beat_data,
   output logic                     beat_last,
   input  logic                     beat_ready,
-  output logic [STREAMS-1:0][15:0] overflow
+  output logic [STREAMS-1:0][15:0] overflow,
+  input  logic [STREAMS-1:0]       overflow_write,
+  input  logic [15:0]              counter_data
 );
 
   // Bit k is set when the magnitude reaches 2^(11 + k). A negative value
@@ -142,13 +144,40 @@
         write_address[st] <= 8'd0;
         block_range[st] <= 4'd0;
         stream_sequence[st] <= 8'd0;
-        overflow[st] <= 16'd0;
       end else if (hit[st]) begin
         half[st] <= !half[st];
         write_address[st] <= write_address[st] + {7'd0, half[st]};
         block_range[st] <= close[st] ? 4'd0 : block_range[st] | sample_range;
         stream_sequence[st] <= stream_sequence[st] + {7'd0, close[st]};
-        overflow[st] <= overflow[st] + {15'd0, close[st] & full[st]};
+      end
+    end
+  end
+
+  // dropped blocks
+  // A drop at the writing edge counts on top of the written value, and the count stops at
+  // 0xFFFF. Both sums are formed ahead of the write select, which arrives late from the
+  // register port. A port reset wins over a write.
+  logic [STREAMS-1:0]       drop;
+  logic [15:0]              counter_data_plus;
+  logic [STREAMS-1:0][15:0] overflow_written;
+  logic [STREAMS-1:0][15:0] overflow_counted;
+
+  assign counter_data_plus = counter_data + {15'd0, !(&counter_data)};
+
+  always_comb begin
+    for (int st = 0; st < STREAMS; st++) begin
+      drop[st] = close[st] & full[st];
+      overflow_written[st] = drop[st] ? counter_data_plus : counter_data;
+      overflow_counted[st] = drop[st] ? overflow[st] + {15'd0, !(&overflow[st])} : overflow[st];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int st = 0; st < STREAMS; st++) begin
+      if (stream_reset[st]) begin
+        overflow[st] <= 16'd0;
+      end else if (overflow_write[st] | drop[st]) begin
+        overflow[st] <= overflow_write[st] ? overflow_written[st] : overflow_counted[st];
       end
     end
   end
diff -ru rtl/cfg_port.sv
--- rtl/cfg_port.sv
+++ rtl/cfg_port.sv
@@ -30,7 +30,9 @@
   output logic [7:0][23:0] freq_offset,
   output logic             err_valid,
   output logic [2:0]       err_stream,
-  output logic [15:0]      err_value
+  output logic [15:0]      err_value,
+  output logic [7:0]       overflow_write,
+  output logic [3:0]       deframe_write
 );
 
   // request synchronizer and handshake
@@ -74,6 +76,18 @@
     end
   end
 
+  // counter writes
+  // These reach the counters without a register, so a counter loads cfg_wdata at the edge
+  // that performs the access, like every other register.
+  always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      overflow_write[s] = write_access & (cfg_addr == 8'h28 + 8'(s));
+    end
+    for (int p = 0; p < 4; p++) begin
+      deframe_write[p] = write_access & (cfg_addr == 8'h40 + 8'(p));
+    end
+  end
+
   // register file
   logic [7:0][15:0] error_report;
 
diff -ru rtl/lane.sv
--- rtl/lane.sv
+++ rtl/lane.sv
@@ -36,7 +36,9 @@
   output logic [2*PORTS-1:0][16:0] strobe_index,
   output logic [2*PORTS-1:0][31:0] iq_coef,
   output logic [PORTS-1:0][4:0] gain_applied,
-  output logic [PORTS-1:0][15:0] deframe_count
+  output logic [PORTS-1:0][15:0] deframe_count,
+  input  logic [PORTS-1:0] deframe_write,
+  input  logic [15:0] counter_data
 );
 
   localparam int STREAMS = 2 * PORTS;
@@ -232,12 +234,29 @@
   end
 
   // deframing errors of every popped entry
+  // An error at the writing edge counts on top of the written value, and the count stops at
+  // 0xFFFF. Both sums are formed ahead of the write select, which arrives late from the
+  // register port.
+  logic [15:0] counter_data_plus;
+
+  assign counter_data_plus = counter_data + {15'd0, !(&counter_data)};
+
   for (genvar p = 0; p < PORTS; p++) begin : g_deframe
+    logic        deframe_event;
+    logic [15:0] deframe_plus;
+    logic [15:0] deframe_written;
+    logic [15:0] deframe_counted;
+
+    assign deframe_event = entry_valid & entry_deframe & (entry_port == PORT_BITS'(p));
+    assign deframe_plus = deframe_count[p] + {15'd0, !(&deframe_count[p])};
+    assign deframe_written = deframe_event ? counter_data_plus : counter_data;
+    assign deframe_counted = deframe_event ? deframe_plus : deframe_count[p];
+
     always_ff @(posedge clk) begin
       if (core_reset) begin
         deframe_count[p] <= '0;
-      end else if (entry_valid & entry_deframe & (entry_port == PORT_BITS'(p))) begin
-        deframe_count[p] <= deframe_count[p] + 16'd1;
+      end else if (deframe_write[p] | deframe_event) begin
+        deframe_count[p] <= deframe_write[p] ? deframe_written : deframe_counted;
       end
     end
   end
diff -ru rtl/rxdfe.sv
--- rtl/rxdfe.sv
+++ rtl/rxdfe.sv
@@ -182,6 +182,8 @@
   logic [3:0][15:0] deframe_count;
   logic [3:0][4:0]  gain_applied;
   logic [3:0][4:0]  gain_commanded;
+  logic [7:0]       overflow_write;
+  logic [3:0]       deframe_write;
 
   cfg_port registers (
     .clk             (core_clk),
@@ -215,7 +217,9 @@
     .freq_offset     (freq_offset),
     .err_valid       (err_valid),
     .err_stream      (err_stream),
-    .err_value       (err_value)
+    .err_value       (err_value),
+    .overflow_write  (overflow_write),
+    .deframe_write   (deframe_write)
   );
 
   // frequency loop
@@ -292,7 +296,9 @@
       .strobe_index   (strobe_index[STREAMS * l +: STREAMS]),
       .iq_coef        (iq_coef[STREAMS * l +: STREAMS]),
       .gain_applied   (gain_applied[PORTS * l +: PORTS]),
-      .deframe_count  (deframe_count[PORTS * l +: PORTS])
+      .deframe_count  (deframe_count[PORTS * l +: PORTS]),
+      .deframe_write  (deframe_write[PORTS * l +: PORTS]),
+      .counter_data   (cfg_wdata[15:0])
     );
 
     bfp #(.LANE(l), .NUM_LANES(NUM_LANES)) block_store (
@@ -308,7 +314,9 @@
       .beat_data  (beat_data[l]),
       .beat_last  (beat_last[l]),
       .beat_ready (beat_ready[l]),
-      .overflow   (overflow[STREAMS * l +: STREAMS])
+      .overflow       (overflow[STREAMS * l +: STREAMS]),
+      .overflow_write (overflow_write[STREAMS * l +: STREAMS]),
+      .counter_data   (cfg_wdata[15:0])
     );
   end
 
