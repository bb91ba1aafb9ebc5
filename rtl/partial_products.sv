(* keep_hierarchy = 0 *)
module partial_products #(
  parameter int WIDTH = 32,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int SHIFT = 0,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  localparam int ROWS = arithmetic_pkg::booth_rows(MULTIPLIER_WIDTH)
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0] multiplier,
  input  logic negate,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int N = MULTIPLICAND_WIDTH;
  localparam int M = MULTIPLIER_WIDTH;
  localparam int DIGITS = ROWS - 1;
  localparam int LAST = 2 * DIGITS - 2 + SHIFT;

  // rows carry no sign extension: a digit row {~s, low bits} is its signed value plus 2^N,
  // and the sum of those offsets, with the addend, is the constant of the last row
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (N + 2 * k + SHIFT));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();
  localparam logic [WIDTH-1:0] CARRIED = CONSTANT ^ (CONSTANT + (WIDTH'(1) << LAST));

  // for a negated product the multiplicand comes complemented and the product is
  // (multiplicand + 1) * multiplier, so the digits take the true multiplicand with their signs flipped
  logic [N-1:0] operand;
  logic [M+1:0] extended;
  logic [DIGITS-1:0] negative;

  assign operand = multiplicand ^ {N{negate}};
  assign extended = {multiplier[M-1], multiplier, 1'b0};

  // radix-4 digits -2..2, each complemented when negative, with its +1 in the next row
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] bits;
    logic one;
    logic two;
    logic [N:0] selected;
    logic [N:0] term;

    assign bits = extended[2*k+2:2*k];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative[k] = bits[2] ^ negate;
    assign selected = one ? {operand[N-1], operand} : two ? {operand, 1'b0} : '0;
    assign term = selected ^ {(N+1){negative[k]}};

    if (k == 0) begin : g_first
      assign rows[k] = WIDTH'({~term[N], term[N-1:0]}) << SHIFT;
    end else begin : g_next
      assign rows[k] = WIDTH'({~term[N], term[N-1:0], 1'b0, negative[k-1]}) << (2 * k - 2 + SHIFT);
    end
  end

  // the last digit's +1 is added to the constant, which only flips the bits it carries through
  assign rows[DIGITS] = CONSTANT ^ (CARRIED & {WIDTH{negative[DIGITS-1]}});
endmodule
