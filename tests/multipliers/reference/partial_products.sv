module partial_products #(
  parameter int WIDTH = 32,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int SHIFT = 0,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  localparam int ROWS = MULTIPLIER_WIDTH + 2
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0] multiplier,
  input  logic negate,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int N = MULTIPLICAND_WIDTH;
  localparam int M = MULTIPLIER_WIDTH;

  // rows carry no sign extension: each negative weight -x 2^p is written as ~x 2^p - 2^p,
  // and the sum of all the -2^p terms, with the addend, is the constant of the last row
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int j = 0; j < M - 1; j++) begin
      total = total - (WIDTH'(1) << (N - 1 + j + SHIFT));
    end
    total = total - (((WIDTH'(1) << (N - 1)) - WIDTH'(1)) << (M - 1 + SHIFT));
    total = total - (WIDTH'(1) << (M - 1 + SHIFT));
    return total;
  endfunction

  // for a negated product the multiplicand comes complemented, which is minus it less one,
  // and negate adds the multiplier once more in the row before the constant
  logic [N-1:0] operand;

  assign operand = multiplicand;

  for (genvar j = 0; j < M; j++) begin : g_row
    logic [N-1:0] selected;
    assign selected = multiplier[j] ? operand : '0;
    if (j == M - 1) begin : g_sign
      assign rows[j] = WIDTH'({selected[N-1], ~selected[N-2:0]}) << (j + SHIFT);
    end else begin : g_bit
      assign rows[j] = WIDTH'({~selected[N-1], selected[N-2:0]}) << (j + SHIFT);
    end
  end

  assign rows[M] = WIDTH'({~(negate & multiplier[M-1]), {(M-1){negate}} & multiplier[M-2:0]}) << SHIFT;
  assign rows[M+1] = constant_row();
endmodule
