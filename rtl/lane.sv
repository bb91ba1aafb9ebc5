module lane #(
  parameter int LANE = 0,
  parameter int NUM_LANES = 2,
  localparam int PORTS = 4 / NUM_LANES
) (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic [PORTS-1:0] port_reset,
  input  logic [PORTS-1:0] fifo_valid,
  input  logic [PORTS-1:0][41:0] fifo_data,
  output logic [PORTS-1:0] fifo_pop,
  input  logic strobe,
  input  logic dc_en,
  input  logic iq_en,
  input  logic [3:0] dc_shift,
  input  logic [12:0] win_len,
  input  logic [3:0] iq_log2,
  input  logic [4:0] iq_mu,
  input  logic [2*PORTS-1:0][23:0] freq_word,
  input  logic gain_valid,
  input  logic [1:0] gain_antenna,
  input  logic [4:0] gain_index,
  input  logic [15:0] gain_sample,
  output logic first_valid,
  output logic [1:0] first_antenna,
  output logic [15:0] first_index,
  output logic win_valid,
  output logic [1:0] win_antenna,
  output logic win_carrier,
  output logic [37:0] win_total,
  output logic [15:0] win_index,
  output logic out_valid,
  output logic [2:0] out_stream,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [2*PORTS-1:0][16:0] strobe_index,
  output logic [2*PORTS-1:0][31:0] iq_coef,
  output logic [PORTS-1:0][4:0] gain_applied,
  output logic [PORTS-1:0][15:0] deframe_count,
  input  logic [PORTS-1:0] deframe_write,
  input  logic [15:0] counter_data
);

  localparam int STREAMS = 2 * PORTS;
  localparam int TAG = $clog2(STREAMS);
  localparam int PORT_BITS = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam int ANTENNA_BASE = LANE * PORTS;
  localparam int STREAM_BASE = LANE * STREAMS;

  typedef enum logic [1:0] {
    WAIT_FIRST,
    WAIT_WORD,
    WAIT_LANDING,
    LIVE
  } admission_t;

  logic [STREAMS-1:0] stream_reset;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_reset
    assign stream_reset[s] = port_reset[s/2];
  end

  // arbiter, where since counts edges after a port's grant: 0 for the last edge, 3 for four or more
  localparam logic [1:0] LONG_AGO = 2'd3;

  logic [PORTS-1:0][1:0] since;
  logic [PORTS-1:0] last_carrier;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] grant;
  logic [PORT_BITS-1:0] granted_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_arbiter
    logic head_carrier;
    assign head_carrier = fifo_data[p][40];
    assign eligible[p] = fifo_valid[p] & ~port_reset[p] & (since[p] != 2'd0)
                       & ((head_carrier != last_carrier[p]) | (since[p] == LONG_AGO));

    always_ff @(posedge clk) begin
      if (port_reset[p]) begin
        since[p] <= LONG_AGO;
      end else if (grant[p]) begin
        since[p] <= 2'd0;
      end else if (since[p] != LONG_AGO) begin
        since[p] <= since[p] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[p]) begin
        last_carrier[p] <= head_carrier;
      end
    end
  end

  // least recently granted port wins
  if (PORTS == 1) begin : g_single_port
    assign grant = eligible;
  end else begin : g_port_pair
    logic last_port;

    assign grant[0] = eligible[0] & (~eligible[1] | last_port);
    assign grant[1] = eligible[1] & (~eligible[0] | ~last_port);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        last_port <= 1'b0;
      end else if (|grant) begin
        last_port <= grant[1];
      end
    end
  end

  assign fifo_pop = grant;

  always_comb begin
    granted_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        granted_port = PORT_BITS'(p);
      end
    end
  end

  // granted entry (stage 0)
  logic granting;
  logic [1:0] entry_clk;
  logic entry_valid;
  logic [PORT_BITS-1:0] entry_port;
  logic [41:0] entry;
  logic [41:0] granted_entry;
  logic weight_carrier;
  logic entry_deframe;
  logic entry_carrier;
  logic [15:0] entry_index;
  logic [TAG-1:0] entry_stream;
  logic [TAG-1:0] weight_stream;

  assign granting = |grant;
  assign granted_entry = fifo_data[granted_port];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= granting;
    end
  end

  clock_gate entry_sample_gate (
    .clk(clk),
    .enable(granting),
    .test_enable(scan_en),
    .gated_clk(entry_clk[0])
  );

  clock_gate entry_tag_gate (
    .clk(clk),
    .enable(granting),
    .test_enable(scan_en),
    .gated_clk(entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry[23:0] <= granted_entry[23:0];
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_port <= granted_port;
    entry[41] <= granted_entry[41];
    entry[39:24] <= granted_entry[39:24];
  end

  // The carrier bit is held twice, in weight_carrier for the IQ weight reads and in entry[40]
  // for the rest, to split its fanout. Keep stops synthesis from merging the equal copies.
  (* keep *) always_ff @(posedge entry_clk[1]) begin
    entry[40] <= granted_entry[40];
  end

  (* keep *) always_ff @(posedge entry_clk[1]) begin
    weight_carrier <= granted_entry[40];
  end

  assign entry_deframe = entry[41];
  assign entry_carrier = entry[40];
  assign entry_index = entry[39:24];

  if (PORTS == 1) begin : g_single_stream
    assign entry_stream = entry_carrier;
    assign weight_stream = weight_carrier;
  end else begin : g_pair_stream
    assign entry_stream = {entry_port, entry_carrier};
    assign weight_stream = {entry_port, weight_carrier};
  end

  // antenna admission, decided with the sample and advanced one cycle later
  admission_t admission [PORTS];
  admission_t current;
  logic [PORTS-1:0][15:0] landing;
  logic live;
  logic first;
  logic [PORT_BITS-1:0] first_port;
  logic [STREAMS-1:0] pending;

  assign current = admission[entry_port];
  assign live = entry_valid & ((current == LIVE) | ((current == WAIT_LANDING) & (16'(entry_index - landing[entry_port]) < 16'h8000)));
  assign first = entry_valid & (current == WAIT_FIRST);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first;
    end
  end

  always_ff @(posedge clk) begin
    first_port <= entry_port;
    first_index <= entry_index;
  end

  assign first_antenna = 2'(ANTENNA_BASE + int'(first_port));

  // control of the live sample through stages 1 to 6
  logic [6:1] stage_valid;
  logic [4:1] stage_strobe;
  logic [6:1][TAG-1:0] stage_stream;
  logic [5:1][15:0] stage_index;
  logic [PORT_BITS-1:0] stage_port;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], live};
    end
  end

  always_ff @(posedge clk) begin
    stage_strobe <= {stage_strobe[3:1], live & pending[entry_stream]};
    stage_stream <= {stage_stream[5:1], entry_stream};
    stage_index <= {stage_index[4:1], entry_index};
    stage_port <= entry_port;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_admission
    always_ff @(posedge clk) begin
      if (port_reset[p]) begin
        admission[p] <= WAIT_FIRST;
      end else begin
        case (admission[p])
          WAIT_FIRST: begin
            if (first_valid & (first_port == PORT_BITS'(p))) begin
              admission[p] <= WAIT_WORD;
            end
          end
          WAIT_WORD: begin
            if (gain_valid & (gain_antenna == 2'(ANTENNA_BASE + p))) begin
              admission[p] <= WAIT_LANDING;
            end
          end
          WAIT_LANDING: begin
            if (stage_valid[1] & (stage_port == PORT_BITS'(p))) begin
              admission[p] <= LIVE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // deframing errors of every popped entry
  // An error at the writing edge counts on top of the written value, and the count stops at
  // 0xFFFF. Both sums are formed ahead of the write select, which arrives late from the
  // register port.
  logic [15:0] counter_data_plus;

  assign counter_data_plus = counter_data + {15'd0, !(&counter_data)};

  for (genvar p = 0; p < PORTS; p++) begin : g_deframe
    logic        deframe_event;
    logic [15:0] deframe_plus;
    logic [15:0] deframe_written;
    logic        deframe_clk;

    assign deframe_event = entry_valid & entry_deframe & (entry_port == PORT_BITS'(p));
    assign deframe_plus = deframe_count[p] + {15'd0, !(&deframe_count[p])};
    assign deframe_written = deframe_event ? counter_data_plus : counter_data;

    clock_gate deframe_gate (
      .clk(clk),
      .enable(core_reset | deframe_write[p] | deframe_event),
      .test_enable(scan_en),
      .gated_clk(deframe_clk)
    );

    always_ff @(posedge deframe_clk) begin
      if (core_reset) begin
        deframe_count[p] <= '0;
      end else begin
        deframe_count[p] <= deframe_write[p] ? deframe_written : deframe_plus;
      end
    end
  end

  // strobe sample of each stream, where a new strobe wins over the clearing of the last one
  for (genvar s = 0; s < STREAMS; s++) begin : g_strobe
    always_ff @(posedge clk) begin
      if (stream_reset[s]) begin
        pending[s] <= 1'b0;
      end else if (strobe) begin
        pending[s] <= 1'b1;
      end else if (live & (entry_stream == TAG'(s))) begin
        pending[s] <= 1'b0;
      end
    end

    logic strobe_clk;

    clock_gate strobe_gate (
      .clk(clk),
      .enable(core_reset | (stage_strobe[1] & (stage_stream[1] == TAG'(s)))),
      .test_enable(scan_en),
      .gated_clk(strobe_clk)
    );

    always_ff @(posedge strobe_clk) begin
      if (core_reset) begin
        strobe_index[s] <= '0;
      end else begin
        strobe_index[s] <= {1'b1, stage_index[1]};
      end
    end
  end

  // datapath
  logic [PORTS-1:0][TAG-1:0] head_stream;
  logic signed [12:0] y_i;
  logic signed [12:0] y_q;
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;
  logic signed [14:0] v_i;
  logic signed [14:0] v_q;
  logic [TAG-1:0] window_stream;
  logic [TAG-1:0] output_stream;

  for (genvar p = 0; p < PORTS; p++) begin : g_head_stream
    if (PORTS == 1) begin : g_single
      assign head_stream[p] = fifo_data[p][40];
    end else begin : g_pair
      assign head_stream[p] = {PORT_BITS'(p), fifo_data[p][40]};
    end
  end

  dc_remove #(
    .PORTS(PORTS)
  ) u_dc_remove (
    .clk(clk),
    .scan_en(scan_en),
    .stream_reset(stream_reset),
    .head_stream(head_stream),
    .grant(grant),
    .sample_i(entry[23:12]),
    .sample_q(entry[11:0]),
    .sum_stream(stage_stream[1]),
    .write_valid(stage_valid[2]),
    .write_stream(stage_stream[2]),
    .dc_en(dc_en),
    .dc_shift(dc_shift),
    .y_i(y_i),
    .y_q(y_q)
  );

  power_detect #(
    .STREAMS(STREAMS)
  ) u_power_detect (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .stream_reset(stream_reset),
    .y_i(y_i),
    .y_q(y_q),
    .read_strobe(stage_strobe[2]),
    .read_stream(stage_stream[2]),
    .sample_valid(stage_valid[3]),
    .sample_strobe(stage_strobe[3]),
    .sample_stream(stage_stream[3]),
    .sample_index(stage_index[3]),
    .win_len(win_len),
    .win_valid(win_valid),
    .win_stream(window_stream),
    .win_total(win_total),
    .win_index(win_index)
  );

  iq_correct #(
    .STREAMS(STREAMS)
  ) u_iq_correct (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .stream_reset(stream_reset),
    .select_stream(weight_stream),
    .count_valid(stage_valid[1]),
    .count_stream(stage_stream[1]),
    .y_i(y_i),
    .y_q(y_q),
    .read_stream(stage_stream[5]),
    .statistic_valid(stage_valid[6]),
    .statistic_stream(stage_stream[6]),
    .iq_en(iq_en),
    .iq_log2(iq_log2),
    .iq_mu(iq_mu),
    .z_i(z_i),
    .z_q(z_q),
    .coefficient(iq_coef)
  );

  nco_derotate #(
    .STREAMS(STREAMS)
  ) u_nco_derotate (
    .clk(clk),
    .scan_en(scan_en),
    .stream_reset(stream_reset),
    .angle_stream(stage_stream[1]),
    .read_stream(stage_stream[3]),
    .update_valid(stage_valid[4]),
    .update_strobe(stage_strobe[4]),
    .update_stream(stage_stream[4]),
    .freq_word(freq_word),
    .z_i(z_i),
    .z_q(z_q),
    .v_i(v_i),
    .v_q(v_q)
  );

  digital_gain #(
    .PORTS(PORTS),
    .ANTENNA_BASE(ANTENNA_BASE)
  ) u_digital_gain (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .port_reset(port_reset),
    .sample_valid(stage_valid[5]),
    .sample_stream(stage_stream[5]),
    .sample_index(stage_index[5]),
    .v_i(v_i),
    .v_q(v_q),
    .gain_valid(gain_valid),
    .gain_antenna(gain_antenna),
    .gain_index(gain_index),
    .gain_sample(gain_sample),
    .out_valid(out_valid),
    .out_stream(output_stream),
    .out_i(out_i),
    .out_q(out_q),
    .gain_applied(gain_applied),
    .landing(landing)
  );

  assign win_antenna = 2'(ANTENNA_BASE + int'(window_stream) / 2);
  assign win_carrier = window_stream[0];
  assign out_stream = 3'(STREAM_BASE + int'(output_stream));
endmodule
