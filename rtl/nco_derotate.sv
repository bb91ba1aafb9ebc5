module nco_derotate #(
  parameter int STREAMS = 4,
  localparam int TAG = $clog2(STREAMS)
) (
  input  logic clk,
  input  logic [STREAMS-1:0] stream_reset,
  input  logic [TAG-1:0] angle_stream,
  input  logic [TAG-1:0] read_stream,
  input  logic update_valid,
  input  logic update_strobe,
  input  logic [TAG-1:0] update_stream,
  input  logic [STREAMS-1:0][23:0] freq_word,
  input  logic signed [13:0] z_i,
  input  logic signed [13:0] z_q,
  output logic signed [14:0] v_i,
  output logic signed [14:0] v_q
);

  logic [23:0] phase [STREAMS];
  logic [23:0] frequency [STREAMS];
  logic [23:0] phase_read;
  logic [23:0] frequency_read;
  logic [23:0] word_read;
  logic [23:0] increment;
  logic [9:0] angle;

  // phase of the sample before its own update
  always_ff @(posedge clk) begin
    angle <= phase[angle_stream][23:14];
  end

  // phase update four cycles after the angle, from state read one cycle ahead
  always_ff @(posedge clk) begin
    phase_read <= phase[read_stream];
    frequency_read <= frequency[read_stream];
    word_read <= freq_word[read_stream];
  end

  assign increment = update_strobe ? word_read : frequency_read;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_ff @(posedge clk) begin
      if (stream_reset[s]) begin
        phase[s] <= '0;
        frequency[s] <= '0;
      end else if (update_valid & (update_stream == TAG'(s))) begin
        phase[s] <= phase_read + increment;
        if (update_strobe) begin
          frequency[s] <= word_read;
        end
      end
    end
  end

  // cosine and sine magnitudes by quadrant, with their signs applied in the products
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine_negated;
  logic sine_negative;
  logic cosine_negative;

  nco_table u_table (
    .k(angle[7:0]),
    .sine(table_sine),
    .cosine(table_cosine)
  );

  assign sine_magnitude = angle[8] ? table_cosine : table_sine;
  assign cosine_magnitude = angle[8] ? table_sine : table_cosine;

  // a negative factor is kept complemented, and the products add the multiplier once more
  always_ff @(posedge clk) begin
    sine <= {1'b0, sine_magnitude} ^ {16{angle[9]}};
    sine_negated <= {1'b0, sine_magnitude} ^ {16{~angle[9]}};
    cosine <= {1'b0, cosine_magnitude} ^ {16{angle[9] ^ angle[8]}};
    sine_negative <= angle[9];
    cosine_negative <= angle[9] ^ angle[8];
  end

  // multiply by c - j s, with the rounding constant 2^14 in the addend
  localparam int PRODUCT_ROWS = arithmetic_pkg::booth_rows(14);

  logic [2*PRODUCT_ROWS-1:0][29:0] real_rows;
  logic [2*PRODUCT_ROWS-1:0][29:0] imag_rows;
  logic [2:0][29:0] real_parts;
  logic [2:0][29:0] imag_parts;
  logic [2:0][29:0] rotated_real_parts;
  logic [2:0][29:0] rotated_imag_parts;
  logic [1:0][29:0] rotated_real;
  logic [1:0][29:0] rotated_imag;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14),
    .ADDEND(30'd16384)
  ) u_cosine_by_i (
    .multiplicand(cosine),
    .multiplier(z_i),
    .negate(cosine_negative),
    .rows(real_rows[PRODUCT_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14)
  ) u_sine_by_q (
    .multiplicand(sine),
    .multiplier(z_q),
    .negate(sine_negative),
    .rows(real_rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14),
    .ADDEND(30'd16384)
  ) u_cosine_by_q (
    .multiplicand(cosine),
    .multiplier(z_q),
    .negate(cosine_negative),
    .rows(imag_rows[PRODUCT_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14)
  ) u_sine_by_i (
    .multiplicand(sine_negated),
    .multiplier(z_i),
    .negate(~sine_negative),
    .rows(imag_rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS])
  );

  carry_save_adder #(
    .ROWS(2 * PRODUCT_ROWS),
    .WIDTH(30),
    .OUTPUTS(3)
  ) u_real_sum (
    .rows(real_rows),
    .reduced(real_parts)
  );

  carry_save_adder #(
    .ROWS(2 * PRODUCT_ROWS),
    .WIDTH(30),
    .OUTPUTS(3)
  ) u_imag_sum (
    .rows(imag_rows),
    .reduced(imag_parts)
  );

  carry_save_adder #(
    .ROWS(3),
    .WIDTH(30)
  ) u_real_fold (
    .rows(rotated_real_parts),
    .reduced(rotated_real)
  );

  carry_save_adder #(
    .ROWS(3),
    .WIDTH(30)
  ) u_imag_fold (
    .rows(rotated_imag_parts),
    .reduced(rotated_imag)
  );

  // |c| + |s| stays below 46342, so the rounded result always fits in 15 bits and sat15 never acts
  always_ff @(posedge clk) begin
    rotated_real_parts <= real_parts;
    rotated_imag_parts <= imag_parts;
    v_i <= 15'((rotated_real[0] + rotated_real[1]) >> 15);
    v_q <= 15'((rotated_imag[0] + rotated_imag[1]) >> 15);
  end
endmodule
