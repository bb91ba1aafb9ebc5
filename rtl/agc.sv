module agc #(
  parameter int NUM_LANES = 2
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic [3:0] port_reset,
  input  logic [NUM_LANES-1:0] first_valid,
  input  logic [NUM_LANES-1:0][1:0] first_antenna,
  input  logic [NUM_LANES-1:0][15:0] first_index,
  input  logic [NUM_LANES-1:0] win_valid,
  input  logic [NUM_LANES-1:0][1:0] win_antenna,
  input  logic [NUM_LANES-1:0] win_carrier,
  input  logic [NUM_LANES-1:0][37:0] win_total,
  input  logic [NUM_LANES-1:0][15:0] win_index,
  input  logic agc_en,
  input  logic [9:0] target,
  input  logic [7:0] hyst,
  input  logic [15:0] rf_lat,
  input  logic [4:0] rf_reset_index,
  output logic rf_gain_valid,
  output logic [1:0] rf_gain_antenna,
  output logic [4:0] rf_gain_index,
  output logic [15:0] rf_gain_sample,
  output logic [3:0][4:0] gain_commanded
);

  localparam int ANTENNAS = 4;
  localparam int PORTS = ANTENNAS / NUM_LANES;

  // stages are numbered by their edge in the gain-control latency, the lane's window register being 6

  // transfer from the lanes
  logic [NUM_LANES-1:0] report_valid;
  logic [NUM_LANES-1:0][1:0] report_antenna;
  logic [NUM_LANES-1:0][15:0] report_index;
  logic [NUM_LANES-1:0] window_valid;
  logic [NUM_LANES-1:0][1:0] window_antenna;
  logic [NUM_LANES-1:0] window_carrier;
  logic [NUM_LANES-1:0][37:0] window_total;
  logic [NUM_LANES-1:0][15:0] window_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      report_valid <= '0;
      window_valid <= '0;
    end else begin
      report_valid <= first_valid;
      window_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_antenna <= first_antenna;
    report_index <= first_index;
    window_antenna <= win_antenna;
    window_carrier <= win_carrier;
    window_total <= win_total;
    window_index <= win_index;
  end

  // carrier pairing and restating requests per antenna
  logic [ANTENNAS-1:0][1:0] held;
  logic [ANTENNAS-1:0][1:0][37:0] total;
  logic [ANTENNAS-1:0][15:0] index;
  logic [ANTENNAS-1:0] restate;
  logic [ANTENNAS-1:0] event_valid;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_pairing
    localparam int LANE = a / PORTS;
    logic report_here;
    logic window_here;
    logic carrier;
    logic complete;

    assign report_here = report_valid[LANE] & (report_antenna[LANE] == 2'(a));
    assign window_here = window_valid[LANE] & (window_antenna[LANE] == 2'(a));
    assign carrier = window_carrier[LANE];
    assign complete = window_here & held[a][~carrier];
    assign event_valid[a] = complete | report_here;

    always_ff @(posedge clk) begin
      if (port_reset[a]) begin
        held[a] <= '0;
      end else if (complete) begin
        held[a] <= '0;
      end else if (window_here) begin
        held[a][carrier] <= 1'b1;
      end
    end

    logic event_clk;

    for (genvar c = 0; c < 2; c++) begin : g_total
      logic [1:0] total_clk;

      for (genvar part = 0; part < 2; part++) begin : g_gate
        clock_gate total_gate (
          .clk(clk),
          .enable(window_here & (carrier == 1'(c))),
          .test_enable(scan_en),
          .gated_clk(total_clk[part])
        );
      end

      always_ff @(posedge total_clk[0]) begin
        total[a][c][18:0] <= window_total[LANE][18:0];
      end

      always_ff @(posedge total_clk[1]) begin
        total[a][c][37:19] <= window_total[LANE][37:19];
      end
    end

    clock_gate event_gate (
      .clk(clk),
      .enable(event_valid[a]),
      .test_enable(scan_en),
      .gated_clk(event_clk)
    );

    always_ff @(posedge event_clk) begin
      index[a] <= report_here ? report_index[LANE] : window_index[LANE];
      restate[a] <= report_here;
    end
  end

  // queue, in arrival order with the lower antenna first within a cycle (stage 8)
  logic [ANTENNAS-1:0][1:0] queue;
  logic [2:0] queue_count;
  logic [ANTENNAS-1:0][1:0] line;
  logic [2:0] line_count;

  always_comb begin
    line = queue;
    line_count = queue_count;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (event_valid[a]) begin
        line[line_count[1:0]] = 2'(a);
        line_count = line_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else if (line_count != 3'd0) begin
      queue_count <= line_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    queue <= {line[ANTENNAS-1], line[ANTENNAS-1:1]};
  end

  logic [15:8] stage_valid;
  logic [15:8][1:0] stage_antenna;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[14:8], line_count != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    stage_antenna <= {stage_antenna[14:8], line[0]};
  end

  // carrier sum (stages 9 and 10)
  logic [37:0] first_total;
  logic [37:0] second_total;
  logic [38:0] power;
  logic [1:0][37:0] antenna_total;

  assign antenna_total = total[stage_antenna[8]];

  always_ff @(posedge clk) begin
    first_total <= antenna_total[0];
    second_total <= antenna_total[1];
    power <= 39'(first_total) + 39'(second_total);
  end

  // log2 in sixteenths (stages 11 and 12)
  logic [5:0] leading;
  logic [38:0] leading_power;
  logic [5:0] leading_position;
  logic [9:0] level;

  always_comb begin
    leading = '0;
    for (int b = 0; b < 39; b++) begin
      if (power[b]) begin
        leading = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    leading_position <= leading;
    leading_power <= power;
    level <= {leading_position, 4'({leading_power, 4'b0} >> leading_position)};
  end

  // decision (stages 13 to 15)
  logic signed [10:0] error;
  logic [10:0] magnitude;
  logic signed [12:0] tripled;
  logic outside;
  logic later;
  logic signed [8:0] step;
  logic [ANTENNAS-1:0][15:0] last_landing;
  logic [ANTENNAS-1:0][4:0] commanded;
  logic [ANTENNAS-1:0] tracking;
  logic [4:0] present;
  logic signed [9:0] moved;
  logic [4:0] candidate;
  logic changed;
  logic outside_kept;
  logic later_kept;

  assign magnitude = error[10] ? 11'(-error) : 11'(error);
  assign tripled = 13'(error) + (13'(error) <<< 1);
  assign present = commanded[stage_antenna[14]];
  assign moved = 10'(present) - 10'(step);

  always_ff @(posedge clk) begin
    error <= 11'(level) - 11'(target);
    outside <= magnitude > 11'(hyst);
    later <= 16'(index[stage_antenna[13]] - last_landing[stage_antenna[13]]) < 16'h8000;
    step <= 9'(tripled >>> 4);
    outside_kept <= outside;
    later_kept <= later;
    if (moved < 10'sd0) begin
      candidate <= 5'd0;
    end else if (moved > 10'sd31) begin
      candidate <= 5'd31;
    end else begin
      candidate <= moved[4:0];
    end
  end

  // the clamped index differs from the present one unless the step is zero or pushes past an end
  always_ff @(posedge clk) begin
    changed <= (step != 9'sd0) & ~((present == 5'd0) & (step > 9'sd0)) & ~((present == 5'd31) & (step < 9'sd0));
  end

  // gain word register (stage 16)
  logic [15:0] latency;
  logic restating;
  logic decided;
  logic issue;
  logic [4:0] issued_index;
  logic [15:0] landing;

  assign latency = (rf_lat < 16'd16) ? 16'd16 : rf_lat;
  assign restating = restate[stage_antenna[15]];
  assign decided = restating | (agc_en & outside_kept & later_kept & changed);
  assign issue = stage_valid[15] & decided & ~port_reset[stage_antenna[15]];
  assign issued_index = restating ? commanded[stage_antenna[15]] : candidate;
  assign landing = index[stage_antenna[15]] + latency;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rf_gain_valid <= 1'b0;
    end else begin
      rf_gain_valid <= issue;
    end
  end

  logic word_clk;

  clock_gate word_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    rf_gain_antenna <= stage_antenna[15];
    rf_gain_index <= issued_index;
    rf_gain_sample <= landing;
  end

  // commanded index, restated from the register until the first word after a core reset
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_command
    always_ff @(posedge clk) begin
      if (core_reset) begin
        tracking[a] <= 1'b1;
        commanded[a] <= rf_reset_index;
      end else if (issue & (stage_antenna[15] == 2'(a))) begin
        tracking[a] <= 1'b0;
        commanded[a] <= issued_index;
      end else if (tracking[a]) begin
        commanded[a] <= rf_reset_index;
      end
    end

    logic landing_clk;

    clock_gate landing_gate (
      .clk(clk),
      .enable(issue & (stage_antenna[15] == 2'(a))),
      .test_enable(scan_en),
      .gated_clk(landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      last_landing[a] <= landing;
    end
  end

  assign gain_commanded = commanded;
endmodule
