module freq_loop (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic [3:0] port_reset,
  input  logic strobe,
  input  logic err_valid,
  input  logic [2:0] err_stream,
  input  logic [15:0] err_value,
  input  logic [7:0][23:0] freq_offset,
  input  logic [3:0] kp,
  input  logic [3:0] ki,
  output logic [7:0][23:0] freq_word,
  output logic [7:0][23:0] freq_integrator
);

  localparam int STREAMS = 8;

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -25'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // steps after the strobe: offset sum, a wait, then the word at the fourth edge, which lanes
  // read from the third cycle after a grant, so that a sample granted at the strobe edge still
  // takes the earlier word; strobes must come at least four cycles apart
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step <= '0;
    end else begin
      step <= {step[1:0], strobe};
    end
  end

  // a report is kept shifted by both gains, which one shifter pair serves as it is written
  logic signed [15:0] report_integral;
  logic signed [15:0] report_proportional;

  assign report_integral = signed'(err_value) >>> ki;
  assign report_proportional = signed'(err_value) >>> kp;

  typedef logic signed [15:0] report_t;
  typedef logic signed [23:0] word_t;

  logic [STREAMS-1:0] reported;
  report_t [STREAMS-1:0] integral;
  report_t [STREAMS-1:0] proportional;
  report_t [STREAMS-1:0] proportional_used;
  word_t [STREAMS-1:0] integrator;
  logic signed [23:0] offset [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic written;
    assign written = err_valid & (err_stream == 3'(s));

    // a report written in the strobe cycle is kept for the next strobe
    always_ff @(posedge clk) begin
      if (port_reset[s/2]) begin
        reported[s] <= 1'b0;
      end else if (written) begin
        reported[s] <= 1'b1;
      end else if (strobe) begin
        reported[s] <= 1'b0;
      end
    end

    logic [1:0] report_clk;
    logic       integrator_clk;
    logic       used_clk;
    logic       word_clk;

    for (genvar part = 0; part < 2; part++) begin : g_gate
      clock_gate report_gate (
        .clk(clk),
        .enable(written),
        .test_enable(scan_en),
        .gated_clk(report_clk[part])
      );
    end

    always_ff @(posedge report_clk[0]) begin
      integral[s] <= report_integral;
    end

    always_ff @(posedge report_clk[1]) begin
      proportional[s] <= report_proportional;
    end

    // integrator at the strobe
    clock_gate integrator_gate (
      .clk(clk),
      .enable(port_reset[s/2] | (strobe & reported[s])),
      .test_enable(scan_en),
      .gated_clk(integrator_clk)
    );

    always_ff @(posedge integrator_clk) begin
      if (port_reset[s/2]) begin
        integrator[s] <= '0;
      end else begin
        integrator[s] <= saturate24(25'(integrator[s]) + 25'(integral[s]));
      end
    end

    clock_gate used_gate (
      .clk(clk),
      .enable(strobe),
      .test_enable(scan_en),
      .gated_clk(used_clk)
    );

    always_ff @(posedge used_clk) begin
      proportional_used[s] <= reported[s] ? proportional[s] : 16'sd0;
    end

    // the offset register holds the offset through the strobe, so that a write at the strobe edge
    // waits for the next strobe, and then the offset sum, so that the word changes once
    always_ff @(posedge clk) begin
      if (step[0]) begin
        offset[s] <= saturate24(25'(offset[s]) + 25'(integrator[s]));
      end else if (~(strobe | step[1])) begin
        offset[s] <= freq_offset[s];
      end
    end

    clock_gate word_gate (
      .clk(clk),
      .enable(step[2]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      freq_word[s] <= saturate24(25'(offset[s]) + 25'(proportional_used[s]));
    end

    assign freq_integrator[s] = integrator[s];
  end
endmodule
