  // shared steps

  task automatic write_config_defaults();
    cfg_write_register(8'h01, 32'h7);
    cfg_write_register(8'h02, 10);
    cfg_write_register(8'h03, 256);
    cfg_write_register(8'h04, 32'h1208);
    cfg_write_register(8'h05, 32'h001001C0);
    cfg_write_register(8'h08, 32'h84);
  endtask

  task automatic write_random_config();
    cfg_write_register(8'h01, 32'h4 | $urandom_range(3, 0));
    cfg_write_register(8'h02, $urandom_range(15, 0));
    cfg_write_register(8'h03, $urandom_range(8191, 0));
    cfg_write_register(8'h04, $urandom_range(32'h1FFF, 0));
    cfg_write_register(8'h05, $urandom_range(32'hFFFFFF, 0));
    cfg_write_register(8'h08, $urandom_range(255, 0));
    for (int s = 0; s < 8; s++) cfg_write_register(8'h10 + s, $urandom());
  endtask

  task automatic write_reports(int count);
    for (int n = 0; n < count; n++)
      cfg_write_register(8'h18 + $urandom_range(7, 0), $urandom());
  endtask

  task automatic wait_all_live(bit [3:0] ports);
    for (int a = 0; a < 4; a++)
      if (ports[a]) wait_live(a);
  endtask

  task automatic wait_restated(int a);
    int waited = 0;
    while (!(eng_restated[a] && eng_epoch[a] == ant_epoch[a]) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!eng_restated[a]) fail($sformatf("antenna %0d: restating word not seen", a));
  endtask

  task automatic strobe_and_resolve();
    issue_strobe();
    wait_strobes_resolved();
  endtask

  // a register access whose request rises a quarter cycle before a known edge
  int cfg_sync_delay = -1;

  task automatic timed_access(input bit write, input int address, input int unsigned data,
                              input bit with_strobe, output int unsigned read_data, output int performed);
    int first, target, waited;
    while (cfg_busy) @(negedge core_clk);
    cfg_busy = 1'b1;
    @(negedge core_clk);
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = data;
    #(core_period * 0.25);
    cfg_req = 1'b1;
    first = cyc + 1;
    target = first + cfg_sync_delay;
    if (with_strobe) request_strobe(target);
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    performed = cyc;
    read_data = cfg_rdata;
    if (cfg_sync_delay < 0) cfg_sync_delay = performed - first;
    if (write) shadow_write(address, data, performed);
    wait_cycles(2);
    cfg_req = 1'b0;
    do @(negedge core_clk); while (cfg_ack === 1'b1);
    cfg_busy = 1'b0;
  endtask

  task automatic write_at_strobe(int address, int unsigned data);
    int unsigned unused;
    int performed;
    if (cfg_sync_delay < 0) timed_access(1'b0, 8'h00, 0, 1'b0, unused, performed);
    timed_access(1'b1, address, data, 1'b1, unused, performed);
    checks++;
    if (performed != first_strobe_edge())
      fail($sformatf("write to 0x%02h performed at edge %0d, strobe at %0d", address, performed,
                     first_strobe_edge()));
  endtask

  function automatic int first_strobe_edge();
    for (int s = 0; s < 8; s++)
      if (strobe_q[s].size() > 0) return strobe_q[s][strobe_q[s].size() - 1].strobe_edge;
    return -1;
  endfunction

  // a write whose request rises while rst_n is low, or after rst_n rises and before the next core edge
  task automatic write_at_release(int address, int unsigned data, bit raised_in_reset);
    int first_edge, waited, performed;
    real lag, t_drop;
    while (cfg_busy) @(negedge core_clk);
    cfg_busy = 1'b1;
    assert_core_reset();
    wait_ns(0.1 + $urandom_range(900, 0) / 1000.0);
    cfg_addr = address;
    cfg_write = 1'b1;
    cfg_wdata = data;
    if (raised_in_reset) begin
      wait_ns(0.1);
      cfg_req = 1'b1;
    end

    repeat (17 + $urandom_range(3, 0)) begin
      @(negedge core_clk);
      if (!rst_seen && cfg_ack === 1'b1) fail("cfg_ack high while the core is in reset");
    end
    #(core_period * 0.3);
    release_core_reset();
    first_edge = cyc + 1;
    if (!raised_in_reset) begin
      #(core_period * 0.15);
      cfg_req = 1'b1;
      checks++;
      if (cyc >= first_edge) fail("cfg_req raised after the first core edge following the core reset");
    end

    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (!rst_seen && cfg_ack === 1'b1) fail("cfg_ack high while the core is in reset");
    end while (cfg_ack !== 1'b1 && waited < 100);
    checks++;
    if (cfg_ack !== 1'b1) fail($sformatf("write to 0x%02h across the core reset never acknowledged", address));
    performed = cyc;
    lag = (edge_time(performed) - core_release_time) / core_period;
    if (lag > 7.0 + 1.0e-3) fail($sformatf("cfg_ack rose %0.2f cycles after the core reset ended", lag));
    shadow_write(address, data, performed);

    #($urandom_range(2500, 100) / 1000.0);
    cfg_req = 1'b0;
    t_drop = $realtime;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (cfg_ack === 1'b1 && waited < 100);
    checks++;
    lag = (edge_time(cyc) - t_drop) / core_period;
    if (cfg_ack === 1'b1) fail("cfg_ack never fell");
    else if (lag < 2.0 - 1.0e-3 || lag > 3.0 + 1.0e-3)
      fail($sformatf("cfg_ack fell %0.2f cycles after cfg_req", lag));
    cfg_busy = 1'b0;
  endtask

  // window close of one antenna after a strobe, for timing the crossing
  function automatic void watch_second_window(int a);
    int last0 = last_strobe_index[2 * a];
    int last1 = last_strobe_index[2 * a + 1];
    int w = current_settings().window;
    last0 = (last0 + w - 1) & 16'hFFFF;
    last1 = (last1 + w - 1) & 16'hFFFF;
    watch_antenna = a;
    watch_epoch = ant_epoch[a];
    watch_edge = -1;
    if (at_or_after(last1, last0)) begin
      watch_carrier = 1;
      watch_index = last1;
    end else begin
      watch_carrier = 0;
      watch_index = last0;
    end
  endfunction

  // core edge that loads the watched sample into the FIFO output register
  function automatic int watched_load_edge();
    real t_update = rx_edge_time[watch_antenna][(watch_edge + 2) % 8192];
    int first = cyc;
    while (first > 0 && edge_time(first - 1) > t_update) first--;
    return first + 2;
  endfunction

  // sustained traffic, Python model vectors for the first blocks, throughput
  task automatic test_workload();
    int burst_first, burst_last;
    real rate;
    $readmemh("tests/cases/workload/tones.hex", vector_tones);
    $readmemh("tests/cases/workload/writes.hex", vector_writes);
    $readmemh("tests/cases/workload/gain.hex", vector_gain);
    $readmemh("tests/cases/workload/beats.hex", vector_beats);
    use_vectors = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 2; c++) begin
        int base = (2 * p + c) * 7;
        tone[p][c].step = vector_tones[base];
        tone[p][c].phase0 = vector_tones[base + 1];
        tone[p][c].amplitude = vector_tones[base + 2];
        tone[p][c].dc_i = vector_tones[base + 3];
        tone[p][c].dc_q = vector_tones[base + 4];
        tone[p][c].gain_q = vector_tones[base + 5];
        tone[p][c].skew_q = vector_tones[base + 6];
      end
    power_on(4'hF, 2);
    for (int s = 0; s < 8; s++) cfg_write_register(8'h10 + s, vector_writes[s]);
    release_ports(4'hF, 2);
    for (int s = 0; s < 8; s++) cfg_write_register(8'h18 + s, vector_writes[8 + s]);
    strobe_and_resolve();

    // later slots start after the blocks that the vectors cover
    for (int a = 0; a < 4; a++)
      while (!(pin_index_valid[a] && pin_index[a] > 64 + 512 * VECTOR_BLOCKS + 16)) @(negedge core_clk);
    for (int slot = 0; slot < 12; slot++) begin
      write_reports(3);
      strobe_and_resolve();
      wait_ns(2900.0);
    end
    finish_run(3000.0, 1'b0);
    check_status_registers();
    checks++;
    if (vector_blocks_checked != 8 * VECTOR_BLOCKS || vector_words_checked != 4)
      fail($sformatf("only %0d blocks and %0d words compared with the Python model", vector_blocks_checked,
                     vector_words_checked));

    // every output burst after the first carries one block of each stream, so the rate is taken
    // from a straight-line fit of the burst starts, which averages out the core-cycle rounding
    burst_first = 1;
    burst_last = burst_time.size() - 1;
    if (burst_last - burst_first < 6) begin
      fail($sformatf("only %0d output bursts seen", burst_time.size()));
    end else begin
      real mean_x = 0.0, mean_y = 0.0, sxx = 0.0, sxy = 0.0;
      int count = burst_last - burst_first + 1;
      for (int b = burst_first; b < burst_last; b++)
        if (burst_beats[b + 1] - burst_beats[b] != 8 * 256)
          fail($sformatf("output burst %0d carries %0d beats, not one block of every stream", b,
                         burst_beats[b + 1] - burst_beats[b]));
      for (int b = burst_first; b <= burst_last; b++) begin
        mean_x += b;
        mean_y += burst_time[b];
      end
      mean_x /= count;
      mean_y /= count;
      for (int b = burst_first; b <= burst_last; b++) begin
        sxx += (b - mean_x) * (b - mean_x);
        sxy += (b - mean_x) * (burst_time[b] - mean_y);
      end
      rate = 8.0 * 512.0 / (sxy / sxx) * 1000.0;
      $display("FIGURE throughput_msps %0.3f", rate);
      checks++;
      if (rate < 983.0) fail($sformatf("throughput %0.3f Msps below 983.0", rate));
    end
  endtask

  // one antenna, no contention: latency from the window's last sample to the gain word
  task automatic test_agc_latency();
    int load_edge;
    port_used = 4'h1;
    tone[0][0].amplitude = 1400;
    tone[0][1].amplitude = 1300;
    power_on(4'h1, 2);
    cfg_write_register(8'h03, 64);
    cfg_write_register(8'h05, (8 << 16) | 400);
    release_ports(4'h1, 2);
    wait_live(0);
    strobe_and_resolve();
    watch_second_window(0);
    latency_armed = 1'b1;
    while (latency_armed && $realtime < 20000.0) @(negedge core_clk);
    checks++;
    if (latency_cycles < 0) begin
      fail("no gain word after the window");
    end else begin
      $display("FIGURE agc_latency_cycles %0d", latency_cycles);
      if (latency_cycles > 20) fail($sformatf("gain control latency %0d cycles above 20", latency_cycles));
    end

    // a step back down once the first word has landed
    wait_ns(1500.0);
    tone[0][0].amplitude = 300;
    tone[0][1].amplitude = 250;
    wait_ns(300.0);
    strobe_and_resolve();
    wait_ns(6500.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
    full_scale_windows();
  endtask

  // Complex tones of amplitude 2000 give a 4096-sample window total of about 1.64e10, whose
  // leading one is bit 33. With gain control alone and a target of 535 the pair (Lg 558) issues a
  // word, while the same totals without bit 33 (Lg 540) would fall inside the band.
  // Antenna 3 is released after that strobe and sees none for more than 4096 samples, during which
  // no window of stream 7 may open. The next strobe opens 256-sample windows with carrier 0 closing
  // first, and the pair of antenna 3 (tones of 900, Lg 456) lies inside a band around 456, so that
  // a total left by a window opened without a strobe would issue a word.
  task automatic full_scale_windows();
    int words_before;
    int tries = 0;
    for (int c = 0; c < 2; c++) begin
      tone[0][c].amplitude = 2000;
      tone[3][c].amplitude = 900;
      for (int a = 0; a < 4; a += 3) begin
        tone[a][c].dc_i = 0;
        tone[a][c].dc_q = 0;
        tone[a][c].gain_q = 4096;
        tone[a][c].skew_q = 0;
      end
    end
    assert_port_reset(0);
    rx_running[0] = 1'b1;
    rx_running[3] = 1'b1;
    cfg_write_register(8'h01, 32'h4);
    cfg_write_register(8'h03, 4096);
    cfg_write_register(8'h05, (16 << 16) | 535);
    release_port_reset(0, 2, gen_frame[0] + 64);
    wait_live(0);
    words_before = words_expected;
    strobe_and_resolve();
    release_port_reset(3, 2, gen_frame[3] + 64);
    port_used = 4'h9;
    wait_live(3);

    // both windows close 4096 frames after the strobe, and the word lands RF_LAT frames later
    wait_ns(4096 * 4 * 2.0345 + 1500.0);
    checks++;
    if (words_expected != words_before + 1)
      fail($sformatf("full-scale windows of antenna 0 gave %0d gain words, expected one", words_expected - words_before));

    // stream 7 past 4096 samples without a strobe
    while (st_samples[7] < 4100) @(negedge core_clk);

    // no window is open, so the reference takes the new settings at once
    cfg_write_register(8'h03, 256);
    cfg_write_register(8'h05, (16 << 16) | 456);
    eng_cfg[0] = current_settings();
    eng_cfg[3] = current_settings();
    do begin
      strobe_and_resolve();
      tries++;
    end while (last_strobe_index[6] != last_strobe_index[7] && tries < 8);
    checks++;
    if (last_strobe_index[6] != last_strobe_index[7])
      fail("no strobe reached carrier 0 of antenna 3 before carrier 1 in eight tries");
    wait_ns(256 * 4 * 2.0345 + 1000.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // ready patterns, a receiver that waits for valid, and a stall long enough to drop blocks
  task automatic test_backpressure();
    power_on(4'hF, 2);
    release_ports(4'hF, 2);
    wait_ns(100.0);
    strobe_and_resolve();
    ready_mode = READY_RANDOM;
    ready_percent = 65;
    wait_ns(5000.0);
    ready_mode = READY_PULSED;
    wait_ns(4000.0);
    ready_mode = READY_AFTER_VALID;
    ready_percent = 70;
    wait_ns(4500.0);
    ready_mode = READY_STALL;
    wait_ns(9000.0);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_ns(4000.0);
    finish_run(3500.0, 1'b1);
    checks++;
    if (blocks_dropped.sum() == 0) fail("the stall dropped no block");
    check_status_registers();
  endtask

  // register map, collisions with the strobe, access across the end of a core reset
  task automatic test_registers();
    int unsigned value, written [256];
    port_used = 4'h3;
    power_on(4'h3, 2);

    // reset values and unmapped addresses
    for (int address = 0; address < 256; address++) begin
      int unsigned expected = reg_shadow[address];
      if (address == 8'h00) expected = 32'h52584446;
      if (address == 8'h44 || address == 8'h45) expected = 32'h84210;
      check_register(address, expected, "reset value");
    end

    // read and write behaviour
    for (int address = 0; address < 256; address++) begin
      written[address] = $urandom();
      cfg_write_register(address, written[address]);
    end
    for (int address = 0; address < 256; address++) begin
      int unsigned expected = reg_writable[address] ? written[address] & reg_mask[address] : 0;
      if (address == 8'h00) expected = 32'h52584446;
      if (address == 8'h44) expected = 32'h84210;
      if (address == 8'h45) expected = commanded_register();
      if (address >= 8'h20 && address < 8'h40) expected = 0;
      // every port is in reset, so OVERFLOW stays 0 and DEFRAME holds the written value
      if (counter_number(address) >= 0)
        expected = address >= 8'h40 ? written[address] & 32'hFFFF : 0;
      check_register(address, expected, "after writing every address");
    end

    // a request that is high when the core reset ends is served as a new request
    for (int offset = -3; offset < 4; offset++) begin
      automatic int unsigned data = $urandom_range(8191, 0);
      fork
        begin
          wait_cycles(17 + offset);
          cfg_write_register(8'h03, data);
        end
        begin
          wait_cycles(1);
          core_reset_pulse(16.0 + $urandom_range(900, 0) / 1000.0);
        end
      join
      check_register(8'h03, reg_shadow[8'h03], $sformatf("WIN_LEN written %0d cycles from the core reset", offset));
      check_register(8'h00, 32'h52584446, "ID after the core reset");
    end

    core_reset_pulse(20.0);
    wait_cycles(10);
    for (int s = 0; s < 4; s++) cfg_write_register(8'h10 + s, $urandom());
    release_ports(4'h3, 2);
    wait_all_live(4'h3);
    strobe_and_resolve();
    wait_ns(600.0);

    // ERR_REPORT written at the strobe edge counts for the next strobe
    cfg_write_register(8'h18, 32'h1234);
    write_at_strobe(8'h19, 32'h7ABC);
    wait_strobes_resolved();
    for (int s = 0; s < 4; s++) check_register(8'h38 + s, loop_integrator[s] & 32'hFFFFFF, "FREQ_INT after a report at the strobe");
    wait_ns(700.0);

    // two reports in one slot, one held for the next strobe, FREQ_OFFSET at the strobe edge
    cfg_write_register(8'h1A, 32'hF000);
    cfg_write_register(8'h1A, 32'h0400);
    write_at_strobe(8'h12, $urandom());
    wait_strobes_resolved();
    for (int s = 0; s < 4; s++) check_register(8'h38 + s, loop_integrator[s] & 32'hFFFFFF, "FREQ_INT after two reports");
    check_register(8'h1A, 32'h0400, "ERR_REPORT keeps the later value");
    wait_ns(700.0);
    strobe_and_resolve();
    for (int s = 0; s < 4; s++) check_register(8'h38 + s, loop_integrator[s] & 32'hFFFFFF, "FREQ_INT after a strobe without reports");
    wait_ns(700.0);
    cfg_write_register(8'h1B, 32'h8000);
    write_at_strobe(8'h11, $urandom());
    wait_ns(4200.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // slips and missed pulses
  task automatic test_deframe();
    int kinds [4] = '{1, 2, 3, 5};
    power_on(4'hF, 2);
    release_ports(4'hF, 2);
    wait_ns(100.0);
    strobe_and_resolve();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 7; n++) begin
        anomaly_t an;
        an.frame = 150 + 170 * n + $urandom_range(60, 0) + 13 * p;
        an.kind = (n % 3 == 2) ? MISS : CUT;
        an.length = kinds[$urandom_range(3, 0)];
        anomalies[p].push_back(an);
      end
    for (int slot = 0; slot < 4; slot++) begin
      wait_ns(2300.0);
      write_reports(2);
      strobe_and_resolve();
    end
    wait_ns(2500.0);
    finish_run(2500.0, 1'b0);
    check_deframe_counts();
    checks++;
    if (deframe_formed.sum() < 20) fail("too few deframing errors were made");
    check_status_registers();
  endtask

  // rst_n alone in mid-traffic, then a gain step after the restating words
  task automatic strong_tones();
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 2; c++) tone[p][c] = random_tone(1500, 1900);
  endtask

  task automatic test_core_reset();
    strong_tones();
    power_on(4'hF, 2);
    release_ports(4'hF, 2);
    wait_ns(100.0);
    strobe_and_resolve();
    wait_ns(4800.0);
    write_reports(3);
    strobe_and_resolve();

    // reset while a word waits to land
    begin
      int waited = 0;
      while (!(rf_pending[0] || rf_pending[1] || rf_pending[2] || rf_pending[3]) && waited < 5000) begin
        @(negedge core_clk);
        waited++;
      end
      checks++;
      if (waited >= 5000) fail("no gain word was pending before the core reset");
    end
    wait_ns($urandom_range(150, 20) + 0.37);
    fork
      begin
        wait_ns(10.0);
        check_register(8'h00, 32'h52584446, "ID read across the end of the core reset");
      end
      core_reset_pulse(40.0);
    join
    for (int a = 0; a < 4; a++) wait_restated(a);
    wait_all_live(4'hF);
    strobe_and_resolve();
    wait_ns(5000.0);
    write_reports(2);
    strobe_and_resolve();
    wait_ns(1500.0);

    // accesses started in each of the first cycles after the reset ends
    for (int offset = 0; offset < 4; offset++) begin
      automatic int unsigned data = $urandom_range(255, 0);
      assert_core_reset();
      wait_ns(17.0 + $urandom_range(500, 0) / 1000.0);
      @(negedge core_clk);
      #(core_period * 0.3);
      release_core_reset();
      wait_cycles(offset);
      cfg_write_register(8'h08, data);
      check_register(8'h08, data, $sformatf("LOOP_CFG written %0d cycles after the core reset", offset));
      for (int a = 0; a < 4; a++) wait_restated(a);
    end

    // every OVERFLOW counter written by a request already high while rst_n is low, and by one
    // raised before the first core edge after rst_n rises, with every port streaming and
    // m_axis_tready high, so that no block is dropped
    for (int s = 0; s < 8; s++)
      for (int raised_in_reset = 1; raised_in_reset >= 0; raised_in_reset--) begin
        automatic int unsigned data = $urandom();
        automatic string request = raised_in_reset ? "high through the core reset"
                                                   : "raised before the first core edge after the core reset";
        if (data[15:0] == 16'h0 || data[15:0] == 16'hFFFF) data ^= 32'h692E;
        write_at_release(8'h28 + s, data, raised_in_reset);
        check_register(8'h28 + s, data & 32'hFFFF, $sformatf("OVERFLOW[%0d] written with cfg_req %s", s, request));
        for (int a = 0; a < 4; a++) wait_restated(a);
      end

    // rst_n released 0.6 ns after each antenna's Q1 word is sampled, so that a write side
    // released one rxclkP edge early would take that carrier 1 sample as the first one seen
    for (int a = 0; a < 4; a++) begin
      assert_core_reset();
      wait_ns(17.0);
      do begin
        @(posedge rxclk[a]);
        #0.001;
      end while (!(df_started[a] && df_position[a] == 3));
      #0.599;
      release_core_reset();
      for (int b = 0; b < 4; b++) wait_restated(b);
    end
    wait_all_live(4'hF);
    strobe_and_resolve();
    wait_ns(5000.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // one port reset alone: with a word pending, with a decision in flight, near a core edge
  task automatic test_port_reset();
    strong_tones();
    power_on(4'hF, 2);

    // Every NCO turns from the first strobe, so a phase that a port reset failed to clear would
    // rotate the first samples after the release.
    for (int s = 0; s < 8; s++) cfg_write_register(8'h10 + s, 32'h100000 + $urandom_range(32'hDFFFFF, 0));
    release_ports(4'hF, 2);
    wait_ns(100.0);
    strobe_and_resolve();
    for (int s = 0; s < 8; s++) begin
      checks++;
      if (loop_word[s] == 0) fail($sformatf("stream %0d: NCO word 0 in the port reset run", s));
    end

    // antenna 1 with a gain word issued and not landed
    begin
      int waited = 0;
      while (!rf_pending[1] && waited < 8000) begin
        @(negedge core_clk);
        waited++;
      end
      checks++;
      if (!rf_pending[1]) fail("no gain word pending for antenna 1");
    end
    wait_ns(60.0);
    port_reset_pulse(1, 45.0, 1);
    check_deframe_counts();
    wait_restated(1);
    wait_live(1);

    // antenna 2 with its decision in flight
    wait_ns(200.0);
    tone[2][0].amplitude = 1800;
    tone[2][1].amplitude = 1750;
    wait_ns(100.0);
    strobe_and_resolve();
    watch_second_window(2);
    while (watch_edge < 0 || rx_edges[2] < watch_edge + 2) @(negedge core_clk);
    while (edge_time(cyc) <= rx_edge_time[2][(watch_edge + 2) % 8192]) @(negedge core_clk);
    wait_cycles(8);
    checks++;
    if (cyc - watched_load_edge() != 6) fail("port reset not placed while the decision is in flight");
    assert_port_reset(2);
    wait_ns(40.0);
    release_port_reset(2, 2, gen_frame[2] + 64);
    wait_restated(2);
    checks++;
    if (words_cancelled == 0) fail("the port reset met no decision in flight");

    // assertion just before and just after a core edge while port 0 streams
    wait_ns(800.0);
    @(posedge core_clk);
    #(core_period - 0.01);
    port_reset_pulse(1, 33.0, 3);
    wait_restated(1);
    wait_ns(700.0);
    @(posedge core_clk);
    #0.003;
    port_reset_pulse(1, 33.0, 2);
    wait_restated(1);

    // every port reset again once its streams have closed a block since their last reset, each
    // released just before an I0 word, which the deframer must not take because it is sampled at edge 1
    for (int n = 0; n < 4; n++) begin
      automatic int p = (n + 3) % 4;
      while (st_sequence[2 * p] < 1 || st_sequence[2 * p + 1] < 1) @(negedge core_clk);
      wait_ns($urandom_range(700, 100) + $urandom_range(999, 0) / 1000.0);
      port_reset_pulse(p, 40.0, 1);
    end
    wait_all_live(4'hF);
    strobe_and_resolve();

    // Port 1 idle for 100 ns and then reset alone while every NCO turns. No sample of streams 2
    // and 3 is in flight when the reset reaches the lane, so only the reset itself can clear
    // their state, and the first samples after the release show a phase that it left.
    wait_ns(1000.0);
    rx_running[1] = 1'b0;
    wait_ns(100.0);
    for (int s = 2; s < 4; s++) begin
      checks++;
      if (st_freq[s] == 0 || ((st_phase[s] >> 14) & 32'h3FF) == 0)
        fail($sformatf("stream %0d: NCO word 0x%06h and phase 0x%06h before the idle port reset", s,
                       st_freq[s] & 32'hFFFFFF, st_phase[s]));
    end
    assert_port_reset(1);
    wait_ns(45.0);
    @(negedge core_clk);
    rx_running[1] = 1'b1;
    release_port_reset(1, 2, gen_frame[1] + 64);
    wait_live(1);
    wait_ns(5200.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // minimum-length resets from random states and in each cycle of a crossing
  task automatic test_min_reset();
    real core_low = 16.0 * core_period;
    real port_low = 32.0 * core_period;
    for (int p = 0; p < 4; p++) begin
      tone[p][0] = random_tone(200, 1900);
      tone[p][1] = random_tone(200, 1900);
    end
    power_on(4'hF, 2);
    write_random_config();
    release_ports(4'hF, 2);
    wait_ns($urandom_range(900, 100));

    // alone and together at random points
    for (int round = 0; round < 3; round++) begin
      automatic int p = $urandom_range(3, 0);
      wait_ns($urandom_range(400, 30) + $urandom_range(999, 0) / 1000.0);
      core_reset_pulse(core_low);
      write_random_config();
      wait_ns($urandom_range(400, 30) + $urandom_range(999, 0) / 1000.0);
      port_reset_pulse(p, port_low, 1 + $urandom_range(3, 0));
      wait_restated(p);
      wait_ns($urandom_range(300, 10) + $urandom_range(999, 0) / 1000.0);
      fork
        port_reset_pulse(p, port_low, 2);
        begin
          wait_ns($urandom_range(30, 0) + $urandom_range(999, 0) / 1000.0);
          core_reset_pulse(core_low);
        end
      join
      for (int a = 0; a < 4; a++) wait_restated(a);
      write_random_config();
    end

    // port reset in each half cycle around a FIFO write
    for (int step = 0; step < 8; step++) begin
      automatic int p = step % 4;
      automatic int target = -1;
      while (target < 0) begin
        @(posedge rxclk[p]);
        #0.001;
        if (df_started[p] && df_position[p] == 3) target = rx_edges[p];
      end
      #(step * rx_period_fs[p] / 2.0e6 + 0.01);
      port_reset_pulse(p, port_low, 2);
      wait_restated(p);
    end

    // core reset in each cycle of a FIFO write
    for (int step = 0; step < 6; step++) begin
      automatic int p = $urandom_range(3, 0);
      automatic int target = -1;
      while (target < 0) begin
        @(posedge rxclk[p]);
        #0.001;
        if (df_started[p] && df_position[p] == 1) target = rx_edges[p];
      end
      #(step * rx_period_fs[p] / 2.0e6 + 0.02);
      core_reset_pulse(core_low);
      for (int a = 0; a < 4; a++) wait_restated(a);
    end

    // core reset in each cycle of a register access
    for (int step = 0; step < 9; step++) begin
      automatic int unsigned data = $urandom_range(255, 0);
      fork
        cfg_write_register(8'h08, data);
        begin
          while (!cfg_req) #0.05;
          wait_cycles(step);
          #($urandom_range(900, 100) / 1000.0);
          core_reset_pulse(core_low);
        end
      join
      check_register(8'h08, reg_shadow[8'h08], $sformatf("LOOP_CFG written across a core reset %0d cycles in", step));
      for (int a = 0; a < 4; a++) wait_restated(a);
    end

    write_random_config();
    cfg_write_register(8'h03, $urandom_range(600, 16));
    wait_all_live(4'hF);
    write_reports(4);
    strobe_and_resolve();
    wait_ns(5200.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // stop right after a FIFO write (two rxclk edges after its Q word), so that a read side that
  // runs ahead of the write pointer takes an entry that is not written yet
  task automatic stop_after_writes(int p);
    for (int n = 0; n < 8; n++) begin
      int target = formed[p] + (n == 0 ? 1 : 9);
      int edge_number;
      while (formed[p] < target) #0.1;
      edge_number = formed_edge[p];
      while (rx_edges[p] < edge_number + 2) #0.1;
      rx_running[p] = 1'b0;
      wait_ns(30.0);
      // restart on a whole nanosecond, because the clock process rounds its restart time down to one
      @(negedge core_clk);
      rx_running[p] = 1'b1;
    end
  endtask

  // one port clock stopped through a core reset
  task automatic test_stopped_clock();
    rx_running[2] = 1'b0;
    power_on(4'hF, 2);
    release_ports(4'hB, 2);
    rx_rst_n[2] = 1'b1;
    port_released(2);
    gen_frame[2] = -1;
    next_frame(2);
    wait_ns(1500.0);
    rx_running[2] = 1'b1;
    wait_all_live(4'hF);
    strobe_and_resolve();
    wait_ns(2500.0);

    // each port stopped after eight writes, one in each pointer phase
    fork
      stop_after_writes(0);
      stop_after_writes(1);
      stop_after_writes(2);
      stop_after_writes(3);
    join
    wait_ns(1000.0);
    strobe_and_resolve();
    wait_ns(2500.0);

    rx_running[1] = 1'b0;
    wait_ns(120.0);
    core_reset_pulse(40.0);
    wait_ns(1500.0);
    checks++;
    if (eng_restated[1]) fail("antenna 1 restated while its clock was stopped");
    rx_running[1] = 1'b1;
    wait_all_live(4'hF);
    strobe_and_resolve();
    wait_ns(5200.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // port clock phases and frequencies apart, core stalls that back the FIFOs up
  task automatic test_iq_phase();
    longint offsets [4] = '{0, 310, -270, 530};
    for (int p = 0; p < 4; p++) begin
      rx_period_fs[p] = 2034500 + offsets[p];
      for (int c = 0; c < 2; c++) begin
        tone[p][c] = random_tone(900, 1600);
        tone[p][c].gain_q = 4096 + ($urandom_range(1, 0) ? 700 : -700) + $urandom_range(200, 0);
        tone[p][c].skew_q = ($urandom_range(1, 0) ? 600 : -600) + $urandom_range(200, 0);
      end
    end
    power_on(4'hF, 2);
    cfg_write_register(8'h04, (12 << 8) | 4);
    release_ports(4'hF, 2);
    wait_ns(100.0);
    strobe_and_resolve();
    for (int stall = 0; stall < 8; stall++) begin
      wait_ns($urandom_range(1400, 600));
      while (cfg_busy) @(negedge core_clk);
      cfg_busy = 1'b1;
      @(negedge core_clk);
      core_stall = 14.0 + $urandom_range(8, 0);
      wait_ns(60.0);
      cfg_busy = 1'b0;
    end
    wait_ns(600.0);
    strobe_and_resolve();
    wait_ns(4000.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // restating words, windows that close before the last word lands, resets with words pending
  task automatic test_restate();
    int discarded;
    power_on(4'hF, 2);
    cfg_write_register(8'h03, 16);
    cfg_write_register(8'h06, 300);
    cfg_write_register(8'h05, (4 << 16) | 380);
    release_ports(4'hF, 2);
    wait_all_live(4'hF);
    for (int slot = 0; slot < 14; slot++) begin
      if (slot % 4 == 2)
        for (int p = 0; p < 4; p++) begin
          tone[p][0].amplitude = (slot % 8 == 2) ? 300 + 50 * p : 1700 - 40 * p;
          tone[p][1].amplitude = tone[p][0].amplitude;
        end
      strobe_and_resolve();
      wait_ns(420.0);
    end
    discarded = windows_discarded;
    checks++;
    if (discarded == 0) fail("no window closed before the previous word landed");

    // port reset while a word is pending, then a core reset while words are pending
    begin
      int waited = 0;
      while (!rf_pending[3] && waited < 8000) begin
        @(negedge core_clk);
        waited++;
      end
      checks++;
      if (!rf_pending[3]) fail("no gain word pending for antenna 3");
    end
    wait_ns(80.0);
    port_reset_pulse(3, 40.0, 2);
    wait_restated(3);
    wait_live(3);
    strobe_and_resolve();
    begin
      int waited = 0;
      while (!(rf_pending[0] || rf_pending[1] || rf_pending[2]) && waited < 8000) begin
        @(negedge core_clk);
        waited++;
      end
    end
    wait_ns(50.0);
    core_reset_pulse(20.0);
    cfg_write_register(8'h03, 16);
    cfg_write_register(8'h05, (4 << 16) | 380);
    wait_all_live(4'hF);
    for (int slot = 0; slot < 6; slot++) begin
      strobe_and_resolve();
      wait_ns(420.0);
    end
    wait_ns(3000.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
  endtask

  // Each carrier has one I-only sample of 2047 and one of -2048, sixteen frames apart, among Q-only
  // samples of 2047 whose sign changes every second frame, so both signs fall on both halves of a word.
  function automatic void saturation_pattern();
    for (int p = 0; p < 4; p++)
      for (int frame = 0; frame < pattern_frames; frame++)
        for (int c = 0; c < 2; c++) begin
          int k = (frame + 32 - 5 * p - 9 * c) % 32;
          int i = k == 0 ? 2047 : (k == 16 ? -2048 : 0);
          int q = k % 16 == 0 ? 0 : (((k >> 1) & 1) ? -2047 : 2047);
          pattern_words[(p * pattern_frames + frame) * 4 + 2 * c] = 12'(i);
          pattern_words[(p * pattern_frames + frame) * 4 + 2 * c + 1] = 12'(q);
        end
  endfunction

  // A restart with RF_RESET at 0 and gain control off holds every antenna at the digital gain of
  // index 0 (25844). IQ estimation over 16 samples with IQ_MU at 8 takes wr to its positive rail in
  // the first block, since Q-only samples outweigh the I-only one in every block, and wi stays 0.
  // IQ correction then triples an I-only sample (6140 or -6144), which saturates the I output of the
  // digital gain both ways, and every block takes exponent 4, the only one whose mantissas keep the
  // sign bit of the 16-bit values.
  task automatic gain_saturation();
    int clipped_before [8];
    int four_before [8];
    string counts = "";
    arbiter_exact = 1'b0;
    for (int a = 0; a < 4; a++) designed_total[a] = 0;
    for (int s = 0; s < 8; s++) begin
      clipped_before[s] = gain_clipped_i[s];
      four_before[s] = exponent_four[s];
    end
    saturation_pattern();
    for (int p = 0; p < 4; p++) assert_port_reset(p);
    for (int p = 0; p < 4; p++) rx_running[p] = 1'b1;
    core_reset_pulse(30.0);
    wait_cycles(12);
    cfg_write_register(8'h01, 32'h2);
    cfg_write_register(8'h04, 32'h0804);
    cfg_write_register(8'h07, 0);
    release_ports(4'hF, 2);
    wait_all_live(4'hF);
    wait_ns(5200.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
    for (int s = 0; s < 8; s++) begin
      checks++;
      if (gain_clipped_i[s] == clipped_before[s] || exponent_four[s] == four_before[s])
        fail($sformatf("stream %0d: %0d saturated I outputs and %0d blocks of exponent 4 at RF index 0", s,
                       gain_clipped_i[s] - clipped_before[s], exponent_four[s] - four_before[s]));
    end
    for (int s = 0; s < 8; s++) counts = {counts, $sformatf(" %0d", gain_clipped_i[s] - clipped_before[s])};
    $display("boundaries: saturated I outputs at RF index 0:%s", counts);
  endtask

  // contested arbiter edges, FIFO backlog and overflow with exact strobe samples, detector totals
  // on the edges of a log2 step and of a hysteresis band, and the loop filter at negative saturation
  bit [39:0] boundary_totals [0:4];
  bit [39:0] quiet_totals [0:4];
  bit [23:0] boundary_loop [0:111];

  task automatic test_boundaries();
    int slots = 7;
    int pairs_before [4];
    $readmemh("tests/cases/boundaries/words.hex", pattern_words);
    $readmemh("tests/cases/boundaries/totals.hex", boundary_totals);
    $readmemh("tests/cases/boundaries/quiet_totals.hex", quiet_totals);
    $readmemh("tests/cases/boundaries/loop.hex", boundary_loop);

    // rxclk0 leads rxclk1 and rxclk3 leads rxclk2 by 250 ps, so most samples of a lane meet at
    // one core edge. The rxclk edges fall on odd picoseconds and the core edges on even ones.
    for (int p = 0; p < 4; p++) begin
      rx_period_fs[p] = 2034000;
      pattern_on[p] = 1'b1;
      designed_total[p] = boundary_totals[p];
    end
    rx_start_fs = '{301000, 551000, 1387000, 1137000};
    arbiter_exact = 1'b1;
    power_on(4'hF, 2);
    cfg_write_register(8'h01, 32'h6);
    cfg_write_register(8'h03, pattern_frames);
    cfg_write_register(8'h05, boundary_totals[4]);
    cfg_write_register(8'h08, 32'hF0);
    for (int s = 0; s < 8; s++) cfg_write_register(8'h10 + s, 32'h800000);

    // both ports of a lane released at the same word
    @(posedge rxclk[0]);
    #1.2;
    fork
      release_port_reset(0, 2, 0);
      release_port_reset(1, 2, 0);
    join
    @(posedge rxclk[3]);
    #1.2;
    fork
      release_port_reset(2, 2, 0);
      release_port_reset(3, 2, 0);
    join
    wait_all_live(4'hF);

    // A core clock stall fills every port FIFO while no window is open. At this length a read
    // pointer that crossed one rxclk edge earlier or later would drop other samples.
    while (cfg_busy) @(negedge core_clk);
    cfg_busy = 1'b1;
    @(negedge core_clk);
    core_stall = 46.074;
    wait_ns(90.0);
    cfg_busy = 1'b0;
    for (int p = 0; p < 4; p++) begin
      checks++;
      if (fifo_drops[p] == 0) fail($sformatf("port %0d: the stall dropped no sample", p));
    end

    // strobes on the edge where both ports of a lane contend
    for (int n = 0; n < 16; n++) begin
      int waited = 0;
      int target = strobes_done + 1;
      tie_strobe_lane = n % 2;
      while (tie_strobe_lane >= 0 && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      if (tie_strobe_lane >= 0) begin
        fail($sformatf("lane %0d: no contended edge within 200 cycles", n % 2));
        tie_strobe_lane = -1;
      end
      while (strobes_done < target && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      wait_strobes_resolved();
      wait_ns($urandom_range(90, 20));
    end

    // strobes while the FIFOs drain after a core clock stall
    for (int n = 0; n < 10; n++) begin
      int target = strobes_done + strobe_requests.size() + 1;
      while (cfg_busy) @(negedge core_clk);
      cfg_busy = 1'b1;
      @(negedge core_clk);
      core_stall = 12.0 + $urandom_range(8, 0);
      request_strobe(cyc + 3 + n % 8);
      wait_ns(40.0);
      cfg_busy = 1'b0;
      while (strobes_done < target) @(negedge core_clk);
      wait_strobes_resolved();
      wait_ns($urandom_range(200, 80));
    end

    // loop words from the Python model, each slot long enough to close the windows
    for (int slot = 0; slot < slots; slot++) begin
      for (int s = 0; s < 8; s++) cfg_write_register(8'h18 + s, boundary_loop[8 * slot + s]);
      strobe_and_resolve();
      for (int s = 0; s < 8; s++) begin
        checks++;
        if ((loop_word[s] & 32'hFFFFFF) != boundary_loop[8 * (slots + slot) + s])
          fail($sformatf("stream %0d slot %0d: reference loop word 0x%06h, Python model 0x%06h", s, slot,
                         loop_word[s] & 32'hFFFFFF, boundary_loop[8 * (slots + slot) + s]));
      end
      wait_ns(600.0);
    end

    // small totals on the edges of a hysteresis band, the windows of the first set all closed
    cfg_write_register(8'h05, quiet_totals[4]);
    for (int a = 0; a < 4; a++) begin
      eng_cfg[a] = current_settings();
      designed_total[a] = quiet_totals[a];
      pairs_before[a] = designed_pairs[a];
    end
    $readmemh("tests/cases/boundaries/quiet_words.hex", pattern_words);
    wait_ns(100.0);
    strobe_and_resolve();
    wait_ns(3000.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
    for (int a = 0; a < 4; a++)
      if (designed_pairs[a] != pairs_before[a] + 1)
        fail($sformatf("antenna %0d: %0d quiet window pairs", a, designed_pairs[a] - pairs_before[a]));

    checks++;
    if (arbiter_contested[0] < 6 || arbiter_contested[1] < 6 || exact_strobes < 100)
      fail($sformatf("only %0d and %0d contended strobes, %0d exact strobe samples", arbiter_contested[0],
                     arbiter_contested[1], exact_strobes));
    for (int a = 0; a < 4; a++)
      if (designed_pairs[a] < slots) fail($sformatf("antenna %0d: only %0d designed window pairs", a, designed_pairs[a]));
    $display("boundaries: %0d and %0d contended strobes, %0d exact strobe samples, window pairs %0d %0d %0d %0d",
             arbiter_contested[0], arbiter_contested[1], exact_strobes, designed_pairs[0], designed_pairs[1],
             designed_pairs[2], designed_pairs[3]);
    $display("boundaries: samples dropped by full FIFOs %0d %0d %0d %0d", fifo_drops[0], fifo_drops[1],
             fifo_drops[2], fifo_drops[3]);
    gain_saturation();
    derotated_extremes();
  endtask

  // Ports 2 and 3 send words of 2047 or -2047. One sample in every 16 of each carrier has Q = -I,
  // and every other sample has I = Q.
  function automatic void rail_pattern();
    for (int p = 2; p < 4; p++)
      for (int frame = 0; frame < pattern_frames; frame++)
        for (int c = 0; c < 2; c++) begin
          int i = ((frame >> 1) & 1) ? -2047 : 2047;
          int q = (frame + 5 * p + 3 * c) % 16 == 0 ? -i : i;
          pattern_words[(p * pattern_frames + frame) * 4 + 2 * c] = 12'(i);
          pattern_words[(p * pattern_frames + frame) * 4 + 2 * c + 1] = 12'(q);
        end
  endfunction

  // Antennas 2 and 3 restart at RF index 0 with IQ estimation over 16 samples at IQ_MU 8. The
  // I = Q samples take wi to its negative rail in the first block and keep it there, and wr stays
  // 0 because |I| = |Q| in every sample, so IQ correction turns a Q = -I sample into 6141 - 6141j
  // or its negative. An NCO word of 2^16 moves the phase 22.5 degrees from one such sample of a
  // stream to the next, so each stream meets 45 and 225 degrees within 11.25 degrees, where the
  // derotated Q value exceeds 8192 in magnitude and uses the top Booth digit of the gain product.
  task automatic derotated_extremes();
    int top_before [8];
    for (int s = 0; s < 8; s++) top_before[s] = gain_top_digit_q[s];
    rail_pattern();
    for (int p = 0; p < 4; p++) assert_port_reset(p);
    port_used = 4'hC;
    rx_running[2] = 1'b1;
    rx_running[3] = 1'b1;
    for (int s = 4; s < 8; s++) cfg_write_register(8'h10 + s, 32'h010000);
    release_ports(4'hC, 2);
    wait_all_live(4'hC);
    strobe_and_resolve();
    wait_ns(4500.0);
    finish_run(2500.0, 1'b0);
    check_status_registers();
    for (int s = 4; s < 8; s++) begin
      checks++;
      if (gain_top_digit_q[s] == top_before[s])
        fail($sformatf("stream %0d: no block sent with a derotated Q value beyond 8192 at RF index 0", s));
    end
    $display("boundaries: derotated Q values beyond 8192 at RF index 0 in blocks sent: %0d %0d %0d %0d",
             gain_top_digit_q[4] - top_before[4], gain_top_digit_q[5] - top_before[5],
             gain_top_digit_q[6] - top_before[6], gain_top_digit_q[7] - top_before[7]);
  endtask

  // an access performed at core edge target, its request raised a quarter cycle before an edge
  task automatic access_at(bit write, int address, int unsigned data, int target, output int unsigned value);
    int unsigned unused;
    int performed;
    if (cfg_sync_delay < 0) timed_access(1'b0, 8'h00, 0, 1'b0, unused, performed);
    while (cyc < target - cfg_sync_delay - 2) @(negedge core_clk);
    timed_access(write, address, data, 1'b0, value, performed);
    checks++;
    if (performed != target)
      fail($sformatf("access to 0x%02h performed at edge %0d, planned for %0d", address, performed, target));
  endtask

  // Both syncs below are taken a tenth of a core cycle after a rising edge, and every clock of the
  // counters run is a multiple of the core period, so a trial repeats the phase of the one before.
  task automatic frame_sync(int p, int frame, output int sync_edge);
    while (gen_frame[p] < frame) begin
      @(posedge core_clk);
      #(core_period * 0.1);
    end
    sync_edge = cyc;
  endtask

  task automatic block_sync(int s, output int sync_edge);
    while (st_block_count[s] >= 480) begin
      @(posedge core_clk);
      #(core_period * 0.1);
    end
    while (st_block_count[s] < 480) begin
      @(posedge core_clk);
      #(core_period * 0.1);
    end
    sync_edge = cyc;
  endtask

  // no block of stream s closes at the pins within about 400 ns, and the last one has been counted
  task automatic away_from_closes(int s);
    while (st_block_count[s] >= 450 || $realtime - last_close_time[s] < 300.0) @(negedge core_clk);
  endtask

  // The count steps between the reads at offsets step_at - 1 and step_at. A read at the event's
  // own edge may return either count, so the event reaches the counter at edge step_at - 1 or
  // step_at. A write up to step_at - 1 meets the event or precedes it and must count it, a write
  // from step_at + 1 on must not, and a write at step_at may do either.
  function automatic void judge_write(string what, int offset, int step_at, int unsigned value,
                                      int unsigned counted, int unsigned uncounted);
    checks++;
    if ((offset < step_at && value != counted) || (offset > step_at && value != uncounted)
        || (value != counted && value != uncounted))
      fail($sformatf("%s written %0d edges from the step reads 0x%04h, expected 0x%04h", what,
                     offset - step_at, value, offset < step_at ? counted : uncounted));
  endfunction

  // one deframing error, a missed pulse, near an access at sync_edge + offset
  task automatic deframe_trial(int p, int offset, bit write, int unsigned preset, int unsigned data,
                               output int unsigned value, output int unsigned after);
    int frame, sync_edge;
    cfg_write_register(8'h40 + p, preset);
    frame = gen_frame[p] + 8;
    anomalies[p].push_back('{frame: frame, kind: MISS, length: 4});
    frame_sync(p, frame - 2, sync_edge);
    access_at(write, 8'h40 + p, data, sync_edge + offset, value);
    wait_cycles(40);
    cfg_read_register(8'h40 + p, after);
  endtask

  task automatic deframe_sweeps(int p, int first, int last);
    int unsigned value, after;
    int unsigned preset = 16'h1200 + 16'h0101 * p;
    int unsigned presets [4] = '{16'h0100, 16'h0100, 16'hFFFF, 16'hFFFF};
    int unsigned data [4] = '{16'h0000, 16'hFFFF, 16'hFFFE, 16'h0000};
    int unsigned counted [4] = '{16'h0001, 16'hFFFF, 16'hFFFF, 16'h0001};
    int step_at = -1;
    string what = $sformatf("DEFRAME[%0d]", p);

    // reads find the edge where the count steps
    for (int offset = first; offset <= last; offset++) begin
      deframe_trial(p, offset, 1'b0, preset, 0, value, after);
      checks += 2;
      if (after != preset + 1)
        fail($sformatf("%s: one deframing error took the count from 0x%04h to 0x%04h", what, preset, after));
      if (value == preset + 1 && step_at < 0) step_at = offset;
      else if (value != (step_at < 0 ? preset : preset + 1))
        fail($sformatf("%s read %0d edges after the sync gives 0x%04h around a step from 0x%04h", what, offset,
                       value, preset));
    end
    if (step_at <= first) begin
      fail($sformatf("%s: the read sweep from %0d to %0d does not cover the event", what, first, last));
      return;
    end
    $display("counters: %s steps between reads %0d and %0d edges after the sync", what, step_at - 1, step_at);

    // writes at and around that edge
    for (int v = 0; v < 4; v++)
      for (int offset = step_at - 2; offset <= step_at + 1; offset++) begin
        deframe_trial(p, offset, 1'b1, presets[v], data[v], value, after);
        judge_write($sformatf("%s preset to 0x%04h and", what, presets[v]), offset, step_at, after,
                    counted[v], data[v]);
      end
  endtask

  // one dropped block near accesses at sync_edge + first + k * step
  int unsigned trial_values [16];

  task automatic overflow_trial(int s, int first, int step, int count, bit write, int unsigned preset,
                                int unsigned data, output int unsigned after);
    int sync_edge;
    block_sync(s, sync_edge);
    cfg_write_register(8'h28 + s, preset);
    for (int k = 0; k < count; k++)
      access_at(write, 8'h28 + s, data, sync_edge + first + k * step, trial_values[k]);
    while (cyc < sync_edge + first + count * step + 80) @(negedge core_clk);
    cfg_read_register(8'h28 + s, after);
  endtask

  // per stream: a coarse read sweep, a search for the step, writes around it, then saturation
  typedef struct {
    int stream;
    int stage;
    int low;
    int high;
    int write_index;
  } sweep_t;

  localparam int COARSE_FIRST = 140;
  localparam int COARSE_STEP = 10;
  localparam int COARSE_COUNT = 14;
  localparam int unsigned SWEEP_PRESET = 16'h0300;

  task automatic overflow_round(inout sweep_t sweep);
    int s = sweep.stream;
    string what = $sformatf("OVERFLOW[%0d]", s);
    int unsigned after;
    int offsets [5];
    int unsigned presets [5] = '{SWEEP_PRESET, SWEEP_PRESET, SWEEP_PRESET, SWEEP_PRESET, 16'hFFFF};
    int unsigned data [5] = '{16'h0000, 16'h0000, 16'h0000, 16'hFFFF, 16'hFFFE};
    int unsigned counted [5] = '{16'h0001, 16'h0001, 16'h0001, 16'hFFFF, 16'hFFFF};
    case (sweep.stage)
      0: begin
        overflow_trial(s, COARSE_FIRST, COARSE_STEP, COARSE_COUNT, 1'b0, SWEEP_PRESET, 0, after);
        checks += 2;
        if (after != SWEEP_PRESET + 1)
          fail($sformatf("%s: one dropped block took the count from 0x%04h to 0x%04h", what, SWEEP_PRESET, after));
        sweep.low = -1;
        sweep.high = -1;
        for (int k = 0; k < COARSE_COUNT; k++) begin
          int offset = COARSE_FIRST + k * COARSE_STEP;
          if (trial_values[k] == SWEEP_PRESET && sweep.high < 0) sweep.low = offset;
          else if (trial_values[k] == SWEEP_PRESET + 1 && sweep.high < 0 && sweep.low >= 0) sweep.high = offset;
          else if (!(trial_values[k] == SWEEP_PRESET + 1 && sweep.high >= 0))
            fail($sformatf("%s read %0d edges after the sync gives 0x%04h around a step from 0x%04h", what,
                           offset, trial_values[k], SWEEP_PRESET));
        end
        if (sweep.low < 0 || sweep.high < 0) begin
          fail($sformatf("%s: the coarse read sweep does not cover the dropped block", what));
          sweep.stage = 4;
        end else begin
          sweep.stage = 1;
        end
      end
      1: begin
        int middle = (sweep.low + sweep.high) / 2;
        overflow_trial(s, middle, 0, 1, 1'b0, SWEEP_PRESET, 0, after);
        checks += 2;
        if (after != SWEEP_PRESET + 1)
          fail($sformatf("%s: one dropped block took the count from 0x%04h to 0x%04h", what, SWEEP_PRESET, after));
        if (trial_values[0] == SWEEP_PRESET) sweep.low = middle;
        else if (trial_values[0] == SWEEP_PRESET + 1) sweep.high = middle;
        else fail($sformatf("%s read at %0d gives 0x%04h", what, middle, trial_values[0]));
        if (sweep.high - sweep.low <= 1) begin
          sweep.stage = 2;
          sweep.write_index = 0;
          $display("counters: %s steps between reads %0d and %0d edges after the sync", what, sweep.low, sweep.high);
        end
      end
      2: begin
        int w = sweep.write_index;
        offsets = '{sweep.high - 1, sweep.high + 1, sweep.high, sweep.high - 1, sweep.high - 1};
        overflow_trial(s, offsets[w], 0, 1, 1'b1, presets[w], data[w], after);
        judge_write($sformatf("%s preset to 0x%04h and", what, presets[w]), offsets[w], sweep.high, after, counted[w],
                    data[w]);
        sweep.write_index++;
        if (sweep.write_index == 5) sweep.stage = 3;
      end
      3: begin
        int sync_edge;
        block_sync(s, sync_edge);
        while (cyc < sync_edge + COARSE_FIRST + COARSE_COUNT * COARSE_STEP + 80) @(negedge core_clk);
        check_register(8'h28 + s, 16'hFFFF, $sformatf("%s saturated by a write at a drop, after one more drop", what));
        sweep.stage = 4;
      end
      default: ;
    endcase
  endtask

  // saturation and accumulation on the streams that do not sweep
  int saturation_base [8];
  int saturation_stage [8] = '{default: 0};

  task automatic overflow_housekeeping(int round);
    int unsigned value;
    foreach (saturation_stage[s]) begin
      string what = $sformatf("OVERFLOW[%0d]", s);
      if (s == 0 || s == 5) continue;
      away_from_closes(s);
      case (saturation_stage[s])
        0, 20: begin
          // stream 3 first counts from 0 and is read twice
          if (s == 3 && saturation_stage[s] == 0) begin
            cfg_write_register(8'h28 + s, 0);
            check_register(8'h28 + s, 0, $sformatf("%s cleared under backpressure", what));
            saturation_base[s] = block_closes[s];
            saturation_stage[s] = 10;
            continue;
          end
          cfg_write_register(8'h28 + s, 16'hFFFE);
          check_register(8'h28 + s, 16'hFFFE, $sformatf("%s preset to 0xFFFE", what));
          saturation_base[s] = block_closes[s];
          saturation_stage[s] = 1;
        end
        1: if (block_closes[s] - saturation_base[s] >= 2) begin
          check_register(8'h28 + s, 16'hFFFF, $sformatf("%s preset to 0xFFFE after %0d dropped blocks", what,
                                                        block_closes[s] - saturation_base[s]));
          saturation_stage[s] = 2;
        end
        2: if (block_closes[s] - saturation_base[s] >= 4) begin
          check_register(8'h28 + s, 16'hFFFF, $sformatf("%s preset to 0xFFFE after %0d dropped blocks", what,
                                                        block_closes[s] - saturation_base[s]));
          saturation_stage[s] = 3;
        end
        10, 11: if (block_closes[s] > saturation_base[s] + saturation_stage[s] - 10) begin
          // a read never clears, so the second read includes the first one's count
          check_register(8'h28 + s, block_closes[s] - saturation_base[s], $sformatf("%s read %0d times since it was cleared",
                                                                         what, saturation_stage[s] - 9));
          saturation_stage[s]++;
          if (saturation_stage[s] == 12) saturation_stage[s] = 20;
        end
        default: ;
      endcase
    end
  endtask

  function automatic bit overflow_done(sweep_t sweeps [2]);
    for (int s = 0; s < 8; s++)
      if (s != 0 && s != 5 && saturation_stage[s] != 3) return 1'b0;
    return sweeps[0].stage == 4 && sweeps[1].stage == 4;
  endfunction

  // preset, clear and saturation of the event counters, and writes that meet their events
  // The counter checks follow the released register checks in the same run. They start from a
  // core reset with every port in reset and every rxclk stopped by finish_run.
  task automatic test_counters();
    int unsigned values [12];
    int unsigned value;
    sweep_t sweeps [2];
    int start_formed, performed;

    for (int p = 0; p < 4; p++)
      if (rx_rst_n[p]) assert_port_reset(p);
    assert_core_reset();

    // every rxclk restarted on a core falling edge at exactly twice the core period, so that a
    // sweep meets the same phase each trial
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) begin
      rx_period_fs[p] = longint'(2.0e6 * core_period);
      rx_restart_fs[p] = 301000 + 500000 * p;
      rx_running[p] = 1'b1;
    end
    wait_ns(30.0);
    release_core_reset();
    wait_cycles(12);
    port_used = 4'hF;

    // ports released apart, so that the blocks of each antenna close at their own time
    release_port_reset(0, 2, gen_frame[0] + 64);
    wait_ns(500.0);
    release_port_reset(1, 2, gen_frame[1] + 64);
    wait_ns(1000.0);
    release_port_reset(2, 2, gen_frame[2] + 64);
    wait_ns(1500.0);
    release_port_reset(3, 2, gen_frame[3] + 64);
    wait_all_live(4'hF);

    // each counter written, read back in the next access, read again, saturated and cleared
    for (int n = 0; n < 12; n++) begin
      values[n] = $urandom();
      if (values[n][15:0] == 16'h0 || values[n][15:0] == 16'hFFFF) values[n] ^= 32'h5A5A;
      cfg_write_register(counter_address(n), values[n]);
      check_register(counter_address(n), values[n] & 32'hFFFF, "counter read in the access after its write");
    end
    for (int n = 0; n < 12; n++)
      check_register(counter_address(n), values[n] & 32'hFFFF, "counter read after every counter was written");
    for (int n = 0; n < 12; n++) begin
      cfg_write_register(counter_address(n), 32'hFFFFFFFF);
      check_register(counter_address(n), 16'hFFFF, "counter written with 0xFFFF");
      cfg_write_register(counter_address(n), 32'hFFFF0000);
      check_register(counter_address(n), 0, "counter cleared");
    end

    // deframing errors accumulate over reads
    start_formed = deframe_formed[2];
    for (int n = 0; n < 5; n++)
      anomalies[2].push_back('{frame: gen_frame[2] + 10 + 12 * n, kind: MISS, length: 4});
    while (deframe_formed[2] < start_formed + 3) @(negedge core_clk);
    wait_cycles(40);
    check_register(8'h42, 3, "DEFRAME[2] after three missed pulses");
    while (deframe_formed[2] < start_formed + 5) @(negedge core_clk);
    wait_cycles(40);
    check_register(8'h42, 5, "DEFRAME[2] read again after two more missed pulses");

    // from here on every block that closes while another waits is dropped
    ready_mode = READY_STALL;
    timed_access(1'b0, 8'h00, 0, 1'b0, value, performed);
    deframe_sweeps(0, 20, 36);
    deframe_sweeps(3, 20, 36);

    // streams 0 and 5 sweep a write across a dropped block, the others saturate
    sweeps[0] = '{stream: 0, stage: 0, low: 0, high: 0, write_index: 0};
    sweeps[1] = '{stream: 5, stage: 0, low: 0, high: 0, write_index: 0};
    for (int round = 0; round < 16 && !overflow_done(sweeps); round++) begin
      overflow_round(sweeps[0]);
      overflow_round(sweeps[1]);
      overflow_housekeeping(round);
    end
    for (int s = 0; s < 8; s++) begin
      checks++;
      if (s != 0 && s != 5 && saturation_stage[s] != 3)
        fail($sformatf("OVERFLOW[%0d]: saturation steps left at %0d", s, saturation_stage[s]));
    end
    ready_mode = READY_ALWAYS;
    wait_ns(3000.0);

    // core resets: counters cleared, and accesses in the first cycle after the reset ends
    for (int n = 0; n < 12; n++) cfg_write_register(counter_address(n), 16'h0101 * (n + 1));
    for (int step = 0; step < 3; step++) begin
      int unsigned data = 16'h1000 + $urandom_range(16'hEFFF, 0);
      assert_core_reset();
      wait_ns(17.0 + $urandom_range(500, 0) / 1000.0);
      @(negedge core_clk);
      #(core_period * 0.3);
      release_core_reset();
      case (step)
        0: check_register(8'h28, 0, "OVERFLOW[0] read in the first cycle after the core reset");
        1: begin
          cfg_write_register(8'h43, data);
          check_register(8'h43, data, "DEFRAME[3] written in the first cycle after the core reset");
        end
        default: begin
          cfg_write_register(8'h2C, data);
          check_register(8'h2C, data, "OVERFLOW[4] written in the first cycle after the core reset");
        end
      endcase
      if (step == 0)
        for (int n = 0; n < 12; n++) check_register(counter_address(n), 0, "counter after the core reset");
      for (int a = 0; a < 4; a++) wait_restated(a);
    end

    // port resets: OVERFLOW of the port cleared and held at 0, DEFRAME kept and loaded, accesses
    // right after the release
    for (int p = 1; p < 4; p++) begin
      int unsigned data [3];
      for (int k = 0; k < 3; k++) data[k] = 16'h1000 + $urandom_range(16'hEFFF, 0);
      cfg_write_register(8'h28 + 2 * p, data[1]);
      cfg_write_register(8'h40 + p, data[0]);
      assert_port_reset(p);
      wait_cycles(40);
      check_register(8'h28 + 2 * p, 0, $sformatf("OVERFLOW[%0d] during its port reset", 2 * p));
      check_register(8'h40 + p, data[0], $sformatf("DEFRAME[%0d] during its port reset", p));
      cfg_write_register(8'h28 + 2 * p, data[0]);
      cfg_write_register(8'h29 + 2 * p, data[1]);
      cfg_write_register(8'h40 + p, data[2]);
      check_register(8'h28 + 2 * p, 0, $sformatf("OVERFLOW[%0d] written during its port reset", 2 * p));
      check_register(8'h29 + 2 * p, 0, $sformatf("OVERFLOW[%0d] written during its port reset", 2 * p + 1));
      check_register(8'h40 + p, data[2], $sformatf("DEFRAME[%0d] written during its port reset", p));
      release_port_reset(p, 2, gen_frame[p] + 64);
      case (p)
        1: check_register(8'h28 + 2 * p, 0, $sformatf("OVERFLOW[%0d] read in the first cycle after its port reset", 2 * p));
        2: begin
          cfg_write_register(8'h40 + p, data[0]);
          check_register(8'h40 + p, data[0], $sformatf("DEFRAME[%0d] written in the first cycle after its port reset", p));
        end
        default: begin
          // the core side leaves the port reset a few edges after the pin, so either outcome holds
          cfg_write_register(8'h28 + 2 * p, data[0]);
          cfg_read_register(8'h28 + 2 * p, value);
          checks++;
          if (value != 0 && value != data[0])
            fail($sformatf("OVERFLOW[%0d] written in the first cycle after its port reset reads 0x%08h", 2 * p, value));
          if (value == 0) counter_clear(2 * p);
          wait_cycles(40);
          cfg_write_register(8'h29 + 2 * p, data[1]);
          check_register(8'h29 + 2 * p, data[1], $sformatf("OVERFLOW[%0d] written after its port reset", 2 * p + 1));
        end
      endcase
      if (p != 2) check_register(8'h40 + p, data[2], $sformatf("DEFRAME[%0d] after its port reset", p));
      wait_restated(p);
    end

    wait_all_live(4'hF);
    wait_ns(2000.0);
    finish_run(2500.0, 1'b1);
    check_status_registers();
    check_deframe_counts();
  endtask
