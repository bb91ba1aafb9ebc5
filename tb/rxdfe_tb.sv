module rxdfe_tb;
  import rxdfe_tb_pkg::*;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [3:0] rxclk = 4'b0;
  logic [3:0] rx_rst_n = 4'hF;
  logic [11:0] rx_data [4] = '{12'h0, 12'h0, 12'h0, 12'h0};
  logic [3:0] rx_frame = 4'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic slot_strobe = 1'b0;
  logic rf_gain_valid;
  logic [1:0] rf_gain_antenna;
  logic [4:0] rf_gain_index;
  logic [15:0] rf_gain_sample;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = 8'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  rxdfe dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rxclk0(rxclk[0]),
    .rxclk1(rxclk[1]),
    .rxclk2(rxclk[2]),
    .rxclk3(rxclk[3]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx0_data(rx_data[0]),
    .rx1_data(rx_data[1]),
    .rx2_data(rx_data[2]),
    .rx3_data(rx_data[3]),
    .rx0_frame(rx_frame[0]),
    .rx1_frame(rx_frame[1]),
    .rx2_frame(rx_frame[2]),
    .rx3_frame(rx_frame[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .slot_strobe(slot_strobe),
    .rf_gain_valid(rf_gain_valid),
    .rf_gain_antenna(rf_gain_antenna),
    .rf_gain_index(rf_gain_index),
    .rf_gain_sample(rf_gain_sample),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure reporting
  string test_name = "workload";
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 12) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  // core clock
  real core_period = 1.0;
  real core_stall = 0.0;
  int cyc = 0;
  real core_edge_time [8192];
  bit rst_seen = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
      if (core_stall > 0.0) begin
        #(core_stall);
        core_stall = 0.0;
      end
    end
  end

  // outputs are unknown from power-up until the first core edge with rst_n low
  bit powered = 1'b0;

  always @(posedge core_clk) begin
    cyc++;
    core_edge_time[cyc % 8192] = $realtime;
    rst_seen = rst_n;
    if (!rst_n) powered = 1'b1;
  end

  function automatic real edge_time(int edge_number);
    return core_edge_time[edge_number % 8192];
  endfunction

  // antenna port clocks
  bit setup_done = 1'b0;
  longint rx_period_fs [4] = '{2034500, 2034500, 2034500, 2034500};
  longint rx_start_fs [4] = '{300000, 800000, 1300000, 1700000};
  longint rx_restart_fs [4] = '{default: 137000};
  longint rx_next_fs [4];
  bit rx_running [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int rx_edges [4] = '{0, 0, 0, 0};
  real rx_edge_time [4][8192];

  for (genvar p = 0; p < 4; p++) begin : rx_clock
    initial begin
      wait (setup_done);
      rx_next_fs[p] = longint'($realtime * 1.0e6) + rx_start_fs[p];
      forever begin
        if (!rx_running[p]) begin
          wait (rx_running[p]);
          rx_next_fs[p] = longint'($realtime * 1.0e6) + rx_restart_fs[p];
        end
        #(real'(rx_next_fs[p]) / 1.0e6 - $realtime);
        rxclk[p] = 1'b1;
        rx_next_fs[p] += rx_period_fs[p] / 2;
        #(real'(rx_next_fs[p]) / 1.0e6 - $realtime);
        rxclk[p] = 1'b0;
        rx_next_fs[p] += rx_period_fs[p] - rx_period_fs[p] / 2;
      end
    end
  end

  // reset bookkeeping
  int ant_epoch [4] = '{0, 0, 0, 0};
  real epoch_start [4][$];
  real epoch_grace [4][$];
  bit epoch_by_port [4][$];
  real epoch_release [4] = '{0.0, 0.0, 0.0, 0.0};
  bit epoch_core [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int core_resets = 0;
  real core_release_time = 0.0;
  real core_assert_time = -1.0;

  // event counters 0 to 7 are OVERFLOW[s], 8 to 11 DEFRAME[p]
  bit counter_loaded [12] = '{default: 0};
  int counter_preset [12];
  real counter_write_time [12];
  real counter_events [12][$];
  int block_closes [8] = '{default: 0};
  real last_close_time [8] = '{default: -1.0e9};

  // port word generator
  typedef struct {
    int frame;
    int kind;
    int length;
  } anomaly_t;

  localparam int CUT = 0;
  localparam int MISS = 1;

  tone_t tone [4][2];
  bit traffic [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int gen_frame [4] = '{0, 0, 0, 0};
  int gen_word [4] = '{0, 0, 0, 0};
  int gen_length [4] = '{4, 4, 4, 4};
  bit gen_miss [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int gen_base [4] = '{0, 0, 0, 0};
  anomaly_t anomalies [4][$];
  bit release_request [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int release_align [4] = '{2, 2, 2, 2};

  // capture-domain model
  typedef struct {
    int epoch;
    int index;
    int carrier;
    int i;
    int q;
    bit deframe;
    real t_q;
    int edge_number;
    int frame;
    int serial;
  } sample_t;

  sample_t ant_samples [4][$];
  bit df_started [4] = '{default: 0};
  int df_position [4] = '{default: 0};
  int df_index [4] = '{default: 0};
  bit df_error [4] = '{default: 0};
  int df_held [4] = '{default: 0};
  int df_edge_number [4] = '{default: 0};
  int deframe_formed [4] = '{0, 0, 0, 0};
  int deframe_core_base [4] = '{0, 0, 0, 0};
  int deframe_port_base [4] = '{0, 0, 0, 0};
  real last_flag_time [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int pin_index [4] = '{default: 0};
  bit pin_index_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int formed [4] = '{0, 0, 0, 0};
  int formed_edge [4] = '{0, 0, 0, 0};

  // designed words that repeat every pattern_frames frames
  bit pattern_on [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int pattern_frames = 32;
  bit [11:0] pattern_words [0:511];

  // lane arbiter model, kept per core edge from the FIFO and arbiter timing of the specification
  typedef struct {
    int index;
    int carrier;
    int edge_number;
    real t_formed;
    int serial;
  } entry_t;

  typedef struct {
    int index;
    int grant_edge;
  } grant_t;

  bit arbiter_exact = 1'b0;
  entry_t arbiter_formed [4][$];
  entry_t arbiter_written [4][$];
  real arbiter_loads [4][$];
  int fifo_occupancy [4] = '{0, 0, 0, 0};
  int fifo_drops [4] = '{0, 0, 0, 0};
  entry_t arbiter_head [4];
  bit arbiter_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int arbiter_last_grant [4] = '{-1000, -1000, -1000, -1000};
  int arbiter_last_carrier [4] = '{0, 0, 0, 0};
  int arbiter_sure_from [2] = '{0, 0};
  int arbiter_edge = 0;
  int arbiter_contested [2] = '{0, 0};
  grant_t arbiter_grants [8][$];
  bit arbiter_strobe_at [int];
  int tie_strobe_lane = -1;
  int exact_strobes = 0;

  int watch_antenna = -1;
  int watch_carrier = 0;
  int watch_index = -1;
  int watch_edge = -1;
  int watch_epoch = -1;
  real watch_time = 0.0;

  // RF control block model
  typedef struct {
    real t;
    int r;
  } rf_change_t;

  bit rf_pending [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int rf_pending_landing [4] = '{default: 0};
  int rf_pending_index [4] = '{default: 0};
  int rf_pending_epoch [4] = '{default: 0};
  rf_change_t rf_changes [4][$];

  function automatic void rf_frame_start(int a, int index);
    pin_index[a] = index;
    pin_index_valid[a] = 1'b1;
    if (rf_pending[a] && index == rf_pending_landing[a]) begin
      rf_changes[a].push_back('{t: $realtime, r: rf_pending_index[a]});
      rf_pending[a] = 1'b0;
    end
  endfunction

  function automatic void deframer_reset(int p);
    df_started[p] = 1'b0;
    df_position[p] = 0;
    df_index[p] = 0;
    df_error[p] = 1'b0;
    df_edge_number[p] = 0;
    pin_index_valid[p] = 1'b0;
  endfunction

  function automatic void deframe(int p, logic [11:0] data, logic frame);
    sample_t smp;
    if (!df_started[p]) begin
      if (!frame) return;
      df_started[p] = 1'b1;
      df_position[p] = 0;
      df_index[p] = 0;
    end else begin
      int counted = (df_position[p] + 1) % 4;
      if (frame && counted != 0) df_error[p] = 1'b1;
      if (!frame && counted == 0) df_error[p] = 1'b1;
      df_position[p] = frame ? 0 : counted;
      if (df_position[p] == 0) df_index[p] = (df_index[p] + 1) & 16'hFFFF;
    end
    if (df_position[p] == 0) rf_frame_start(p, df_index[p]);
    if (df_position[p] == 0 || df_position[p] == 2) begin
      df_held[p] = to_signed(data, 12);
      return;
    end
    smp.epoch = ant_epoch[p];
    smp.index = df_index[p];
    smp.carrier = df_position[p] >> 1;
    smp.i = df_held[p];
    smp.q = to_signed(data, 12);
    smp.deframe = df_error[p];
    smp.t_q = $realtime;
    smp.edge_number = rx_edges[p];
    smp.frame = gen_frame[p];
    smp.serial = formed[p];
    df_error[p] = 1'b0;
    if (smp.deframe && rst_n) begin
      deframe_formed[p]++;
      last_flag_time[p] = $realtime;
      counter_events[8 + p].push_back($realtime);
    end
    if (p == watch_antenna && smp.carrier == watch_carrier && smp.index == watch_index
        && smp.epoch == watch_epoch) begin
      watch_edge = smp.edge_number;
      watch_time = smp.t_q;
    end
    ant_samples[p].push_back(smp);
    formed[p]++;
    formed_edge[p] = smp.edge_number;
    if (arbiter_exact)
      arbiter_formed[p].push_back('{index: smp.index, carrier: smp.carrier, edge_number: smp.edge_number,
                                    t_formed: smp.t_q, serial: smp.serial});
  endfunction

  function automatic void port_capture(int p);
    rx_edges[p]++;
    rx_edge_time[p][rx_edges[p] % 8192] = $realtime;
    if (!rx_rst_n[p]) begin
      deframer_reset(p);
      return;
    end
    df_edge_number[p]++;
    if (df_edge_number[p] < 2) return;
    deframe(p, rx_data[p], rx_frame[p]);
  endfunction

  function automatic void next_frame(int p);
    gen_frame[p]++;
    gen_word[p] = 0;
    gen_length[p] = 4;
    gen_miss[p] = 1'b0;
    while (anomalies[p].size() > 0 && anomalies[p][0].frame < gen_frame[p])
      void'(anomalies[p].pop_front());
    while (anomalies[p].size() > 0 && anomalies[p][0].frame == gen_frame[p]) begin
      if (anomalies[p][0].kind == CUT) gen_length[p] = anomalies[p][0].length;
      else gen_miss[p] = 1'b1;
      void'(anomalies[p].pop_front());
    end
  endfunction

  function automatic void port_drive(int p);
    if (release_request[p]) begin
      release_request[p] = 1'b0;
      rx_rst_n[p] = 1'b1;
      port_released(p);
      gen_frame[p] = release_align[p] == 1 ? gen_base[p] - 1 : gen_base[p] - 2;
      next_frame(p);
      gen_word[p] = (5 - release_align[p]) % 4;
    end
    if (traffic[p]) begin
      if (pattern_on[p]) begin
        int frame = ((gen_frame[p] % pattern_frames) + pattern_frames) % pattern_frames;
        rx_data[p] = pattern_words[(p * pattern_frames + frame) * 4 + (gen_word[p] & 3)];
      end else begin
        rx_data[p] = stimulus_word(p, gen_frame[p], gen_word[p] & 3, tone[p][(gen_word[p] >> 1) & 1]);
      end
      rx_frame[p] = gen_word[p] == 0 && !gen_miss[p];
    end else begin
      rx_data[p] = 12'h0;
      rx_frame[p] = 1'b0;
    end
    gen_word[p]++;
    if (gen_word[p] >= gen_length[p]) next_frame(p);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : port
    always @(posedge rxclk[p]) begin
      port_capture(p);
      #0.8;
      port_drive(p);
    end
  end

  // register shadow and configuration
  int unsigned reg_shadow [256];
  bit [255:0] reg_writable;
  int unsigned reg_mask [256];

  function automatic void shadow_reset();
    for (int a = 0; a < 256; a++) reg_shadow[a] = 0;
    reg_shadow[8'h01] = 32'h7;
    reg_shadow[8'h02] = 10;
    reg_shadow[8'h03] = 256;
    reg_shadow[8'h04] = 32'h1208;
    reg_shadow[8'h05] = 32'h001001C0;
    reg_shadow[8'h06] = 64;
    reg_shadow[8'h07] = 16;
    reg_shadow[8'h08] = 32'h84;
  endfunction

  function automatic void register_map();
    for (int a = 0; a < 256; a++) begin
      reg_writable[a] = 1'b0;
      reg_mask[a] = 0;
    end
    reg_mask[8'h01] = 32'h7;
    reg_mask[8'h02] = 32'hF;
    reg_mask[8'h03] = 32'h1FFF;
    reg_mask[8'h04] = 32'h1F0F;
    reg_mask[8'h05] = 32'h00FF03FF;
    reg_mask[8'h06] = 32'hFFFF;
    reg_mask[8'h07] = 32'h1F;
    reg_mask[8'h08] = 32'hFF;
    for (int s = 0; s < 8; s++) begin
      reg_mask[8'h10 + s] = 32'hFFFFFF;
      reg_mask[8'h18 + s] = 32'hFFFF;
    end
    for (int a = 0; a < 256; a++) reg_writable[a] = reg_mask[a] != 0;
  endfunction

  function automatic settings_t current_settings();
    return make_settings(reg_shadow[8'h01], reg_shadow[8'h02], reg_shadow[8'h03], reg_shadow[8'h04],
                         reg_shadow[8'h05], reg_shadow[8'h06]);
  endfunction

  // frequency loop model, stepped in core time
  typedef struct {
    int performed;
    int address;
    int unsigned data;
    bit held;
  } write_t;

  write_t loop_writes [$];
  bit loop_flag [8] = '{default: 0};
  int loop_report [8];
  int loop_integrator [8] = '{default: 0};
  int loop_word [8] = '{default: 0};
  int loop_offset [8] = '{default: 0};
  int loop_kp = 4;
  int loop_ki = 8;

  function automatic void loop_reset_streams(int first, int count);
    for (int s = first; s < first + count; s++) begin
      loop_flag[s] = 1'b0;
      loop_integrator[s] = 0;
      loop_word[s] = 0;
    end
  endfunction

  function automatic void loop_reset();
    loop_reset_streams(0, 8);
    for (int s = 0; s < 8; s++) begin
      loop_report[s] = 0;
      loop_offset[s] = 0;
    end
    loop_kp = 4;
    loop_ki = 8;
    loop_writes.delete();
  endfunction

  function automatic void loop_strobe(int strobe_edge);
    while (loop_writes.size() > 0 && loop_writes[0].performed < strobe_edge) begin
      write_t w = loop_writes.pop_front();
      if (w.address == 8'h08) begin
        loop_kp = w.data & 15;
        loop_ki = (w.data >> 4) & 15;
      end else if (w.address >= 8'h10 && w.address < 8'h18) begin
        loop_offset[w.address - 8'h10] = to_signed(w.data, 24);
      end else if (w.address >= 8'h18 && w.address < 8'h20) begin
        loop_report[w.address - 8'h18] = to_signed(w.data, 16);
        if (!w.held) loop_flag[w.address - 8'h18] = 1'b1;
      end
    end
    for (int s = 0; s < 8; s++) begin
      longint error = loop_flag[s] ? loop_report[s] : 0;
      loop_integrator[s] = int'(saturate(loop_integrator[s] + (error >>> loop_ki), 24));
      loop_word[s] = int'(saturate(saturate(longint'(loop_offset[s]) + loop_integrator[s], 24)
                                   + (error >>> loop_kp), 24));
      loop_flag[s] = 1'b0;
    end
  endfunction

  // ports held in reset for a whole run never go live, so their strobes need no record
  bit [3:0] port_used = 4'hF;

  // strobe records
  typedef struct {
    int number;
    real t;
    int strobe_edge;
    int epoch;
    bit resolved;
    bit ambiguous;
    int index;
    int freq;
  } strobe_t;

  strobe_t strobe_q [8][$];
  int strobe_count = 0;
  int last_strobe_index [8] = '{default: 0};

  // reference engine state
  typedef struct {
    int epoch;
    int r;
    int landing;
    real t;
    int edge_number;
  } word_t;

  typedef struct {
    int landing;
    int r;
  } queued_gain_t;

  int eng_epoch [4] = '{0, 0, 0, 0};
  bit eng_restated [4] = '{default: 0};
  bit eng_live [4] = '{default: 0};
  int eng_landing [4] = '{default: 0};
  int eng_last_landing [4] = '{default: 0};
  int eng_rc [4] = '{default: 0};
  int eng_applied [4] = '{default: 0};
  int eng_rf [4] = '{default: 0};
  real eng_last_t [4] = '{default: 0.0};
  bit eng_restate_late [4] = '{default: 0};
  settings_t eng_cfg [4];
  queued_gain_t eng_queue [4][$];
  bit eng_wait_valid [4][2];
  longint eng_wait_total [4][2];
  int eng_first_live_index [4] = '{default: 0};
  int windows_discarded = 0;
  longint designed_total [4] = '{0, 0, 0, 0};
  int designed_pairs [4] = '{0, 0, 0, 0};
  int words_expected = 0;
  int words_cancelled = 0;

  longint st_dc [8][2];
  int st_wr [8] = '{default: 0};
  int st_wi [8] = '{default: 0};
  bit st_next_valid [8] = '{default: 0};
  int st_next_wr [8];
  int st_next_wi [8];
  int st_next_wait [8];
  longint st_sr [8];
  longint st_si [8];
  int st_iq_count [8] = '{default: 0};
  int st_phase [8] = '{default: 0};
  int st_freq [8] = '{default: 0};
  bit st_win_open [8] = '{default: 0};
  int st_win_count [8];
  longint st_win_total [8];
  int st_block_count [8] = '{default: 0};
  int st_block_i [8][512];
  int st_block_q [8][512];
  int st_sequence [8] = '{default: 0};
  int st_samples [8] = '{default: 0};
  int gain_clipped_i [8] = '{default: 0};
  int gain_top_digit_q [8] = '{default: 0};
  int block_top_digit_q [8] = '{default: 0};
  int exponent_four [8] = '{default: 0};

  word_t exp_words [4][$];
  word_t dut_words [4][$];
  int last_issued_r [4] = '{16, 16, 16, 16};
  bit commanded_from_reset [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // until an antenna restates after a core reset its commanded index follows RF_RESET
  function automatic int commanded_index(int a);
    return commanded_from_reset[a] ? reg_shadow[8'h07] & 31 : last_issued_r[a];
  endfunction

  function automatic int unsigned commanded_register();
    int unsigned value = 0;
    for (int a = 0; a < 4; a++) value |= commanded_index(a) << (5 * a);
    return value;
  endfunction

  typedef struct {
    int epoch;
    int seq_number;
    real t_close;
    int slot;
  } exp_block_t;

  typedef struct {
    int epoch;
    int seq_number;
    real t_first;
    real t_last;
    int slot;
  } dut_block_t;

  exp_block_t exp_blocks [8][$];
  dut_block_t dut_blocks [8][$];
  bit [63:0] exp_store [8][32][256];
  bit [63:0] dut_store [8][32][256];
  int exp_slot [8] = '{default: 0};
  int dut_slot [8] = '{default: 0};
  int blocks_matched [8] = '{default: 0};
  int blocks_after_reset = 0;
  int blocks_dropped [8] = '{default: 0};
  int drops_since_reset [8] = '{default: 0};
  real last_block_end [8] = '{default: 0.0};

  // Python model vectors for the workload run
  localparam int VECTOR_BLOCKS = 2;
  bit use_vectors = 1'b0;
  bit [63:0] vector_beats [0:8*VECTOR_BLOCKS*256-1];
  bit [31:0] vector_gain [0:7];
  bit [31:0] vector_tones [0:55];
  bit [31:0] vector_writes [0:15];
  int vector_blocks_checked = 0;
  int vector_words_checked = 0;
  bit vector_word_done [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int vector_epoch = 1;

  function automatic void stream_reset(int s);
    st_dc[s][0] = 0;
    st_dc[s][1] = 0;
    st_wr[s] = 0;
    st_wi[s] = 0;
    st_next_valid[s] = 1'b0;
    st_sr[s] = 0;
    st_si[s] = 0;
    st_iq_count[s] = 0;
    st_phase[s] = 0;
    st_freq[s] = 0;
    st_win_open[s] = 1'b0;
    st_block_count[s] = 0;
    st_sequence[s] = 0;
    st_samples[s] = 0;
    block_top_digit_q[s] = 0;
    drops_since_reset[s] = 0;
    last_block_end[s] = -1.0e9;
    counter_clear(s);
  endfunction

  function automatic void antenna_reset(int a, bit core);
    eng_restated[a] = 1'b0;
    eng_live[a] = 1'b0;
    eng_restate_late[a] = 1'b0;
    eng_queue[a].delete();
    eng_wait_valid[a][0] = 1'b0;
    eng_wait_valid[a][1] = 1'b0;
    eng_applied[a] = 16;
    eng_rf[a] = -1;
    eng_rc[a] = core ? 16 : last_issued_r[a];
    stream_reset(2 * a);
    stream_reset(2 * a + 1);
  endfunction

  // expected blocks
  function automatic void emit_block(int s, int a);
    int peak = 0;
    int exponent;
    int slot = exp_slot[s];
    for (int n = 0; n < 512; n++) begin
      int mi = st_block_i[s][n] < 0 ? -st_block_i[s][n] : st_block_i[s][n];
      int mq = st_block_q[s][n] < 0 ? -st_block_q[s][n] : st_block_q[s][n];
      if (mi > peak) peak = mi;
      if (mq > peak) peak = mq;
    end
    exponent = block_exponent(peak);
    if (exponent == 4) exponent_four[s]++;
    gain_top_digit_q[s] += block_top_digit_q[s];
    block_top_digit_q[s] = 0;
    for (int k = 0; k < 256; k++)
      exp_store[s][slot][k] = pack_beat(st_block_i[s][2*k], st_block_q[s][2*k], st_block_i[s][2*k+1],
                                        st_block_q[s][2*k+1], exponent, s, k == 0, st_sequence[s]);
    if (use_vectors && eng_epoch[a] == vector_epoch && st_sequence[s] < VECTOR_BLOCKS) begin
      for (int k = 0; k < 256; k++)
        if (exp_store[s][slot][k] !== vector_beats[(s * VECTOR_BLOCKS + st_sequence[s]) * 256 + k]) begin
          fail($sformatf("SV reference differs from the Python model: stream %0d block %0d beat %0d sv %h python %h",
                         s, st_sequence[s], k, exp_store[s][slot][k],
                         vector_beats[(s * VECTOR_BLOCKS + st_sequence[s]) * 256 + k]));
          break;
        end
      vector_blocks_checked++;
    end
    exp_blocks[s].push_back('{epoch: eng_epoch[a], seq_number: st_sequence[s], t_close: eng_last_t[a], slot: slot});
    exp_slot[s] = (slot + 1) % 32;
    block_closes[s]++;
    last_close_time[s] = eng_last_t[a];
    st_sequence[s] = (st_sequence[s] + 1) & 255;
    if (exp_blocks[s].size() > 30) fail($sformatf("stream %0d: more than 30 expected blocks not sent", s));
    match_blocks(s);
  endfunction

  function automatic void match_blocks(int s);
    while (dut_blocks[s].size() > 0 && exp_blocks[s].size() > 0) begin
      dut_block_t d = dut_blocks[s][0];
      exp_block_t e = exp_blocks[s][0];
      int delta;
      // a block closed before its port reset may still be sent whole, soon after it, or be dropped
      if (e.epoch < d.epoch) begin
        bit same = d.seq_number == e.seq_number && e.epoch == d.epoch - 1 && epoch_by_port[s >> 1][d.epoch]
                   && d.t_first < epoch_start[s >> 1][d.epoch] + 3000.0;
        for (int k = 0; k < 256 && same; k++) same = dut_store[s][d.slot][k] === exp_store[s][e.slot][k];
        void'(exp_blocks[s].pop_front());
        if (same) begin
          checks++;
          blocks_matched[s]++;
          blocks_after_reset++;
          void'(dut_blocks[s].pop_front());
        end
        continue;
      end
      if (e.epoch > d.epoch) begin
        fail($sformatf("stream %0d: block seq %0d sent at %0.1f ns belongs to no expected block",
                       s, d.seq_number, d.t_first));
        void'(dut_blocks[s].pop_front());
        continue;
      end
      delta = (d.seq_number - e.seq_number) & 255;
      if (delta == 0) begin
        checks++;
        for (int k = 0; k < 256; k++)
          if (dut_store[s][d.slot][k] !== exp_store[s][e.slot][k]) begin
            fail($sformatf("stream %0d block seq %0d beat %0d: expected %h, got %h", s, e.seq_number, k,
                           exp_store[s][e.slot][k], dut_store[s][d.slot][k]));
            break;
          end
        blocks_matched[s]++;
        last_block_end[s] = d.t_last;
        void'(dut_blocks[s].pop_front());
        void'(exp_blocks[s].pop_front());
      end else if (delta < 128) begin
        checks++;
        if (!(last_block_end[s] > e.t_close))
          fail($sformatf("stream %0d: block seq %0d dropped although the previous block was out at %0.1f ns, before it closed at %0.1f ns",
                         s, e.seq_number, last_block_end[s], e.t_close));
        blocks_dropped[s]++;
        drops_since_reset[s]++;
        counter_events[s].push_back(e.t_close);
        void'(exp_blocks[s].pop_front());
      end else begin
        fail($sformatf("stream %0d: block seq %0d sent after seq %0d was expected", s, d.seq_number, e.seq_number));
        void'(dut_blocks[s].pop_front());
      end
    end
  endfunction

  // gain words
  function automatic void match_words(int a);
    while (exp_words[a].size() > 0 && dut_words[a].size() > 0 && eng_restated[a]) begin
      word_t e = exp_words[a][0];
      word_t d = dut_words[a][0];
      if (d.epoch < e.epoch) begin
        fail($sformatf("antenna %0d: gain word index %0d sample %0d at %0.1f ns was not expected", a, d.r,
                       d.landing, d.t));
        void'(dut_words[a].pop_front());
        continue;
      end
      if (d.epoch > e.epoch) break;
      checks++;
      if (d.r != e.r || d.landing != e.landing)
        fail($sformatf("antenna %0d: gain word index %0d sample %0d, expected index %0d sample %0d", a, d.r,
                       d.landing, e.r, e.landing));
      else if (d.t < e.t)
        fail($sformatf("antenna %0d: gain word at %0.1f ns came before its window closed at %0.1f ns", a,
                       d.t, e.t));
      if (use_vectors && e.epoch == vector_epoch && !vector_word_done[a]) begin
        bit [31:0] v = vector_gain[2 * a + 1];
        vector_word_done[a] = 1'b1;
        if (v[20:16] != e.r || v[15:0] != e.landing)
          fail($sformatf("antenna %0d: SV reference word index %0d sample %0d, Python model %0d %0d", a,
                         e.r, e.landing, v[20:16], v[15:0]));
        vector_words_checked++;
      end
      void'(exp_words[a].pop_front());
      void'(dut_words[a].pop_front());
    end
  endfunction

  function automatic void agc_window(int a, int c, longint total, int index);
    longint power;
    int error, step, next;
    settings_t cfg = eng_cfg[a];
    eng_wait_valid[a][c] = 1'b1;
    eng_wait_total[a][c] = total;
    if (!eng_wait_valid[a][1 - c]) return;
    power = total + eng_wait_total[a][1 - c];
    if (designed_total[a] != 0) begin
      checks++;
      designed_pairs[a]++;
      if (power != designed_total[a])
        fail($sformatf("antenna %0d: reference window pair totals %0d, not the designed %0d", a, power,
                       designed_total[a]));
    end
    eng_wait_valid[a][0] = 1'b0;
    eng_wait_valid[a][1] = 1'b0;
    error = log_power(power) - cfg.target;
    if (!cfg.agc_en || (error < 0 ? -error : error) <= cfg.hysteresis) return;
    if (!at_or_after(index, eng_last_landing[a])) begin
      windows_discarded++;
      return;
    end
    step = (3 * error) >>> 4;
    next = clamp(eng_rc[a] - step, 0, 31);
    if (next == eng_rc[a]) return;
    eng_rc[a] = next;
    eng_last_landing[a] = (index + cfg.rf_lat) & 16'hFFFF;
    eng_queue[a].push_back('{landing: eng_last_landing[a], r: next});
    if (eng_queue[a].size() > 2) fail($sformatf("antenna %0d: reference gain queue above two entries", a));
    exp_words[a].push_back('{epoch: eng_epoch[a], r: next, landing: eng_last_landing[a], t: eng_last_t[a],
                             edge_number: 0});
    words_expected++;
    match_words(a);
  endfunction

  function automatic int gain_for(int a, int index);
    if (eng_queue[a].size() > 0 && at_or_after(index, eng_queue[a][0].landing))
      eng_applied[a] = eng_queue[a].pop_front().r;
    return eng_applied[a];
  endfunction

  function automatic void stream_step(int s, sample_t smp, int rf_index, bit strobe, int freq_word,
                                      settings_t cfg);
    longint y [2];
    longint x [2];
    longint a_i, a_q, z_i, z_q, u_i, u_q, v_i, v_q, o_i, o_q;
    int sine, cosine;
    int a = s >> 1;
    x[0] = smp.i;
    x[1] = smp.q;
    if (strobe) begin
      st_freq[s] = freq_word;
      st_win_open[s] = 1'b1;
      st_win_count[s] = 0;
      st_win_total[s] = 0;
    end

    for (int part = 0; part < 2; part++) begin
      longint estimate = st_dc[s][part] >>> cfg.dc_shift;
      y[part] = saturate(x[part] - estimate, 13);
      if (cfg.dc_en) st_dc[s][part] = saturate(st_dc[s][part] + y[part], 24);
    end

    if (st_win_open[s]) begin
      st_win_total[s] += y[0] * y[0] + y[1] * y[1];
      st_win_count[s]++;
      if (st_win_count[s] == cfg.window) begin
        st_win_open[s] = 1'b0;
        agc_window(a, s & 1, st_win_total[s], smp.index);
      end
    end

    if (st_next_valid[s]) begin
      if (st_next_wait[s] == 0) begin
        st_wr[s] = st_next_wr[s];
        st_wi[s] = st_next_wi[s];
        st_next_valid[s] = 1'b0;
      end else begin
        st_next_wait[s]--;
      end
    end
    a_i = longint'(st_wr[s]) * y[0] + longint'(st_wi[s]) * y[1];
    a_q = longint'(st_wi[s]) * y[0] - longint'(st_wr[s]) * y[1];
    z_i = saturate(y[0] + (a_i >>> 14), 14);
    z_q = saturate(y[1] + (a_q >>> 14), 14);
    if (cfg.iq_en) begin
      st_sr[s] += z_i * z_i - z_q * z_q;
      st_si[s] += 2 * z_i * z_q;
    end
    st_iq_count[s]++;
    if (st_iq_count[s] == cfg.iq_block) begin
      st_iq_count[s] = 0;
      if (cfg.iq_en) begin
        st_next_wr[s] = int'(saturate(st_wr[s] - (st_sr[s] >>> cfg.iq_mu), 16));
        st_next_wi[s] = int'(saturate(st_wi[s] - (st_si[s] >>> cfg.iq_mu), 16));
        st_next_valid[s] = 1'b1;
        st_next_wait[s] = 3;
        st_sr[s] = 0;
        st_si[s] = 0;
      end
    end

    sine_cosine(st_phase[s], sine, cosine);
    u_i = z_i * cosine + z_q * sine;
    u_q = z_q * cosine - z_i * sine;
    v_i = saturate((u_i + (1 << 14)) >>> 15, 15);
    v_q = saturate((u_q + (1 << 14)) >>> 15, 15);
    st_phase[s] = (st_phase[s] + st_freq[s]) & 32'hFFFFFF;

    // the top Booth digit of a 15-bit value is nonzero from 8192 up and below -8192
    if ((v_q >= 8192 || v_q < -8192) && gain_table[rf_index] >= 16384) block_top_digit_q[s]++;
    o_i = (v_i * gain_table[rf_index] + (1 << 11)) >>> 12;
    o_q = (v_q * gain_table[rf_index] + (1 << 11)) >>> 12;
    if (o_i > 32767) gain_clipped_i[s]++;
    o_i = saturate(o_i, 16);
    o_q = saturate(o_q, 16);

    st_block_i[s][st_block_count[s]] = int'(o_i);
    st_block_q[s][st_block_count[s]] = int'(o_q);
    st_block_count[s]++;
    st_samples[s]++;
    if (st_block_count[s] == 512) begin
      emit_block(s, a);
      st_block_count[s] = 0;
    end
  endfunction

  function automatic int rf_lat_now();
    int value = reg_shadow[8'h06] & 32'hFFFF;
    return value < 16 ? 16 : value;
  endfunction

  // the first word of an epoch restates the commanded index; its landing names the first sample seen
  function automatic bit try_restate(int a);
    word_t w;
    int first_index, position, found, expected, near;
    if (dut_words[a].size() == 0) return 1'b0;
    w = dut_words[a][0];
    if (w.epoch < eng_epoch[a]) begin
      fail($sformatf("antenna %0d: gain word index %0d sample %0d at %0.1f ns left over from an earlier reset",
                     a, w.r, w.landing, w.t));
      void'(dut_words[a].pop_front());
      return 1'b0;
    end
    if (w.epoch > eng_epoch[a]) return 1'b0;
    void'(dut_words[a].pop_front());
    checks++;
    if (epoch_core[a]) eng_rc[a] = reg_shadow[8'h07] & 31;
    if (w.r != eng_rc[a])
      fail($sformatf("antenna %0d: restating word carries index %0d, expected %0d", a, w.r, eng_rc[a]));
    first_index = (w.landing - rf_lat_now()) & 16'hFFFF;
    if (!epoch_core[a]) begin
      if (first_index != 0)
        fail($sformatf("antenna %0d: after its port reset the first sample seen is %0d, expected 0", a,
                       first_index));
    end else begin
      position = 0;
      found = 0;
      foreach (ant_samples[a][n]) begin
        if (ant_samples[a][n].epoch != eng_epoch[a] || ant_samples[a][n].t_q < epoch_release[a] - 6.0) continue;
        if (ant_samples[a][n].index == first_index) begin
          found = 1;
          break;
        end
        position++;
      end
      if (!found || position > 3)
        fail($sformatf("antenna %0d: restating word names sample %0d as first seen, which is not among the first samples after the reset ends",
                       a, first_index));

      // The write side leaves the core reset at the second rxclkP edge after rst_n rises, and a
      // sample is written two edges after its Q word, so the first sample written is the first
      // whose Q word is sampled after the release. Either sample is taken when the edge meets it.
      expected = -1;
      near = -1;
      foreach (ant_samples[a][n]) begin
        if (ant_samples[a][n].epoch != eng_epoch[a]) continue;
        if (ant_samples[a][n].t_q > core_release_time + 0.0005) begin
          expected = ant_samples[a][n].index;
          break;
        end
        if (ant_samples[a][n].t_q > core_release_time - 0.0005) near = ant_samples[a][n].index;
      end
      checks++;
      if (first_index != expected && first_index != near)
        fail($sformatf("antenna %0d: restating word names sample %0d as first seen, but the first sample written after the core reset is %0d",
                       a, first_index, expected));
    end
    if (use_vectors && eng_epoch[a] == vector_epoch) begin
      bit [31:0] v = vector_gain[2 * a];
      if (v[20:16] != w.r || v[15:0] != w.landing)
        fail($sformatf("antenna %0d: restating word %0d %0d, Python model %0d %0d", a, w.r, w.landing,
                       v[20:16], v[15:0]));
    end
    eng_landing[a] = w.landing;
    eng_last_landing[a] = w.landing;
    eng_queue[a].delete();
    eng_queue[a].push_back('{landing: w.landing, r: w.r});
    eng_restated[a] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void engine_run(int a, bit flushing, real limit);
    while (ant_samples[a].size() > 0) begin
      sample_t smp = ant_samples[a][0];
      int s = 2 * a + smp.carrier;
      bit strobe = 1'b0;
      int freq = 0;
      int r;
      if (smp.epoch < eng_epoch[a] || (flushing && smp.t_q >= limit)) begin
        void'(ant_samples[a].pop_front());
        continue;
      end
      if (smp.epoch > eng_epoch[a]) break;

      // stay behind the pins so that a strobe registered later can still flag the sample
      if (!flushing && smp.t_q > $realtime - 70.0) break;
      if (!eng_restated[a] && !try_restate(a)) begin
        if (!flushing) break;
        void'(ant_samples[a].pop_front());
        continue;
      end
      if (!eng_live[a]) begin
        if (!at_or_after(smp.index, eng_landing[a])) begin
          void'(ant_samples[a].pop_front());
          continue;
        end
        eng_live[a] = 1'b1;
        eng_cfg[a] = current_settings();
        eng_first_live_index[a] = smp.index;
      end
      if (strobe_q[s].size() > 0) begin
        strobe_t st = strobe_q[s][0];
        if (st.ambiguous) begin
          fail($sformatf("stream %0d: a strobe met the port reset, so its first live sample is undefined", s));
          void'(strobe_q[s].pop_front());
        end else if (!st.resolved) begin
          if (smp.t_q > st.t - 60.0) begin
            if (!flushing) break;
            fail($sformatf("stream %0d: strobe of %0.1f ns still unresolved at a reset", s, st.t));
            void'(strobe_q[s].pop_front());
          end
        end else if (smp.index == st.index) begin
          strobe = 1'b1;
          freq = st.freq;
          void'(strobe_q[s].pop_front());
        end else if (at_or_after(smp.index, st.index)) begin
          fail($sformatf("stream %0d: strobe sample %0d passed without being seen", s, st.index));
          void'(strobe_q[s].pop_front());
        end
      end
      while (rf_changes[a].size() > 0 && rf_changes[a][0].t <= smp.t_q)
        eng_rf[a] = rf_changes[a].pop_front().r;
      r = gain_for(a, smp.index);
      if (eng_rf[a] != r)
        fail($sformatf("antenna %0d sample %0d: lane gain index %0d, RF model %0d", a, smp.index, r, eng_rf[a]));
      eng_last_t[a] = smp.t_q;
      stream_step(s, smp, r, strobe, freq, eng_cfg[a]);
      void'(ant_samples[a].pop_front());
    end
  endfunction

  function automatic void engine_all();
    for (int a = 0; a < 4; a++) engine_run(a, 1'b0, 0.0);
  endfunction

  // retire an epoch once its reset has reached every unit
  function automatic void epoch_switch(int a, int new_epoch, real t_assert);
    if (eng_epoch[a] >= new_epoch) return;
    engine_run(a, 1'b1, t_assert);
    while (exp_words[a].size() > 0) begin
      word_t e = exp_words[a].pop_front();
      if (dut_words[a].size() > 0 && dut_words[a][0].epoch == e.epoch && dut_words[a][0].r == e.r
          && dut_words[a][0].landing == e.landing) begin
        void'(dut_words[a].pop_front());
        checks++;
      end else if (e.t < t_assert - 100.0) begin
        fail($sformatf("antenna %0d: gain word index %0d sample %0d never issued before the reset", a, e.r,
                       e.landing));
      end else begin
        words_cancelled++;
      end
    end
    while (dut_words[a].size() > 0 && dut_words[a][0].epoch < new_epoch) begin
      word_t d = dut_words[a].pop_front();
      fail($sformatf("antenna %0d: gain word index %0d sample %0d at %0.1f ns was not expected", a, d.r,
                     d.landing, d.t));
    end
    for (int c = 0; c < 2; c++)
      while (strobe_q[2 * a + c].size() > 0 && strobe_q[2 * a + c][0].epoch < new_epoch)
        void'(strobe_q[2 * a + c].pop_front());
    eng_epoch[a] = new_epoch;
    antenna_reset(a, epoch_core[a]);
  endfunction

  // an entry written at rxclkP edge t can be loaded from the third core edge after t
  function automatic bit arbiter_visible(int p, entry_t entry, int n);
    real t_write;
    if (rx_edges[p] < entry.edge_number + 2 || n < 3) return 1'b0;
    t_write = rx_edge_time[p][(entry.edge_number + 2) % 8192];
    if (edge_time(n - 2) > t_write - 0.0005 && edge_time(n - 2) < t_write + 0.0005)
      fail($sformatf("arbiter model: rxclk%0d edge at %0.4f ns meets core edge %0d", p, t_write, n - 2));
    return edge_time(n - 2) > t_write;
  endfunction

  // The write side sees the read pointer through two rxclk flops, so the push at edge e + 2 of a
  // sample whose Q word is sampled at edge e counts the loads made before edge e. A full FIFO drops
  // the sample.
  function automatic void fifo_write(int p, int n);
    while (arbiter_formed[p].size() > 0 && arbiter_formed[p][0].t_formed < edge_time(n)) begin
      entry_t entry = arbiter_formed[p].pop_front();
      while (arbiter_loads[p].size() > 0 && arbiter_loads[p][0] < entry.t_formed + 0.0005) begin
        if (arbiter_loads[p][0] > entry.t_formed - 0.0005)
          fail($sformatf("FIFO model: rxclk%0d edge at %0.4f ns meets a core edge", p, entry.t_formed));
        void'(arbiter_loads[p].pop_front());
        fifo_occupancy[p]--;
      end
      if (fifo_occupancy[p] < 8) begin
        arbiter_written[p].push_back(entry);
        fifo_occupancy[p]++;
      end else begin
        drop_sample(p, entry.serial);
      end
    end
  endfunction

  function automatic void drop_sample(int p, int serial);
    for (int n = ant_samples[p].size() - 1; n >= 0; n--)
      if (ant_samples[p][n].serial == serial) begin
        if (ant_samples[p][n].deframe && rst_n) begin
          deframe_formed[p]--;
          foreach (counter_events[8 + p][k])
            if (counter_events[8 + p][k] == ant_samples[p][n].t_q) begin
              counter_events[8 + p].delete(k);
              break;
            end
        end
        ant_samples[p].delete(n);
        fifo_drops[p]++;
        return;
      end
    fail($sformatf("FIFO model: port %0d sample %0d dropped after the reference used it", p, serial));
  endfunction

  function automatic void arbiter_step(int n);
    for (int p = 0; p < 4; p++) fifo_write(p, n);
    for (int lane = 0; lane < 2; lane++) begin
      bit eligible [2];
      int winner = -1;
      for (int k = 0; k < 2; k++) begin
        int p = 2 * lane + k;
        int since = n - arbiter_last_grant[p];
        eligible[k] = arbiter_valid[p] && since >= 2
                      && (arbiter_head[p].carrier != arbiter_last_carrier[p] || since >= 4);
      end
      if (eligible[0] && eligible[1]) begin
        winner = arbiter_last_grant[2 * lane] <= arbiter_last_grant[2 * lane + 1] ? 0 : 1;
        // the specification leaves a tie between two ports never granted open
        if (arbiter_last_grant[2 * lane] == arbiter_last_grant[2 * lane + 1])
          arbiter_sure_from[lane] = 1 << 30;
        else if (arbiter_strobe_at.exists(n))
          arbiter_contested[lane]++;
      end else if (eligible[0] || eligible[1]) begin
        winner = eligible[0] ? 0 : 1;
        if (arbiter_sure_from[lane] == 1 << 30) arbiter_sure_from[lane] = n;
      end
      for (int k = 0; k < 2; k++) begin
        int p = 2 * lane + k;
        bit popped = k == winner;
        if (popped) begin
          int s = 2 * p + arbiter_head[p].carrier;
          arbiter_grants[s].push_back('{index: arbiter_head[p].index, grant_edge: n});
          if (arbiter_grants[s].size() > 64) void'(arbiter_grants[s].pop_front());
          arbiter_last_grant[p] = n;
          arbiter_last_carrier[p] = arbiter_head[p].carrier;
        end
        if (!arbiter_valid[p] || popped) begin
          arbiter_valid[p] = 1'b0;
          if (arbiter_written[p].size() > 0 && arbiter_visible(p, arbiter_written[p][0], n)) begin
            arbiter_head[p] = arbiter_written[p].pop_front();
            arbiter_loads[p].push_back(edge_time(n));
            arbiter_valid[p] = 1'b1;
          end
        end
        if (arbiter_written[p].size() > 8) fail($sformatf("arbiter model: port %0d FIFO overflows", p));
      end
    end
  endfunction

  // both output registers of a lane load at the next edge
  function automatic bit arbiter_tie_next(int lane, int n);
    for (int p = 2 * lane; p < 2 * lane + 2; p++)
      if (arbiter_valid[p] || arbiter_written[p].size() == 0 || !arbiter_visible(p, arbiter_written[p][0], n + 1))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void strobe_exact(int s, int strobe_edge, int index);
    int a = s >> 1;
    if (strobe_edge <= arbiter_sure_from[a >> 1]) return;
    foreach (arbiter_grants[s][n]) begin
      grant_t g = arbiter_grants[s][n];
      if (g.grant_edge <= strobe_edge || !at_or_after(g.index, eng_landing[a])) continue;
      checks++;
      exact_strobes++;
      if (g.index != index)
        fail($sformatf("STROBE_INDEX[%0d] = %0d after the strobe at edge %0d, the arbiter gives sample %0d granted at edge %0d",
                       s, index, strobe_edge, g.index, g.grant_edge));
      return;
    end
    fail($sformatf("arbiter model: no sample of stream %0d granted after the strobe at edge %0d", s, strobe_edge));
  endfunction

  // gain port monitor
  int latency_cycles = -1;
  bit latency_armed = 1'b0;

  function automatic int word_epoch(int a, int edge_number);
    real t = edge_time(edge_number);
    int e = ant_epoch[a];
    while (e > 0 && t < epoch_start[a][e] + epoch_grace[a][e]) e--;
    return e;
  endfunction

  function automatic void gain_monitor();
    word_t w;
    int a;
    if (!rf_gain_valid) return;
    a = rf_gain_antenna;
    if (!rst_seen) begin
      fail($sformatf("gain word for antenna %0d while the core is in reset", a));
      return;
    end
    w.epoch = word_epoch(a, cyc);
    w.r = rf_gain_index;
    w.landing = rf_gain_sample;
    w.t = $realtime;
    w.edge_number = cyc;
    if (w.epoch == ant_epoch[a] && !rx_rst_n[a])
      fail($sformatf("gain word for antenna %0d while its port is in reset", a));
    if (pin_index_valid[a] && at_or_after(pin_index[a], w.landing))
      fail($sformatf("antenna %0d: gain word for sample %0d arrives after that sample reached the port (now %0d)",
                     a, w.landing, pin_index[a]));
    checks++;
    if (rf_pending[a] && rf_pending_epoch[a] == w.epoch)
      fail($sformatf("antenna %0d: gain word for sample %0d replaces the unlanded word for sample %0d outside a reset",
                     a, w.landing, rf_pending_landing[a]));
    rf_pending[a] = 1'b1;
    rf_pending_epoch[a] = w.epoch;
    rf_pending_landing[a] = w.landing;
    rf_pending_index[a] = w.r;
    last_issued_r[a] = w.r;
    commanded_from_reset[a] = 1'b0;
    dut_words[a].push_back(w);
    // The bench cannot see the FIFO output register, so its load edge comes from the pins: the Q1
    // word sampled at rxclk edge e is written with the pointer update at e + 2 and, in simulation,
    // reaches the output register at the third core edge after that update.
    if (latency_armed && a == watch_antenna && watch_edge >= 0) begin
      latency_cycles = cyc - watched_load_edge() + 1;
      latency_armed = 1'b0;
    end
    match_words(a);
  endfunction

  // AXI4-Stream receiver
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PULSED = 2;
  localparam int READY_AFTER_VALID = 3;
  localparam int READY_STALL = 4;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  bit in_block = 1'b0;
  int block_count = 0;
  int block_stream = 0;
  int block_sequence = 0;
  int block_exponent_seen = 0;
  real block_first_time = 0.0;
  bit [63:0] block_beats [256];
  bit previous_valid = 1'b0;
  bit previous_taken = 1'b0;
  bit previous_last = 1'b0;
  bit [63:0] previous_data = 64'h0;
  longint beats_total = 0;
  real last_beat_time = -1.0e9;
  real burst_time [$];
  longint burst_beats [$];

  function automatic int block_epoch(int a, real t);
    int e = ant_epoch[a];
    while (e > 0 && t < epoch_start[a][e] + epoch_grace[a][e]) e--;
    return e;
  endfunction

  function automatic void accept_beat(bit [63:0] data, bit last, real t);
    int s = data[54:52];
    beats_total++;
    if (t - last_beat_time > 300.0) begin
      burst_time.push_back(t);
      burst_beats.push_back(beats_total - 1);
    end
    last_beat_time = t;
    if (!in_block) begin
      if (!data[55]) fail($sformatf("beat %h starts no block but lacks the first-beat flag", data));
      in_block = 1'b1;
      block_count = 0;
      block_stream = s;
      block_sequence = data[63:56];
      block_exponent_seen = data[51:48];
      block_first_time = t;
    end else begin
      if (data[55]) fail($sformatf("first-beat flag on beat %0d of a block", block_count));
      if (s != block_stream || data[63:56] != block_sequence)
        fail($sformatf("beat of stream %0d seq %0d inside the block of stream %0d seq %0d", s, data[63:56],
                       block_stream, block_sequence));
    end
    if (data[51:48] > 4 || data[51:48] != block_exponent_seen)
      fail($sformatf("block exponent %0d on beat %0d", data[51:48], block_count));
    block_beats[block_count] = data;
    block_count++;
    if (last != (block_count == 256))
      fail($sformatf("tlast %0d on beat %0d of a block", last, block_count - 1));
    if (block_count == 256 || last) begin
      int slot = dut_slot[block_stream];
      for (int k = 0; k < 256; k++) dut_store[block_stream][slot][k] = block_beats[k];
      dut_blocks[block_stream].push_back('{epoch: block_epoch(block_stream >> 1, block_first_time),
                                          seq_number: block_sequence, t_first: block_first_time, t_last: t,
                                          slot: slot});
      dut_slot[block_stream] = (slot + 1) % 32;
      in_block = 1'b0;
      match_blocks(block_stream);
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
      READY_PULSED: return $urandom_range(15, 0) != 0;
      READY_AFTER_VALID: return m_axis_tvalid && $urandom_range(99, 0) < ready_percent;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void axi_monitor();
    bit ready, taken;
    if (!rst_seen || !rst_n) begin
      if (!rst_seen && m_axis_tvalid === 1'b1) fail("m_axis_tvalid high while the core is in reset");
      in_block = 1'b0;
      previous_valid = 1'b0;
      m_axis_tready = next_ready();
      return;
    end
    if (previous_valid && !previous_taken) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
        fail("m_axis_tvalid, tdata or tlast changed before the beat was taken");
    end
    ready = next_ready();
    m_axis_tready = ready;
    taken = m_axis_tvalid === 1'b1 && ready;
    if (taken) accept_beat(m_axis_tdata, m_axis_tlast, $realtime + core_period / 2.0);
    previous_valid = m_axis_tvalid === 1'b1;
    previous_taken = taken;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;
  endfunction

  function automatic int counter_number(int address);
    if (address >= 8'h28 && address < 8'h30) return address - 8'h28;
    if (address >= 8'h40 && address < 8'h44) return address - 8'h40 + 8;
    return -1;
  endfunction

  function automatic int counter_address(int n);
    return n < 8 ? 8'h28 + n : 8'h40 + n - 8;
  endfunction

  function automatic int saturate_count(longint value);
    return value > 32'hFFFF ? 32'hFFFF : int'(value);
  endfunction

  function automatic void counter_clear(int n);
    counter_loaded[n] = 1'b0;
    counter_events[n].delete();
  endfunction

  // the port reset wins over an OVERFLOW write, and DEFRAME loads during a port reset
  function automatic void counter_write(int n, int unsigned data, int performed);
    if (n < 8 && !rx_rst_n[n >> 1]) return;
    counter_loaded[n] = 1'b1;
    counter_preset[n] = data & 32'hFFFF;
    counter_write_time[n] = edge_time(performed);
  endfunction

  // Events are timed at the pins: a deframing error when its sample is formed, a dropped block
  // when its last sample is. One that falls within the latency window before the writing edge
  // can reach the counter on either side of it, so the count is a range.
  function automatic void counter_range(int n, output int low, output int high);
    real window = n < 8 ? 120.0 : 40.0;
    int sure = 0;
    int maybe = 0;
    foreach (counter_events[n][k])
      if (counter_events[n][k] > counter_write_time[n]) sure++;
      else if (counter_events[n][k] > counter_write_time[n] - window) maybe++;
    low = saturate_count(longint'(counter_preset[n]) + sure);
    high = saturate_count(longint'(counter_preset[n]) + sure + maybe);
  endfunction

  // register port
  bit cfg_busy = 1'b0;
  bit cfg_hold_ack = 1'b0;

  function automatic void shadow_write(int address, int unsigned data, int performed);
    if (counter_number(address) >= 0) counter_write(counter_number(address), data, performed);
    if (!reg_writable[address]) return;
    reg_shadow[address] = data & reg_mask[address];
    // a report written while its port is in reset sets no flag, because the loop state is held reset
    if (address == 8'h08 || (address >= 8'h10 && address < 8'h20))
      loop_writes.push_back('{performed: performed, address: address, data: data,
                              held: address >= 8'h18 && !rx_rst_n[(address - 8'h18) >> 1]});
  endfunction

  task automatic cfg_access(input bit write, input int address, input int unsigned data,
                            output int unsigned read_data, output int performed);
    real t_request, t_drop;
    int resets_before, waited;
    while (cfg_busy) @(negedge core_clk);
    cfg_busy = 1'b1;
    #($urandom_range(950, 50) / 1000.0);
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = data;
    #($urandom_range(300, 10) / 1000.0);
    resets_before = core_resets;
    cfg_req = 1'b1;
    t_request = $realtime;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (!rst_seen && cfg_ack === 1'b1) fail("cfg_ack high while the core is in reset");
    end while (cfg_ack !== 1'b1 && waited < 4000);
    if (cfg_ack !== 1'b1) fail($sformatf("register access to 0x%02h never acknowledged", address));
    performed = cyc;
    read_data = cfg_rdata;
    if (core_resets == resets_before) begin
      real lag = (edge_time(performed) - t_request) / core_period;
      checks++;

      // a request raised during the reset is served once the reset synchronizer has released
      if (t_request < core_release_time + 4.0 * core_period) begin
        lag = (edge_time(performed) - core_release_time) / core_period;
        if (lag > 7.0 + 1.0e-3)
          fail($sformatf("cfg_ack rose %0.2f cycles after the core reset ended", lag));
      end else if (lag < 2.0 - 1.0e-3 || lag > 3.0 + 1.0e-3) begin
        fail($sformatf("cfg_ack rose %0.2f cycles after cfg_req", lag));
      end
    end
    // an access acknowledged just before rst_n fell was cleared by that reset
    if (write && core_assert_time < edge_time(performed)) shadow_write(address, data, performed);
    #($urandom_range(2500, 100) / 1000.0);
    while (cfg_hold_ack) @(negedge core_clk);
    cfg_req = 1'b0;
    t_drop = $realtime;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (cfg_ack === 1'b1 && cfg_rdata !== read_data && !write && core_resets == resets_before)
        fail("cfg_rdata changed while cfg_ack was high");
    end while (cfg_ack === 1'b1 && waited < 4000);
    if (cfg_ack === 1'b1) fail("cfg_ack never fell");
    if (core_resets == resets_before) begin
      int fall = cyc;
      real lag = (edge_time(fall) - t_drop) / core_period;
      checks++;
      if (lag < 2.0 - 1.0e-3 || lag > 3.0 + 1.0e-3)
        fail($sformatf("cfg_ack fell %0.2f cycles after cfg_req", lag));
    end
    cfg_busy = 1'b0;
  endtask

  // one process drives the register port, so that the access is compiled once
  typedef struct {
    bit write;
    int address;
    int unsigned data;
  } request_t;

  request_t cfg_requests [$];
  int cfg_issued = 0;
  int cfg_done = 0;
  int unsigned cfg_results [int];

  initial begin
    forever begin
      request_t r;
      int unsigned read_data;
      int performed;
      while (cfg_requests.size() == 0) @(negedge core_clk);
      r = cfg_requests.pop_front();
      cfg_access(r.write, r.address, r.data, read_data, performed);
      cfg_done++;
      cfg_results[cfg_done] = read_data;
    end
  end

  task automatic cfg_call(bit write, int address, int unsigned data, output int unsigned read_data);
    int ticket = ++cfg_issued;
    cfg_requests.push_back('{write: write, address: address, data: data});
    while (cfg_done < ticket) @(negedge core_clk);
    read_data = cfg_results[ticket];
    cfg_results.delete(ticket);
  endtask

  task automatic cfg_write_register(int address, int unsigned data);
    int unsigned unused;
    cfg_call(1'b1, address, data, unused);
  endtask

  task automatic cfg_read_register(int address, output int unsigned data);
    cfg_call(1'b0, address, 0, data);
  endtask

  task automatic check_register(int address, int unsigned expected, string what);
    int unsigned value;
    cfg_read_register(address, value);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // strobe resolution by reading STROBE_INDEX once the strobe sample has surely passed
  function automatic bit strobe_passed(int s, strobe_t st, real now, output real bound);
    int a = s >> 1;
    bound = 0.0;
    if (!eng_restated[a] || eng_epoch[a] != st.epoch) return 1'b0;
    foreach (ant_samples[a][n]) begin
      sample_t smp = ant_samples[a][n];
      if (smp.epoch != st.epoch || smp.carrier != (s & 1)) continue;
      if (!eng_live[a] && !at_or_after(smp.index, eng_landing[a])) continue;
      if (smp.t_q > st.t) begin
        bound = smp.t_q;
        return smp.t_q < now - 40.0;
      end
    end
    return 1'b0;
  endfunction

  task automatic resolve_strobes(int number);
    for (int s = 0; s < 8; s++) begin
      int a = s >> 1;
      real bound = 0.0;
      bit ready = 1'b0;
      int unsigned value;
      int found = 0;
      forever begin
        if (strobe_q[s].size() == 0 || strobe_q[s][0].number != number || strobe_q[s][0].ambiguous) break;
        ready = strobe_passed(s, strobe_q[s][0], $realtime, bound);
        if (ready) break;
        @(negedge core_clk);
      end
      if (!ready) continue;
      cfg_read_register(8'h20 + s, value);
      if (strobe_q[s].size() == 0 || strobe_q[s][0].number != number) continue;
      checks++;
      if (!value[16]) fail($sformatf("STROBE_INDEX[%0d] not valid after a strobe sample", s));
      foreach (ant_samples[a][n]) begin
        sample_t smp = ant_samples[a][n];
        if (smp.epoch != strobe_q[s][0].epoch || smp.carrier != (s & 1)) continue;
        if (smp.t_q > bound) break;
        if (smp.index == value[15:0] && (eng_live[a] || at_or_after(smp.index, eng_landing[a]))
            && smp.t_q > strobe_q[s][0].t - 60.0) begin
          found = 1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("STROBE_INDEX[%0d] = %0d names no sample that the strobe of %0.1f ns could flag", s,
                       value[15:0], strobe_q[s][0].t));
        void'(strobe_q[s].pop_front());
        continue;
      end
      if (arbiter_exact) strobe_exact(s, strobe_q[s][0].strobe_edge, value[15:0]);
      strobe_q[s][0].resolved = 1'b1;
      strobe_q[s][0].index = value[15:0];
      last_strobe_index[s] = value[15:0];
    end
  endtask

  task automatic strobe_registered(int strobe_edge);
    int number;
    if (!rst_seen) return;
    loop_strobe(strobe_edge);
    number = ++strobe_count;
    for (int s = 0; s < 8; s++) begin
      int a = s >> 1;
      bit ambiguous = !rx_rst_n[a] || $realtime < epoch_release[a] + 10.0;
      if (!port_used[a]) continue;
      strobe_q[s].push_back('{number: number, t: edge_time(strobe_edge), strobe_edge: strobe_edge,
                              epoch: ant_epoch[a], resolved: 1'b0, ambiguous: ambiguous, index: 0,
                              freq: loop_word[s]});
    end
    resolve_queue.push_back(number);
  endtask

  task automatic strobe_on_edge(int strobe_edge);
    while (cyc < strobe_edge - 1) @(negedge core_clk);
    slot_strobe = 1'b1;
    @(negedge core_clk);
    slot_strobe = 1'b0;
    if (cyc != strobe_edge) fail("slot strobe missed its edge");
    strobe_registered(strobe_edge);
  endtask

  int resolve_queue [$];
  int strobe_requests [$];
  int strobes_done = 0;

  initial begin
    forever begin
      while (resolve_queue.size() == 0) @(negedge core_clk);
      resolve_strobes(resolve_queue.pop_front());
    end
  end

  initial begin
    forever begin
      while (strobe_requests.size() == 0) @(negedge core_clk);
      strobe_on_edge(strobe_requests.pop_front());
      strobes_done++;
    end
  end

  task automatic request_strobe(int strobe_edge);
    arbiter_strobe_at[strobe_edge] = 1'b1;
    strobe_requests.push_back(strobe_edge);
  endtask

  task automatic issue_strobe();
    int target = strobes_done + strobe_requests.size() + 1;
    @(negedge core_clk);
    request_strobe(cyc + 2);
    while (strobes_done < target) @(negedge core_clk);
  endtask

  // resets
  typedef struct {
    int antenna;
    int epoch;
    real t_assert;
    int due;
  } switch_t;

  switch_t pending_switches [$];

  function automatic void epoch_after(int a, int new_epoch, real t_assert);
    pending_switches.push_back('{antenna: a, epoch: new_epoch, t_assert: t_assert, due: cyc + 6});
  endfunction

  function automatic void run_switches();
    while (pending_switches.size() > 0 && pending_switches[0].due <= cyc) begin
      switch_t w = pending_switches.pop_front();
      epoch_switch(w.antenna, w.epoch, w.t_assert);
    end
  endfunction

  function automatic void start_epoch(int a, bit core, real grace);
    ant_epoch[a]++;
    epoch_start[a].push_back($realtime);
    epoch_grace[a].push_back(grace);
    epoch_by_port[a].push_back(!core);
    epoch_core[a] = core || !rst_n;
  endfunction

  task automatic assert_core_reset();
    real t = $realtime;
    rst_n = 1'b0;
    core_resets++;
    core_assert_time = t;
    for (int a = 0; a < 4; a++) begin
      start_epoch(a, 1'b1, 0.0);
      last_issued_r[a] = 16;
      commanded_from_reset[a] = 1'b1;
      deframe_core_base[a] = deframe_formed[a];
    end
    for (int n = 0; n < 12; n++) counter_clear(n);
    shadow_reset();
    loop_reset();
    for (int a = 0; a < 4; a++) epoch_after(a, ant_epoch[a], t);
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_time = $realtime;
    for (int a = 0; a < 4; a++) begin
      deframe_core_base[a] = deframe_formed[a];
      if (rx_rst_n[a]) epoch_release[a] = $realtime;
    end
  endtask

  task automatic assert_port_reset(int p);
    real t = $realtime;
    automatic int epoch;
    rx_rst_n[p] = 1'b0;
    deframer_reset(p);
    start_epoch(p, 1'b0, 4.5 * core_period);
    epoch = ant_epoch[p];
    loop_reset_streams(2 * p, 2);
    epoch_after(p, epoch, t);
  endtask

  function automatic void port_released(int p);
    deframe_port_base[p] = deframe_formed[p];
    if (rst_n) epoch_release[p] = $realtime;
  endfunction

  task automatic release_port_reset(int p, int align, int base);
    release_align[p] = align;
    gen_base[p] = base;
    release_request[p] = 1'b1;
    while (release_request[p]) #0.1;
  endtask

  task automatic core_reset_pulse(real low_ns);
    assert_core_reset();
    #(low_ns);
    release_core_reset();
  endtask

  task automatic port_reset_pulse(int p, real low_ns, int align);
    assert_port_reset(p);
    #(low_ns);
    release_port_reset(p, align, gen_frame[p] + 64);
  endtask

  // periodic checks
  function automatic void periodic_checks();
    for (int a = 0; a < 4; a++) begin
      if (exp_words[a].size() > 0 && dut_words[a].size() == 0 && $realtime > exp_words[a][0].t + 300.0) begin
        word_t e = exp_words[a].pop_front();
        fail($sformatf("antenna %0d: gain word index %0d sample %0d never issued", a, e.r, e.landing));
      end
      if (dut_words[a].size() > 0 && exp_words[a].size() == 0 && eng_restated[a]
          && dut_words[a][0].epoch == eng_epoch[a] && eng_last_t[a] > dut_words[a][0].t + 300.0) begin
        word_t d = dut_words[a].pop_front();
        fail($sformatf("antenna %0d: gain word index %0d sample %0d at %0.1f ns was not expected", a, d.r,
                       d.landing, d.t));
      end
      if (!eng_restated[a] && !eng_restate_late[a] && eng_epoch[a] == ant_epoch[a] && rst_n && rx_rst_n[a])
        foreach (ant_samples[a][n])
          if (ant_samples[a][n].epoch == eng_epoch[a] && ant_samples[a][n].t_q > epoch_release[a]
              && ant_samples[a][n].t_q < $realtime - 1500.0) begin
            fail($sformatf("antenna %0d: no restating word after its reset", a));
            eng_restate_late[a] = 1'b1;
            break;
          end
    end
  endfunction

  always @(negedge core_clk) begin
    if (setup_done && powered) begin
      if (arbiter_exact) begin
        while (arbiter_edge < cyc) arbiter_step(++arbiter_edge);
        if (tie_strobe_lane >= 0 && arbiter_tie_next(tie_strobe_lane, cyc)) begin
          request_strobe(cyc + 2);
          tie_strobe_lane = -1;
        end
      end
      run_switches();
      gain_monitor();
      axi_monitor();
      engine_all();
      if (cyc % 8 == 0) periodic_checks();
      if (final_request) begin
        final_compare(final_allow_drops);
        final_request = 1'b0;
      end
    end
  end

  // scenario helpers
  function automatic tone_t random_tone(int low, int high);
    tone_t t;
    t.step = $urandom_range(32'h0C0000, 32'h004000) * ($urandom_range(1, 0) ? 1 : -1);
    t.phase0 = $urandom_range(32'hFFFFFF, 0);
    t.amplitude = $urandom_range(high, low);
    t.dc_i = $urandom_range(120, 0) - 60;
    t.dc_q = $urandom_range(120, 0) - 60;
    t.gain_q = 4096 + $urandom_range(600, 0) - 300;
    t.skew_q = $urandom_range(600, 0) - 300;
    return t;
  endfunction

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic bit live_at_pin(int a);
    return eng_restated[a] && eng_epoch[a] == ant_epoch[a] && pin_index_valid[a]
           && at_or_after(pin_index[a], (eng_landing[a] + 8) & 16'hFFFF);
  endfunction

  task automatic wait_live(int a);
    int waited = 0;
    while (!live_at_pin(a) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!live_at_pin(a)) fail($sformatf("antenna %0d never went live", a));
  endtask

  task automatic wait_strobes_resolved();
    int waited = 0;
    bit pending;
    do begin
      pending = 1'b0;
      for (int s = 0; s < 8; s++)
        if (strobe_q[s].size() > 0 && !strobe_q[s][0].resolved && port_used[s >> 1]
            && rx_rst_n[s >> 1] && rst_n)
          pending = 1'b1;
      if (pending) @(negedge core_clk);
      waited++;
    end while (pending && waited < 20000);
    if (pending) fail("strobes left unresolved");
  endtask

  // resets start high and fall after time 0, so that asynchronous clears see an edge
  task automatic power_on(bit [3:0] ports, int align);
    wait_ns(1.0);
    rst_n = 1'b0;
    rx_rst_n = 4'h0;
    for (int a = 0; a < 4; a++) begin
      epoch_start[a].push_back(0.0);
      epoch_grace[a].push_back(0.0);
      epoch_by_port[a].push_back(1'b0);
      ant_epoch[a] = 0;
      deframer_reset(a);
    end
    shadow_reset();
    loop_reset();
    setup_done = 1'b1;
    wait_ns(5.3);
    assert_core_reset();
    wait_ns(30.0);
    release_core_reset();
    wait_cycles(12);
    port_used = ports;
  endtask

  task automatic release_ports(bit [3:0] ports, int align);
    for (int p = 0; p < 4; p++) begin
      automatic int pp = p;
      if (ports[p])
        fork
          release_port_reset(pp, align, 0);
        join_none
    end
    wait_ns(5.0);
  endtask

  // end of run: stop the ports, let every block drain and compare what is left
  bit final_request = 1'b0;
  bit final_allow_drops = 1'b0;

  function automatic void final_compare(bit allow_drops);
    engine_all();
    for (int s = 0; s < 8; s++) begin
      match_blocks(s);
      while (exp_blocks[s].size() > 0) begin
        exp_block_t e = exp_blocks[s].pop_front();
        if (e.epoch < ant_epoch[s >> 1]) continue;
        if (allow_drops && last_block_end[s] > e.t_close) begin
          blocks_dropped[s]++;
          drops_since_reset[s]++;
          counter_events[s].push_back(e.t_close);
          continue;
        end
        fail($sformatf("stream %0d: block seq %0d closed at %0.1f ns was never sent", s, e.seq_number, e.t_close));
      end
      if (dut_blocks[s].size() > 0) fail($sformatf("stream %0d: %0d blocks sent beyond the reference", s,
                                                    dut_blocks[s].size()));
    end
    for (int a = 0; a < 4; a++) begin
      match_words(a);
      if (exp_words[a].size() > 0)
        fail($sformatf("antenna %0d: %0d gain words never issued", a, exp_words[a].size()));
      if (dut_words[a].size() > 0)
        fail($sformatf("antenna %0d: %0d gain words not expected (first index %0d sample %0d)", a,
                       dut_words[a].size(), dut_words[a][0].r, dut_words[a][0].landing));
    end
  endfunction

  task automatic finish_run(real drain_ns, bit allow_drops);
    wait_strobes_resolved();
    for (int p = 0; p < 4; p++) rx_running[p] = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_ns(drain_ns);
    final_allow_drops = allow_drops;
    final_request = 1'b1;
    while (final_request) @(negedge core_clk);
  endtask

  task automatic check_status_registers();
    for (int s = 0; s < 8; s++) begin
      int a = s >> 1;
      int unsigned value;
      if (!port_used[a] || !eng_live[a]) continue;
      if (counter_loaded[s]) check_counter(s, $sformatf("OVERFLOW[%0d]", s));
      else check_register(8'h28 + s, saturate_count(drops_since_reset[s]), $sformatf("OVERFLOW[%0d]", s));
      cfg_read_register(8'h30 + s, value);
      checks++;
      if (value != {16'(st_wi[s]), 16'(st_wr[s])}
          && !(st_next_valid[s] && value == {16'(st_next_wi[s]), 16'(st_next_wr[s])}))
        fail($sformatf("IQ_COEF[%0d] reads 0x%08h, expected wr %0d wi %0d", s, value, st_wr[s], st_wi[s]));
      check_register(8'h38 + s, loop_integrator[s] & 32'hFFFFFF, $sformatf("FREQ_INT[%0d]", s));
    end
    begin
      int unsigned applied = 0;
      for (int a = 0; a < 4; a++)
        applied |= (port_used[a] && eng_live[a] ? eng_applied[a] : 16) << (5 * a);
      check_register(8'h44, applied, "GAIN_APPLIED");
      check_register(8'h45, commanded_register(), "GAIN_COMMANDED");
    end
  endtask

  task automatic check_counter(int n, string what);
    int unsigned value;
    int low, high;
    cfg_read_register(counter_address(n), value);
    counter_range(n, low, high);
    checks++;
    if (value < low || value > high)
      fail($sformatf("%s reads 0x%08h, expected 0x%04h to 0x%04h after writing 0x%04h", what, value, low, high,
                     counter_preset[n]));
  endtask

  task automatic check_deframe_counts();
    for (int p = 0; p < 4; p++) begin
      int unsigned value;
      if (counter_loaded[8 + p]) begin
        check_counter(8 + p, $sformatf("DEFRAME[%0d]", p));
        continue;
      end
      cfg_read_register(8'h40 + p, value);
      checks++;
      if (value != saturate_count(deframe_formed[p] - deframe_core_base[p])
          && value != saturate_count(deframe_formed[p] - deframe_port_base[p]))
        fail($sformatf("DEFRAME[%0d] reads %0d, expected %0d", p, value, deframe_formed[p] - deframe_core_base[p]));
    end
  endtask

  `include "rxdfe_tb_tests.svh"

  // run selection
  initial begin
    #(80000.0);
    if (test_name == "registers") #(60000.0);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    init_tables();
    register_map();
    void'($value$plusargs("test=%s", test_name));
    if (gain_table[16] != 4096 || gain_table[0] != 25844 || gain_table[31] != 728 || quarter_wave[256] != 32767)
      fail("gain or sine table differs from the specification");
    for (int p = 0; p < 4; p++) begin
      tone[p][0] = random_tone(700, 1700);
      tone[p][1] = random_tone(700, 1700);
      rx_start_fs[p] = 200000 + $urandom_range(2000000, 0);
    end
    case (test_name)
      "workload": test_workload();
      "agc_latency": test_agc_latency();
      "backpressure": test_backpressure();
      "registers": begin
        test_registers();
        test_counters();
      end
      "deframe": test_deframe();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "min_reset": test_min_reset();
      "stopped_clock": test_stopped_clock();
      "iq_phase": test_iq_phase();
      "restate": test_restate();
      "boundaries": test_boundaries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d checks, %0d blocks, %0d sent after their port reset, %0d gain words expected, %0d windows discarded",
             test_name, checks, blocks_matched.sum(), blocks_after_reset, words_expected, windows_discarded);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
