diff -u tb/rxdfe_tb.sv
--- tb/rxdfe_tb.sv
+++ tb/rxdfe_tb.sv
@@ -119,6 +119,7 @@
   bit setup_done = 1'b0;
   longint rx_period_fs [4] = '{2034500, 2034500, 2034500, 2034500};
   longint rx_start_fs [4] = '{300000, 800000, 1300000, 1700000};
+  longint rx_restart_fs [4] = '{default: 137000};
   longint rx_next_fs [4];
   bit rx_running [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
   int rx_edges [4] = '{0, 0, 0, 0};
@@ -131,7 +132,7 @@
       forever begin
         if (!rx_running[p]) begin
           wait (rx_running[p]);
-          rx_next_fs[p] = longint'($realtime * 1.0e6) + 137000;
+          rx_next_fs[p] = longint'($realtime * 1.0e6) + rx_restart_fs[p];
         end
         #(real'(rx_next_fs[p]) / 1.0e6 - $realtime);
         rxclk[p] = 1'b1;
@@ -154,6 +155,14 @@
   real core_release_time = 0.0;
   real core_assert_time = -1.0;
 
+  // event counters 0 to 7 are OVERFLOW[s], 8 to 11 DEFRAME[p]
+  bit counter_loaded [12] = '{default: 0};
+  int counter_preset [12];
+  real counter_write_time [12];
+  real counter_events [12][$];
+  int block_closes [8] = '{default: 0};
+  real last_close_time [8] = '{default: -1.0e9};
+
   // port word generator
   typedef struct {
     int frame;
@@ -312,6 +321,7 @@
     if (smp.deframe && rst_n) begin
       deframe_formed[p]++;
       last_flag_time[p] = $realtime;
+      counter_events[8 + p].push_back($realtime);
     end
     if (p == watch_antenna && smp.carrier == watch_carrier && smp.index == watch_index
         && smp.epoch == watch_epoch) begin
@@ -634,6 +644,7 @@
     st_samples[s] = 0;
     drops_since_reset[s] = 0;
     last_block_end[s] = -1.0e9;
+    counter_clear(s);
   endfunction
 
   function automatic void antenna_reset(int a, bit core);
@@ -678,6 +689,8 @@
     end
     exp_blocks[s].push_back('{epoch: eng_epoch[a], seq_number: st_sequence[s], t_close: eng_last_t[a], slot: slot});
     exp_slot[s] = (slot + 1) % 32;
+    block_closes[s]++;
+    last_close_time[s] = eng_last_t[a];
     st_sequence[s] = (st_sequence[s] + 1) & 255;
     if (exp_blocks[s].size() > 30) fail($sformatf("stream %0d: more than 30 expected blocks not sent", s));
     match_blocks(s);
@@ -728,6 +741,7 @@
                          s, e.seq_number, last_block_end[s], e.t_close));
         blocks_dropped[s]++;
         drops_since_reset[s]++;
+        counter_events[s].push_back(e.t_close);
         void'(exp_blocks[s].pop_front());
       end else begin
         fail($sformatf("stream %0d: block seq %0d sent after seq %0d was expected", s, d.seq_number, e.seq_number));
@@ -1078,7 +1092,14 @@
   function automatic void drop_sample(int p, int serial);
     for (int n = ant_samples[p].size() - 1; n >= 0; n--)
       if (ant_samples[p][n].serial == serial) begin
-        if (ant_samples[p][n].deframe && rst_n) deframe_formed[p]--;
+        if (ant_samples[p][n].deframe && rst_n) begin
+          deframe_formed[p]--;
+          foreach (counter_events[8 + p][k])
+            if (counter_events[8 + p][k] == ant_samples[p][n].t_q) begin
+              counter_events[8 + p].delete(k);
+              break;
+            end
+        end
         ant_samples[p].delete(n);
         fifo_drops[p]++;
         return;
@@ -1310,11 +1331,53 @@
     previous_last = m_axis_tlast;
   endfunction
 
+  function automatic int counter_number(int address);
+    if (address >= 8'h28 && address < 8'h30) return address - 8'h28;
+    if (address >= 8'h40 && address < 8'h44) return address - 8'h40 + 8;
+    return -1;
+  endfunction
+
+  function automatic int counter_address(int n);
+    return n < 8 ? 8'h28 + n : 8'h40 + n - 8;
+  endfunction
+
+  function automatic int saturate_count(longint value);
+    return value > 32'hFFFF ? 32'hFFFF : int'(value);
+  endfunction
+
+  function automatic void counter_clear(int n);
+    counter_loaded[n] = 1'b0;
+    counter_events[n].delete();
+  endfunction
+
+  // the port reset wins over an OVERFLOW write, and DEFRAME loads during a port reset
+  function automatic void counter_write(int n, int unsigned data, int performed);
+    if (n < 8 && !rx_rst_n[n >> 1]) return;
+    counter_loaded[n] = 1'b1;
+    counter_preset[n] = data & 32'hFFFF;
+    counter_write_time[n] = edge_time(performed);
+  endfunction
+
+  // Events are timed at the pins: a deframing error when its sample is formed, a dropped block
+  // when its last sample is. One that falls within the latency window before the writing edge
+  // can reach the counter on either side of it, so the count is a range.
+  function automatic void counter_range(int n, output int low, output int high);
+    real window = n < 8 ? 120.0 : 40.0;
+    int sure = 0;
+    int maybe = 0;
+    foreach (counter_events[n][k])
+      if (counter_events[n][k] > counter_write_time[n]) sure++;
+      else if (counter_events[n][k] > counter_write_time[n] - window) maybe++;
+    low = saturate_count(longint'(counter_preset[n]) + sure);
+    high = saturate_count(longint'(counter_preset[n]) + sure + maybe);
+  endfunction
+
   // register port
   bit cfg_busy = 1'b0;
   bit cfg_hold_ack = 1'b0;
 
   function automatic void shadow_write(int address, int unsigned data, int performed);
+    if (counter_number(address) >= 0) counter_write(counter_number(address), data, performed);
     if (!reg_writable[address]) return;
     reg_shadow[address] = data & reg_mask[address];
     // a report written while its port is in reset sets no flag, because the loop state is held reset
@@ -1587,6 +1650,7 @@
       commanded_from_reset[a] = 1'b1;
       deframe_core_base[a] = deframe_formed[a];
     end
+    for (int n = 0; n < 12; n++) counter_clear(n);
     shadow_reset();
     loop_reset();
     for (int a = 0; a < 4; a++) epoch_after(a, ant_epoch[a], t);
@@ -1779,6 +1843,7 @@
         if (allow_drops && last_block_end[s] > e.t_close) begin
           blocks_dropped[s]++;
           drops_since_reset[s]++;
+          counter_events[s].push_back(e.t_close);
           continue;
         end
         fail($sformatf("stream %0d: block seq %0d closed at %0.1f ns was never sent", s, e.seq_number, e.t_close));
@@ -1811,7 +1876,8 @@
       int a = s >> 1;
       int unsigned value;
       if (!port_used[a] || !eng_live[a]) continue;
-      check_register(8'h28 + s, drops_since_reset[s] & 16'hFFFF, $sformatf("OVERFLOW[%0d]", s));
+      if (counter_loaded[s]) check_counter(s, $sformatf("OVERFLOW[%0d]", s));
+      else check_register(8'h28 + s, saturate_count(drops_since_reset[s]), $sformatf("OVERFLOW[%0d]", s));
       cfg_read_register(8'h30 + s, value);
       checks++;
       if (value != {16'(st_wi[s]), 16'(st_wr[s])}
@@ -1828,13 +1894,28 @@
     end
   endtask
 
+  task automatic check_counter(int n, string what);
+    int unsigned value;
+    int low, high;
+    cfg_read_register(counter_address(n), value);
+    counter_range(n, low, high);
+    checks++;
+    if (value < low || value > high)
+      fail($sformatf("%s reads 0x%08h, expected 0x%04h to 0x%04h after writing 0x%04h", what, value, low, high,
+                     counter_preset[n]));
+  endtask
+
   task automatic check_deframe_counts();
     for (int p = 0; p < 4; p++) begin
       int unsigned value;
+      if (counter_loaded[8 + p]) begin
+        check_counter(8 + p, $sformatf("DEFRAME[%0d]", p));
+        continue;
+      end
       cfg_read_register(8'h40 + p, value);
       checks++;
-      if (value != ((deframe_formed[p] - deframe_core_base[p]) & 16'hFFFF)
-          && value != ((deframe_formed[p] - deframe_port_base[p]) & 16'hFFFF))
+      if (value != saturate_count(deframe_formed[p] - deframe_core_base[p])
+          && value != saturate_count(deframe_formed[p] - deframe_port_base[p]))
         fail($sformatf("DEFRAME[%0d] reads %0d, expected %0d", p, value, deframe_formed[p] - deframe_core_base[p]));
     end
   endtask
@@ -1844,6 +1925,7 @@
   // run selection
   initial begin
     #(80000.0);
+    if (test_name == "registers") #(60000.0);
     fail("watchdog expired");
     $display("BENCH FAIL watchdog");
     $finish;
@@ -1864,7 +1946,10 @@
       "workload": test_workload();
       "agc_latency": test_agc_latency();
       "backpressure": test_backpressure();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_counters();
+      end
       "deframe": test_deframe();
       "core_reset": test_core_reset();
       "port_reset": test_port_reset();
diff -u tb/rxdfe_tb_tests.svh
--- tb/rxdfe_tb_tests.svh
+++ tb/rxdfe_tb_tests.svh
@@ -274,6 +274,9 @@
       if (address == 8'h44) expected = 32'h84210;
       if (address == 8'h45) expected = commanded_register();
       if (address >= 8'h20 && address < 8'h40) expected = 0;
+      // every port is in reset, so OVERFLOW stays 0 and DEFRAME holds the written value
+      if (counter_number(address) >= 0)
+        expected = address >= 8'h40 ? written[address] & 32'hFFFF : 0;
       check_register(address, expected, "after writing every address");
     end
 
@@ -912,3 +915,408 @@
              fifo_drops[2], fifo_drops[3]);
     gain_saturation();
   endtask
+
+  // an access performed at core edge target, its request raised a quarter cycle before an edge
+  task automatic access_at(bit write, int address, int unsigned data, int target, output int unsigned value);
+    int unsigned unused;
+    int performed;
+    if (cfg_sync_delay < 0) timed_access(1'b0, 8'h00, 0, 1'b0, unused, performed);
+    while (cyc < target - cfg_sync_delay - 2) @(negedge core_clk);
+    timed_access(write, address, data, 1'b0, value, performed);
+    checks++;
+    if (performed != target)
+      fail($sformatf("access to 0x%02h performed at edge %0d, planned for %0d", address, performed, target));
+  endtask
+
+  // Both syncs below are taken a tenth of a core cycle after a rising edge, and every clock of the
+  // counters run is a multiple of the core period, so a trial repeats the phase of the one before.
+  task automatic frame_sync(int p, int frame, output int sync_edge);
+    while (gen_frame[p] < frame) begin
+      @(posedge core_clk);
+      #(core_period * 0.1);
+    end
+    sync_edge = cyc;
+  endtask
+
+  task automatic block_sync(int s, output int sync_edge);
+    while (st_block_count[s] >= 480) begin
+      @(posedge core_clk);
+      #(core_period * 0.1);
+    end
+    while (st_block_count[s] < 480) begin
+      @(posedge core_clk);
+      #(core_period * 0.1);
+    end
+    sync_edge = cyc;
+  endtask
+
+  // no block of stream s closes at the pins within about 400 ns, and the last one has been counted
+  task automatic away_from_closes(int s);
+    while (st_block_count[s] >= 450 || $realtime - last_close_time[s] < 300.0) @(negedge core_clk);
+  endtask
+
+  // The count steps between the reads at offsets step_at - 1 and step_at. A read at the event's
+  // own edge may return either count, so the event reaches the counter at edge step_at - 1 or
+  // step_at. A write up to step_at - 1 meets the event or precedes it and must count it, a write
+  // from step_at + 1 on must not, and a write at step_at may do either.
+  function automatic void judge_write(string what, int offset, int step_at, int unsigned value,
+                                      int unsigned counted, int unsigned uncounted);
+    checks++;
+    if ((offset < step_at && value != counted) || (offset > step_at && value != uncounted)
+        || (value != counted && value != uncounted))
+      fail($sformatf("%s written %0d edges from the step reads 0x%04h, expected 0x%04h", what,
+                     offset - step_at, value, offset < step_at ? counted : uncounted));
+  endfunction
+
+  // one deframing error, a missed pulse, near an access at sync_edge + offset
+  task automatic deframe_trial(int p, int offset, bit write, int unsigned preset, int unsigned data,
+                               output int unsigned value, output int unsigned after);
+    int frame, sync_edge;
+    cfg_write_register(8'h40 + p, preset);
+    frame = gen_frame[p] + 8;
+    anomalies[p].push_back('{frame: frame, kind: MISS, length: 4});
+    frame_sync(p, frame - 2, sync_edge);
+    access_at(write, 8'h40 + p, data, sync_edge + offset, value);
+    wait_cycles(40);
+    cfg_read_register(8'h40 + p, after);
+  endtask
+
+  task automatic deframe_sweeps(int p, int first, int last);
+    int unsigned value, after;
+    int unsigned preset = 16'h1200 + 16'h0101 * p;
+    int unsigned presets [4] = '{16'h0100, 16'h0100, 16'hFFFF, 16'hFFFF};
+    int unsigned data [4] = '{16'h0000, 16'hFFFF, 16'hFFFE, 16'h0000};
+    int unsigned counted [4] = '{16'h0001, 16'hFFFF, 16'hFFFF, 16'h0001};
+    int step_at = -1;
+    string what = $sformatf("DEFRAME[%0d]", p);
+
+    // reads find the edge where the count steps
+    for (int offset = first; offset <= last; offset++) begin
+      deframe_trial(p, offset, 1'b0, preset, 0, value, after);
+      checks += 2;
+      if (after != preset + 1)
+        fail($sformatf("%s: one deframing error took the count from 0x%04h to 0x%04h", what, preset, after));
+      if (value == preset + 1 && step_at < 0) step_at = offset;
+      else if (value != (step_at < 0 ? preset : preset + 1))
+        fail($sformatf("%s read %0d edges after the sync gives 0x%04h around a step from 0x%04h", what, offset,
+                       value, preset));
+    end
+    if (step_at <= first) begin
+      fail($sformatf("%s: the read sweep from %0d to %0d does not cover the event", what, first, last));
+      return;
+    end
+    $display("counters: %s steps between reads %0d and %0d edges after the sync", what, step_at - 1, step_at);
+
+    // writes at and around that edge
+    for (int v = 0; v < 4; v++)
+      for (int offset = step_at - 2; offset <= step_at + 1; offset++) begin
+        deframe_trial(p, offset, 1'b1, presets[v], data[v], value, after);
+        judge_write($sformatf("%s preset to 0x%04h and", what, presets[v]), offset, step_at, after,
+                    counted[v], data[v]);
+      end
+  endtask
+
+  // one dropped block near accesses at sync_edge + first + k * step
+  int unsigned trial_values [16];
+
+  task automatic overflow_trial(int s, int first, int step, int count, bit write, int unsigned preset,
+                                int unsigned data, output int unsigned after);
+    int sync_edge;
+    block_sync(s, sync_edge);
+    cfg_write_register(8'h28 + s, preset);
+    for (int k = 0; k < count; k++)
+      access_at(write, 8'h28 + s, data, sync_edge + first + k * step, trial_values[k]);
+    while (cyc < sync_edge + first + count * step + 80) @(negedge core_clk);
+    cfg_read_register(8'h28 + s, after);
+  endtask
+
+  // per stream: a coarse read sweep, a search for the step, writes around it, then saturation
+  typedef struct {
+    int stream;
+    int stage;
+    int low;
+    int high;
+    int write_index;
+  } sweep_t;
+
+  localparam int COARSE_FIRST = 140;
+  localparam int COARSE_STEP = 10;
+  localparam int COARSE_COUNT = 14;
+  localparam int unsigned SWEEP_PRESET = 16'h0300;
+
+  task automatic overflow_round(inout sweep_t sweep);
+    int s = sweep.stream;
+    string what = $sformatf("OVERFLOW[%0d]", s);
+    int unsigned after;
+    int offsets [5];
+    int unsigned presets [5] = '{SWEEP_PRESET, SWEEP_PRESET, SWEEP_PRESET, SWEEP_PRESET, 16'hFFFF};
+    int unsigned data [5] = '{16'h0000, 16'h0000, 16'h0000, 16'hFFFF, 16'hFFFE};
+    int unsigned counted [5] = '{16'h0001, 16'h0001, 16'h0001, 16'hFFFF, 16'hFFFF};
+    case (sweep.stage)
+      0: begin
+        overflow_trial(s, COARSE_FIRST, COARSE_STEP, COARSE_COUNT, 1'b0, SWEEP_PRESET, 0, after);
+        checks += 2;
+        if (after != SWEEP_PRESET + 1)
+          fail($sformatf("%s: one dropped block took the count from 0x%04h to 0x%04h", what, SWEEP_PRESET, after));
+        sweep.low = -1;
+        sweep.high = -1;
+        for (int k = 0; k < COARSE_COUNT; k++) begin
+          int offset = COARSE_FIRST + k * COARSE_STEP;
+          if (trial_values[k] == SWEEP_PRESET && sweep.high < 0) sweep.low = offset;
+          else if (trial_values[k] == SWEEP_PRESET + 1 && sweep.high < 0 && sweep.low >= 0) sweep.high = offset;
+          else if (!(trial_values[k] == SWEEP_PRESET + 1 && sweep.high >= 0))
+            fail($sformatf("%s read %0d edges after the sync gives 0x%04h around a step from 0x%04h", what,
+                           offset, trial_values[k], SWEEP_PRESET));
+        end
+        if (sweep.low < 0 || sweep.high < 0) begin
+          fail($sformatf("%s: the coarse read sweep does not cover the dropped block", what));
+          sweep.stage = 4;
+        end else begin
+          sweep.stage = 1;
+        end
+      end
+      1: begin
+        int middle = (sweep.low + sweep.high) / 2;
+        overflow_trial(s, middle, 0, 1, 1'b0, SWEEP_PRESET, 0, after);
+        checks += 2;
+        if (after != SWEEP_PRESET + 1)
+          fail($sformatf("%s: one dropped block took the count from 0x%04h to 0x%04h", what, SWEEP_PRESET, after));
+        if (trial_values[0] == SWEEP_PRESET) sweep.low = middle;
+        else if (trial_values[0] == SWEEP_PRESET + 1) sweep.high = middle;
+        else fail($sformatf("%s read at %0d gives 0x%04h", what, middle, trial_values[0]));
+        if (sweep.high - sweep.low <= 1) begin
+          sweep.stage = 2;
+          sweep.write_index = 0;
+          $display("counters: %s steps between reads %0d and %0d edges after the sync", what, sweep.low, sweep.high);
+        end
+      end
+      2: begin
+        int w = sweep.write_index;
+        offsets = '{sweep.high - 1, sweep.high + 1, sweep.high, sweep.high - 1, sweep.high - 1};
+        overflow_trial(s, offsets[w], 0, 1, 1'b1, presets[w], data[w], after);
+        judge_write($sformatf("%s preset to 0x%04h and", what, presets[w]), offsets[w], sweep.high, after, counted[w],
+                    data[w]);
+        sweep.write_index++;
+        if (sweep.write_index == 5) sweep.stage = 3;
+      end
+      3: begin
+        int sync_edge;
+        block_sync(s, sync_edge);
+        while (cyc < sync_edge + COARSE_FIRST + COARSE_COUNT * COARSE_STEP + 80) @(negedge core_clk);
+        check_register(8'h28 + s, 16'hFFFF, $sformatf("%s saturated by a write at a drop, after one more drop", what));
+        sweep.stage = 4;
+      end
+      default: ;
+    endcase
+  endtask
+
+  // saturation and accumulation on the streams that do not sweep
+  int saturation_base [8];
+  int saturation_stage [8] = '{default: 0};
+
+  task automatic overflow_housekeeping(int round);
+    int unsigned value;
+    foreach (saturation_stage[s]) begin
+      string what = $sformatf("OVERFLOW[%0d]", s);
+      if (s == 0 || s == 5) continue;
+      away_from_closes(s);
+      case (saturation_stage[s])
+        0, 20: begin
+          // stream 3 first counts from 0 and is read twice
+          if (s == 3 && saturation_stage[s] == 0) begin
+            cfg_write_register(8'h28 + s, 0);
+            check_register(8'h28 + s, 0, $sformatf("%s cleared under backpressure", what));
+            saturation_base[s] = block_closes[s];
+            saturation_stage[s] = 10;
+            continue;
+          end
+          cfg_write_register(8'h28 + s, 16'hFFFE);
+          check_register(8'h28 + s, 16'hFFFE, $sformatf("%s preset to 0xFFFE", what));
+          saturation_base[s] = block_closes[s];
+          saturation_stage[s] = 1;
+        end
+        1: if (block_closes[s] - saturation_base[s] >= 2) begin
+          check_register(8'h28 + s, 16'hFFFF, $sformatf("%s preset to 0xFFFE after %0d dropped blocks", what,
+                                                        block_closes[s] - saturation_base[s]));
+          saturation_stage[s] = 2;
+        end
+        2: if (block_closes[s] - saturation_base[s] >= 4) begin
+          check_register(8'h28 + s, 16'hFFFF, $sformatf("%s preset to 0xFFFE after %0d dropped blocks", what,
+                                                        block_closes[s] - saturation_base[s]));
+          saturation_stage[s] = 3;
+        end
+        10, 11: if (block_closes[s] > saturation_base[s] + saturation_stage[s] - 10) begin
+          // a read never clears, so the second read includes the first one's count
+          check_register(8'h28 + s, block_closes[s] - saturation_base[s], $sformatf("%s read %0d times since it was cleared",
+                                                                         what, saturation_stage[s] - 9));
+          saturation_stage[s]++;
+          if (saturation_stage[s] == 12) saturation_stage[s] = 20;
+        end
+        default: ;
+      endcase
+    end
+  endtask
+
+  function automatic bit overflow_done(sweep_t sweeps [2]);
+    for (int s = 0; s < 8; s++)
+      if (s != 0 && s != 5 && saturation_stage[s] != 3) return 1'b0;
+    return sweeps[0].stage == 4 && sweeps[1].stage == 4;
+  endfunction
+
+  // preset, clear and saturation of the event counters, and writes that meet their events
+  // The counter checks follow the released register checks in the same run. They start from a
+  // core reset with every port in reset and every rxclk stopped by finish_run.
+  task automatic test_counters();
+    int unsigned values [12];
+    int unsigned value;
+    sweep_t sweeps [2];
+    int start_formed, performed;
+
+    for (int p = 0; p < 4; p++)
+      if (rx_rst_n[p]) assert_port_reset(p);
+    assert_core_reset();
+
+    // every rxclk restarted on a core falling edge at exactly twice the core period, so that a
+    // sweep meets the same phase each trial
+    @(negedge core_clk);
+    for (int p = 0; p < 4; p++) begin
+      rx_period_fs[p] = longint'(2.0e6 * core_period);
+      rx_restart_fs[p] = 301000 + 500000 * p;
+      rx_running[p] = 1'b1;
+    end
+    wait_ns(30.0);
+    release_core_reset();
+    wait_cycles(12);
+    port_used = 4'hF;
+
+    // ports released apart, so that the blocks of each antenna close at their own time
+    release_port_reset(0, 2, gen_frame[0] + 64);
+    wait_ns(500.0);
+    release_port_reset(1, 2, gen_frame[1] + 64);
+    wait_ns(1000.0);
+    release_port_reset(2, 2, gen_frame[2] + 64);
+    wait_ns(1500.0);
+    release_port_reset(3, 2, gen_frame[3] + 64);
+    wait_all_live(4'hF);
+
+    // each counter written, read back in the next access, read again, saturated and cleared
+    for (int n = 0; n < 12; n++) begin
+      values[n] = $urandom();
+      if (values[n][15:0] == 16'h0 || values[n][15:0] == 16'hFFFF) values[n] ^= 32'h5A5A;
+      cfg_write_register(counter_address(n), values[n]);
+      check_register(counter_address(n), values[n] & 32'hFFFF, "counter read in the access after its write");
+    end
+    for (int n = 0; n < 12; n++)
+      check_register(counter_address(n), values[n] & 32'hFFFF, "counter read after every counter was written");
+    for (int n = 0; n < 12; n++) begin
+      cfg_write_register(counter_address(n), 32'hFFFFFFFF);
+      check_register(counter_address(n), 16'hFFFF, "counter written with 0xFFFF");
+      cfg_write_register(counter_address(n), 32'hFFFF0000);
+      check_register(counter_address(n), 0, "counter cleared");
+    end
+
+    // deframing errors accumulate over reads
+    start_formed = deframe_formed[2];
+    for (int n = 0; n < 5; n++)
+      anomalies[2].push_back('{frame: gen_frame[2] + 10 + 12 * n, kind: MISS, length: 4});
+    while (deframe_formed[2] < start_formed + 3) @(negedge core_clk);
+    wait_cycles(40);
+    check_register(8'h42, 3, "DEFRAME[2] after three missed pulses");
+    while (deframe_formed[2] < start_formed + 5) @(negedge core_clk);
+    wait_cycles(40);
+    check_register(8'h42, 5, "DEFRAME[2] read again after two more missed pulses");
+
+    // from here on every block that closes while another waits is dropped
+    ready_mode = READY_STALL;
+    timed_access(1'b0, 8'h00, 0, 1'b0, value, performed);
+    deframe_sweeps(0, 20, 36);
+    deframe_sweeps(3, 20, 36);
+
+    // streams 0 and 5 sweep a write across a dropped block, the others saturate
+    sweeps[0] = '{stream: 0, stage: 0, low: 0, high: 0, write_index: 0};
+    sweeps[1] = '{stream: 5, stage: 0, low: 0, high: 0, write_index: 0};
+    for (int round = 0; round < 16 && !overflow_done(sweeps); round++) begin
+      overflow_round(sweeps[0]);
+      overflow_round(sweeps[1]);
+      overflow_housekeeping(round);
+    end
+    for (int s = 0; s < 8; s++) begin
+      checks++;
+      if (s != 0 && s != 5 && saturation_stage[s] != 3)
+        fail($sformatf("OVERFLOW[%0d]: saturation steps left at %0d", s, saturation_stage[s]));
+    end
+    ready_mode = READY_ALWAYS;
+    wait_ns(3000.0);
+
+    // core resets: counters cleared, and accesses in the first cycle after the reset ends
+    for (int n = 0; n < 12; n++) cfg_write_register(counter_address(n), 16'h0101 * (n + 1));
+    for (int step = 0; step < 3; step++) begin
+      int unsigned data = 16'h1000 + $urandom_range(16'hEFFF, 0);
+      assert_core_reset();
+      wait_ns(17.0 + $urandom_range(500, 0) / 1000.0);
+      @(negedge core_clk);
+      #(core_period * 0.3);
+      release_core_reset();
+      case (step)
+        0: check_register(8'h28, 0, "OVERFLOW[0] read in the first cycle after the core reset");
+        1: begin
+          cfg_write_register(8'h43, data);
+          check_register(8'h43, data, "DEFRAME[3] written in the first cycle after the core reset");
+        end
+        default: begin
+          cfg_write_register(8'h2C, data);
+          check_register(8'h2C, data, "OVERFLOW[4] written in the first cycle after the core reset");
+        end
+      endcase
+      if (step == 0)
+        for (int n = 0; n < 12; n++) check_register(counter_address(n), 0, "counter after the core reset");
+      for (int a = 0; a < 4; a++) wait_restated(a);
+    end
+
+    // port resets: OVERFLOW of the port cleared and held at 0, DEFRAME kept and loaded, accesses
+    // right after the release
+    for (int p = 1; p < 4; p++) begin
+      int unsigned data [3];
+      for (int k = 0; k < 3; k++) data[k] = 16'h1000 + $urandom_range(16'hEFFF, 0);
+      cfg_write_register(8'h28 + 2 * p, data[1]);
+      cfg_write_register(8'h40 + p, data[0]);
+      assert_port_reset(p);
+      wait_cycles(40);
+      check_register(8'h28 + 2 * p, 0, $sformatf("OVERFLOW[%0d] during its port reset", 2 * p));
+      check_register(8'h40 + p, data[0], $sformatf("DEFRAME[%0d] during its port reset", p));
+      cfg_write_register(8'h28 + 2 * p, data[0]);
+      cfg_write_register(8'h29 + 2 * p, data[1]);
+      cfg_write_register(8'h40 + p, data[2]);
+      check_register(8'h28 + 2 * p, 0, $sformatf("OVERFLOW[%0d] written during its port reset", 2 * p));
+      check_register(8'h29 + 2 * p, 0, $sformatf("OVERFLOW[%0d] written during its port reset", 2 * p + 1));
+      check_register(8'h40 + p, data[2], $sformatf("DEFRAME[%0d] written during its port reset", p));
+      release_port_reset(p, 2, gen_frame[p] + 64);
+      case (p)
+        1: check_register(8'h28 + 2 * p, 0, $sformatf("OVERFLOW[%0d] read in the first cycle after its port reset", 2 * p));
+        2: begin
+          cfg_write_register(8'h40 + p, data[0]);
+          check_register(8'h40 + p, data[0], $sformatf("DEFRAME[%0d] written in the first cycle after its port reset", p));
+        end
+        default: begin
+          // the core side leaves the port reset a few edges after the pin, so either outcome holds
+          cfg_write_register(8'h28 + 2 * p, data[0]);
+          cfg_read_register(8'h28 + 2 * p, value);
+          checks++;
+          if (value != 0 && value != data[0])
+            fail($sformatf("OVERFLOW[%0d] written in the first cycle after its port reset reads 0x%08h", 2 * p, value));
+          if (value == 0) counter_clear(2 * p);
+          wait_cycles(40);
+          cfg_write_register(8'h29 + 2 * p, data[1]);
+          check_register(8'h29 + 2 * p, data[1], $sformatf("OVERFLOW[%0d] written after its port reset", 2 * p + 1));
+        end
+      endcase
+      if (p != 2) check_register(8'h40 + p, data[2], $sformatf("DEFRAME[%0d] after its port reset", p));
+      wait_restated(p);
+    end
+
+    wait_all_live(4'hF);
+    wait_ns(2000.0);
+    finish_run(2500.0, 1'b1);
+    check_status_registers();
+    check_deframe_counts();
+  endtask
