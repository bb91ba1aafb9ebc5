(* keep_hierarchy = 0 *)
module square_products #(
  parameter int WIDTH = 26,
  parameter int INPUT_WIDTH = 13,
  localparam int ROWS = arithmetic_pkg::square_rows(INPUT_WIDTH, WIDTH)
) (
  input  logic signed [INPUT_WIDTH-1:0] value,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int N = INPUT_WIDTH;
  localparam logic [127:0] CONSTANT = arithmetic_pkg::square_constant(N);

  // each column holds its square bit, then its bit pairs, then its constant bit
  for (genvar c = 0; c < WIDTH; c++) begin : g_column
    localparam int DIAGONALS = arithmetic_pkg::square_diagonals(N, c);
    localparam int PAIRS = arithmetic_pkg::square_pairs(N, c);
    localparam int FIRST = arithmetic_pkg::square_first_pair(N, c);

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (r < DIAGONALS) begin : g_square
        assign rows[r][c] = value[c/2];
      end else if (r < DIAGONALS + PAIRS && c - FIRST - (r - DIAGONALS) == N) begin : g_sign_pair
        assign rows[r][c] = ~(value[FIRST+r-DIAGONALS] & value[N-1]);
      end else if (r < DIAGONALS + PAIRS) begin : g_pair
        assign rows[r][c] = value[FIRST+r-DIAGONALS] & value[c-1-FIRST-(r-DIAGONALS)];
      end else if (r == DIAGONALS + PAIRS) begin : g_constant
        assign rows[r][c] = CONSTANT[c];
      end else begin : g_empty
        assign rows[r][c] = 1'b0;
      end
    end
  end
endmodule
