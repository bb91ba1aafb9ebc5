module rxdfe #(
  parameter int NUM_LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rxclk0,
  input  logic        rxclk1,
  input  logic        rxclk2,
  input  logic        rxclk3,
  input  logic        rx0_rst_n,
  input  logic        rx1_rst_n,
  input  logic        rx2_rst_n,
  input  logic        rx3_rst_n,
  input  logic [11:0] rx0_data,
  input  logic [11:0] rx1_data,
  input  logic [11:0] rx2_data,
  input  logic [11:0] rx3_data,
  input  logic        rx0_frame,
  input  logic        rx1_frame,
  input  logic        rx2_frame,
  input  logic        rx3_frame,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        slot_strobe,
  output logic        rf_gain_valid,
  output logic [1:0]  rf_gain_antenna,
  output logic [4:0]  rf_gain_index,
  output logic [15:0] rf_gain_sample,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = 4 / NUM_LANES;
  localparam int STREAMS = 2 * PORTS;
  localparam int STREAM_BITS = $clog2(STREAMS);

  // scan chains are stitched by the flow, and no field reaches the top byte
  logic [15:0] unused_scan_in;
  logic [7:0]  unused_wdata;

  assign unused_scan_in = scan_in;
  assign unused_wdata = cfg_wdata[31:24];
  assign scan_out = 16'd0;

  // core reset
  logic core_reset_n;
  logic core_reset;

  reset_sync core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  assign core_reset = !core_reset_n;

  // slot strobe
  logic strobe;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      strobe <= 1'b0;
    end else begin
      strobe <= slot_strobe;
    end
  end

  // antenna ports
  logic [3:0]        rxclk;
  logic [3:0]        rx_rst_n;
  logic [3:0][11:0]  rx_data;
  logic [3:0]        rx_frame;
  logic [3:0]        port_reset;
  logic [3:0]        fifo_valid;
  logic [3:0][41:0]  fifo_data;
  logic [3:0]        fifo_pop;

  assign rxclk = {rxclk3, rxclk2, rxclk1, rxclk0};
  assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_frame = {rx3_frame, rx2_frame, rx1_frame, rx0_frame};

  for (genvar p = 0; p < 4; p++) begin : antenna
    logic        capture_reset_n;
    logic        core_released_n;
    logic        write_reset_n;
    logic        write_valid;
    logic [41:0] write_data;
    logic        port_released_n;
    logic        read_reset;

    reset_sync port_reset_sync (
      .clk         (rxclk[p]),
      .reset_in_n  (rx_rst_n[p]),
      .test_mode   (test_mode),
      .reset_out_n (capture_reset_n)
    );

    reset_sync core_reset_sync (
      .clk         (rxclk[p]),
      .reset_in_n  (rst_n),
      .test_mode   (test_mode),
      .reset_out_n (core_released_n)
    );

    // Only the core reset clears the write pointer. A port reset stops the
    // writes through the capture reset, and the read side catches up.
    assign write_reset_n = core_released_n;

    rx_capture capture (
      .clk         (rxclk[p]),
      .reset       (!capture_reset_n),
      .data        (rx_data[p]),
      .frame       (rx_frame[p]),
      .write_valid (write_valid),
      .write_data  (write_data)
    );

    cdc_fifo fifo (
      .write_clk     (rxclk[p]),
      .write_reset_n (write_reset_n),
      .write_valid   (write_valid),
      .write_data    (write_data),
      .read_clk      (core_clk),
      .read_reset_n  (core_reset_n),
      .port_reset    (read_reset),
      .scan_en       (scan_en),
      .rd_valid      (fifo_valid[p]),
      .rd_data       (fifo_data[p]),
      .rd_pop        (fifo_pop[p])
    );

    // the core side follows the port reset as released in its own clock
    sync_cell #(.WIDTH(1), .CLEAR(1'b0)) port_reset_sync_core (
      .clk      (core_clk),
      .clear_n  (1'b1),
      .async_in (capture_reset_n),
      .sync_out (port_released_n)
    );

    // The read side takes the synchronizer output itself. The other units get
    // it one edge later from a register, since it fans out to all of them.
    assign read_reset = !port_released_n | core_reset;

    always_ff @(posedge core_clk) begin
      port_reset[p] <= read_reset;
    end
  end

  // register port
  logic             dc_en;
  logic             iq_en;
  logic             agc_en;
  logic [3:0]       dc_shift;
  logic [12:0]      win_len;
  logic [3:0]       iq_log2;
  logic [4:0]       iq_mu;
  logic [9:0]       target;
  logic [7:0]       hyst;
  logic [15:0]      rf_lat;
  logic [4:0]       rf_reset_index;
  logic [3:0]       kp;
  logic [3:0]       ki;
  logic [7:0][23:0] freq_offset;
  logic             err_valid;
  logic [2:0]       err_stream;
  logic [15:0]      err_value;
  logic [7:0][16:0] strobe_index;
  logic [7:0][15:0] overflow;
  logic [7:0][31:0] iq_coef;
  logic [7:0][23:0] freq_integrator;
  logic [3:0][15:0] deframe_count;
  logic [3:0][4:0]  gain_applied;
  logic [3:0][4:0]  gain_commanded;
  logic [7:0]       overflow_write;
  logic [3:0]       deframe_write;

  cfg_port registers (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata[23:0]),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .strobe_index    (strobe_index),
    .overflow        (overflow),
    .iq_coef         (iq_coef),
    .freq_integrator (freq_integrator),
    .deframe_count   (deframe_count),
    .gain_applied    (gain_applied),
    .gain_commanded  (gain_commanded),
    .dc_en           (dc_en),
    .iq_en           (iq_en),
    .agc_en          (agc_en),
    .dc_shift        (dc_shift),
    .win_len         (win_len),
    .iq_log2         (iq_log2),
    .iq_mu           (iq_mu),
    .target          (target),
    .hyst            (hyst),
    .rf_lat          (rf_lat),
    .rf_reset_index  (rf_reset_index),
    .kp              (kp),
    .ki              (ki),
    .freq_offset     (freq_offset),
    .err_valid       (err_valid),
    .err_stream      (err_stream),
    .err_value       (err_value),
    .overflow_write  (overflow_write),
    .deframe_write   (deframe_write)
  );

  // frequency loop
  logic [7:0][23:0] freq_word;

  freq_loop loop_filter (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .port_reset      (port_reset),
    .strobe          (strobe),
    .err_valid       (err_valid),
    .err_stream      (err_stream),
    .err_value       (err_value),
    .freq_offset     (freq_offset),
    .kp              (kp),
    .ki              (ki),
    .freq_word       (freq_word),
    .freq_integrator (freq_integrator)
  );

  // lanes and their block stores
  logic [NUM_LANES-1:0]             first_valid;
  logic [NUM_LANES-1:0][1:0]        first_antenna;
  logic [NUM_LANES-1:0][15:0]       first_index;
  logic [NUM_LANES-1:0]             win_valid;
  logic [NUM_LANES-1:0][1:0]        win_antenna;
  logic [NUM_LANES-1:0]             win_carrier;
  logic [NUM_LANES-1:0][37:0]       win_total;
  logic [NUM_LANES-1:0][15:0]       win_index;
  logic [NUM_LANES-1:0]             beat_valid;
  logic [NUM_LANES-1:0][63:0]       beat_data;
  logic [NUM_LANES-1:0]             beat_last;
  logic [NUM_LANES-1:0]             beat_ready;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lanes
    logic                   out_valid;
    logic [STREAM_BITS-1:0] out_stream;
    logic [2-STREAM_BITS:0] unused_lane_bits;
    logic [15:0]            out_i;
    logic [15:0]            out_q;

    // the upper stream bits name the lane itself
    lane #(.LANE(l), .NUM_LANES(NUM_LANES)) correction (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .core_reset     (core_reset),
      .port_reset     (port_reset[PORTS * l +: PORTS]),
      .fifo_valid     (fifo_valid[PORTS * l +: PORTS]),
      .fifo_data      (fifo_data[PORTS * l +: PORTS]),
      .fifo_pop       (fifo_pop[PORTS * l +: PORTS]),
      .strobe         (strobe),
      .dc_en          (dc_en),
      .iq_en          (iq_en),
      .dc_shift       (dc_shift),
      .win_len        (win_len),
      .iq_log2        (iq_log2),
      .iq_mu          (iq_mu),
      .freq_word      (freq_word[STREAMS * l +: STREAMS]),
      .gain_valid     (rf_gain_valid),
      .gain_antenna   (rf_gain_antenna),
      .gain_index     (rf_gain_index),
      .gain_sample    (rf_gain_sample),
      .first_valid    (first_valid[l]),
      .first_antenna  (first_antenna[l]),
      .first_index    (first_index[l]),
      .win_valid      (win_valid[l]),
      .win_antenna    (win_antenna[l]),
      .win_carrier    (win_carrier[l]),
      .win_total      (win_total[l]),
      .win_index      (win_index[l]),
      .out_valid      (out_valid),
      .out_stream     ({unused_lane_bits, out_stream}),
      .out_i          (out_i),
      .out_q          (out_q),
      .strobe_index   (strobe_index[STREAMS * l +: STREAMS]),
      .iq_coef        (iq_coef[STREAMS * l +: STREAMS]),
      .gain_applied   (gain_applied[PORTS * l +: PORTS]),
      .deframe_count  (deframe_count[PORTS * l +: PORTS]),
      .deframe_write  (deframe_write[PORTS * l +: PORTS]),
      .counter_data   (cfg_wdata[15:0])
    );

    bfp #(.LANE(l), .NUM_LANES(NUM_LANES)) block_store (
      .clk        (core_clk),
      .core_reset (core_reset),
      .port_reset (port_reset[PORTS * l +: PORTS]),
      .scan_en    (scan_en),
      .in_valid   (out_valid),
      .in_stream  (out_stream),
      .in_i       (out_i),
      .in_q       (out_q),
      .beat_valid (beat_valid[l]),
      .beat_data  (beat_data[l]),
      .beat_last  (beat_last[l]),
      .beat_ready (beat_ready[l]),
      .overflow       (overflow[STREAMS * l +: STREAMS]),
      .overflow_write (overflow_write[STREAMS * l +: STREAMS]),
      .counter_data   (cfg_wdata[15:0])
    );
  end

  // gain control
  agc #(.NUM_LANES(NUM_LANES)) gain_control (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .port_reset      (port_reset),
    .first_valid     (first_valid),
    .first_antenna   (first_antenna),
    .first_index     (first_index),
    .win_valid       (win_valid),
    .win_antenna     (win_antenna),
    .win_carrier     (win_carrier),
    .win_total       (win_total),
    .win_index       (win_index),
    .agc_en          (agc_en),
    .target          (target),
    .hyst            (hyst),
    .rf_lat          (rf_lat),
    .rf_reset_index  (rf_reset_index),
    .rf_gain_valid   (rf_gain_valid),
    .rf_gain_antenna (rf_gain_antenna),
    .rf_gain_index   (rf_gain_index),
    .rf_gain_sample  (rf_gain_sample),
    .gain_commanded  (gain_commanded)
  );

  // output stream
  stream_out #(.NUM_LANES(NUM_LANES)) output_stream (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
