module dc_remove #(
  parameter int PORTS = 2,
  localparam int STREAMS = 2 * PORTS,
  localparam int TAG = $clog2(STREAMS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [STREAMS-1:0] stream_reset,
  input  logic [PORTS-1:0][TAG-1:0] head_stream,
  input  logic [PORTS-1:0] grant,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [TAG-1:0] sum_stream,
  input  logic write_valid,
  input  logic [TAG-1:0] write_stream,
  input  logic dc_en,
  input  logic [3:0] dc_shift,
  output logic signed [12:0] y_i,
  output logic signed [12:0] y_q
);

  typedef logic signed [23:0] accumulator_t;

  logic [3:0] shift;
  accumulator_t [STREAMS-1:0] accumulator_i;
  accumulator_t [STREAMS-1:0] accumulator_q;
  logic signed [19:0] estimate_i;
  logic signed [19:0] estimate_q;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  function automatic logic signed [12:0] saturate13(input logic signed [20:0] value);
    if (value > 21'sd4095) begin
      return 13'sd4095;
    end
    if (value < -21'sd4096) begin
      return -13'sd4096;
    end
    return value[12:0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -25'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  always_comb begin
    if (dc_shift < 4'd4) begin
      shift = 4'd0;
    end else if (dc_shift > 4'd12) begin
      shift = 4'd8;
    end else begin
      shift = dc_shift - 4'd4;
    end
  end

  // estimate of each port's head stream, taken with the grant
  logic signed [19:0] head_estimate_i [PORTS];
  logic signed [19:0] head_estimate_q [PORTS];
  logic signed [19:0] granted_estimate_i;
  logic signed [19:0] granted_estimate_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    assign head_estimate_i[p] = 20'(accumulator_i[head_stream[p]] >>> 4) >>> shift;
    assign head_estimate_q[p] = 20'(accumulator_q[head_stream[p]] >>> 4) >>> shift;
  end

  always_comb begin
    granted_estimate_i = head_estimate_i[0];
    granted_estimate_q = head_estimate_q[0];
    for (int p = 1; p < PORTS; p++) begin
      if (grant[p]) begin
        granted_estimate_i = head_estimate_i[p];
        granted_estimate_q = head_estimate_q[p];
      end
    end
  end

  logic [1:0] estimate_clk;

  for (genvar part = 0; part < 2; part++) begin : g_estimate_gate
    clock_gate estimate_gate (
      .clk(clk),
      .enable(|grant),
      .test_enable(scan_en),
      .gated_clk(estimate_clk[part])
    );
  end

  always_ff @(posedge estimate_clk[0]) begin
    estimate_i <= granted_estimate_i;
  end

  always_ff @(posedge estimate_clk[1]) begin
    estimate_q <= granted_estimate_q;
  end

  // corrected sample
  always_ff @(posedge clk) begin
    y_i <= saturate13(21'(sample_i) - 21'(estimate_i));
    y_q <= saturate13(21'(sample_q) - 21'(estimate_q));
  end

  // estimate update, summed one cycle and written the next
  always_ff @(posedge clk) begin
    sum_i <= 25'(accumulator_i[sum_stream]) + 25'(y_i);
    sum_q <= 25'(accumulator_q[sum_stream]) + 25'(y_q);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       load;
    logic [1:0] accumulator_clk;

    assign load = stream_reset[s] | (write_valid & dc_en & (write_stream == TAG'(s)));

    for (genvar part = 0; part < 2; part++) begin : g_gate
      clock_gate accumulator_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk[part])
      );
    end

    always_ff @(posedge accumulator_clk[0]) begin
      accumulator_i[s] <= stream_reset[s] ? '0 : saturate24(sum_i);
    end

    always_ff @(posedge accumulator_clk[1]) begin
      accumulator_q[s] <= stream_reset[s] ? '0 : saturate24(sum_q);
    end
  end
endmodule
