// iq_correct, real part of y + w * conj(y)
module iq_real (
  input  logic signed [15:0] weight_real,
  input  logic signed [15:0] weight_imag,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  output logic [29:0] total
);

  localparam int CORRECTION_ROWS = arithmetic_pkg::booth_rows(13);

  logic [2*CORRECTION_ROWS:0][29:0] rows;
  logic [1:0][29:0] parts;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13),
    .ADDEND(30'(-(31'sd1 <<< 26)))
  ) u_real_by_i (
    .multiplicand(weight_real),
    .multiplier(y_i),
    .negate(1'b0),
    .rows(rows[CORRECTION_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13)
  ) u_imag_by_q (
    .multiplicand(weight_imag),
    .multiplier(y_q),
    .negate(1'b0),
    .rows(rows[2*CORRECTION_ROWS-1:CORRECTION_ROWS])
  );

  assign rows[2*CORRECTION_ROWS] = 30'({~y_i[12], y_i[11:0]}) << 14;

  carry_save_adder #(
    .ROWS(2 * CORRECTION_ROWS + 1),
    .WIDTH(30)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1];
endmodule

// iq_correct, imaginary part of y + w * conj(y)
module iq_imag (
  input  logic signed [15:0] weight_real,
  input  logic signed [15:0] weight_imag,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  output logic [29:0] total
);

  localparam int CORRECTION_ROWS = arithmetic_pkg::booth_rows(13);

  logic [2*CORRECTION_ROWS:0][29:0] rows;
  logic [1:0][29:0] parts;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13),
    .ADDEND(30'(-(31'sd1 <<< 26)))
  ) u_imag_by_i (
    .multiplicand(weight_imag),
    .multiplier(y_i),
    .negate(1'b0),
    .rows(rows[CORRECTION_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13)
  ) u_real_by_q (
    .multiplicand(~weight_real),
    .multiplier(y_q),
    .negate(1'b1),
    .rows(rows[2*CORRECTION_ROWS-1:CORRECTION_ROWS])
  );

  assign rows[2*CORRECTION_ROWS] = 30'({~y_q[12], y_q[11:0]}) << 14;

  carry_save_adder #(
    .ROWS(2 * CORRECTION_ROWS + 1),
    .WIDTH(30)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1];
endmodule

// iq_correct, circularity term zI^2 - zQ^2
module iq_difference (
  input  logic signed [14:0] plus,
  input  logic signed [14:0] minus,
  output logic [27:0] total
);

  localparam int DIFFERENCE_ROWS = arithmetic_pkg::booth_rows(15);

  logic [DIFFERENCE_ROWS-1:0][27:0] rows;
  logic [1:0][27:0] parts;

  partial_products #(
    .WIDTH(28),
    .MULTIPLICAND_WIDTH(15),
    .MULTIPLIER_WIDTH(15)
  ) u_difference (
    .multiplicand(plus),
    .multiplier(minus),
    .negate(1'b0),
    .rows(rows)
  );

  carry_save_adder #(
    .ROWS(DIFFERENCE_ROWS),
    .WIDTH(28)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1];
endmodule

// iq_correct, circularity term 2 zI zQ
module iq_product (
  input  logic signed [13:0] held_i,
  input  logic signed [13:0] held_q,
  output logic [28:0] total
);

  localparam int PRODUCT_ROWS = arithmetic_pkg::booth_rows(14);

  logic [PRODUCT_ROWS-1:0][28:0] rows;
  logic [1:0][28:0] parts;

  partial_products #(
    .WIDTH(29),
    .MULTIPLICAND_WIDTH(14),
    .MULTIPLIER_WIDTH(14),
    .SHIFT(1)
  ) u_product (
    .multiplicand(held_i),
    .multiplier(held_q),
    .negate(1'b0),
    .rows(rows)
  );

  carry_save_adder #(
    .ROWS(PRODUCT_ROWS),
    .WIDTH(29)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1];
endmodule

// nco_derotate, real part of z (c - j s)
module nco_real (
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic cosine_negative,
  input  logic sine_negative,
  input  logic signed [13:0] z_i,
  input  logic signed [13:0] z_q,
  output logic [29:0] total
);

  localparam int PRODUCT_ROWS = arithmetic_pkg::booth_rows(14);

  logic [2*PRODUCT_ROWS-1:0][29:0] rows;
  logic [2:0][29:0] parts;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14),
    .ADDEND(30'd16384)
  ) u_cosine_by_i (
    .multiplicand(cosine),
    .multiplier(z_i),
    .negate(cosine_negative),
    .rows(rows[PRODUCT_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14)
  ) u_sine_by_q (
    .multiplicand(sine),
    .multiplier(z_q),
    .negate(sine_negative),
    .rows(rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS])
  );

  carry_save_adder #(
    .ROWS(2 * PRODUCT_ROWS),
    .WIDTH(30),
    .OUTPUTS(3)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1] + parts[2];
endmodule

// nco_derotate, imaginary part of z (c - j s)
module nco_imag (
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine_negated,
  input  logic cosine_negative,
  input  logic sine_negative,
  input  logic signed [13:0] z_i,
  input  logic signed [13:0] z_q,
  output logic [29:0] total
);

  localparam int PRODUCT_ROWS = arithmetic_pkg::booth_rows(14);

  logic [2*PRODUCT_ROWS-1:0][29:0] rows;
  logic [2:0][29:0] parts;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14),
    .ADDEND(30'd16384)
  ) u_cosine_by_q (
    .multiplicand(cosine),
    .multiplier(z_q),
    .negate(cosine_negative),
    .rows(rows[PRODUCT_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(14)
  ) u_sine_by_i (
    .multiplicand(sine_negated),
    .multiplier(z_i),
    .negate(~sine_negative),
    .rows(rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS])
  );

  carry_save_adder #(
    .ROWS(2 * PRODUCT_ROWS),
    .WIDTH(30),
    .OUTPUTS(3)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1] + parts[2];
endmodule

// digital_gain, either of u_scale_i and u_scale_q
module gain_scale (
  input  logic signed [15:0] gain,
  input  logic signed [14:0] value,
  output logic [29:0] total
);

  localparam int SCALE_ROWS = arithmetic_pkg::booth_rows(15);

  logic [SCALE_ROWS-1:0][29:0] rows;
  logic [1:0][29:0] parts;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(15),
    .ADDEND(30'd2048)
  ) u_scale (
    .multiplicand(gain),
    .multiplier(value),
    .negate(1'b0),
    .rows(rows)
  );

  carry_save_adder #(
    .ROWS(SCALE_ROWS),
    .WIDTH(30)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1];
endmodule

// power_detect, y_i^2 + y_q^2
module power_squares (
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  output logic [25:0] total
);

  localparam int SQUARE_ROWS = arithmetic_pkg::square_rows(13, 26);

  logic [2*SQUARE_ROWS-1:0][25:0] rows;
  logic [2:0][25:0] parts;

  square_products #(
    .WIDTH(26),
    .INPUT_WIDTH(13)
  ) u_square_i (
    .value(y_i),
    .rows(rows[SQUARE_ROWS-1:0])
  );

  square_products #(
    .WIDTH(26),
    .INPUT_WIDTH(13)
  ) u_square_q (
    .value(y_q),
    .rows(rows[2*SQUARE_ROWS-1:SQUARE_ROWS])
  );

  carry_save_adder #(
    .ROWS(2 * SQUARE_ROWS),
    .WIDTH(26),
    .OUTPUTS(3)
  ) u_sum (
    .rows(rows),
    .reduced(parts)
  );

  assign total = parts[0] + parts[1] + parts[2];
endmodule
