package arithmetic_pkg;

  // rows of partial_products: one for each radix-4 digit and the constant row
  function automatic int booth_rows(int multiplier_width);
    return (multiplier_width + 1) / 2 + 1;
  endfunction

  // folded square: x^2 is the sum of x_i 2^(2i) and of x_i x_j 2^(i+j+1) for i < j, and a pair
  // with the sign bit weighs negative, so it is written as ~(x_i x_s) less this constant
  function automatic logic [127:0] square_constant(int input_width);
    logic [127:0] total;
    total = '0;
    for (int i = 0; i < input_width - 1; i++) begin
      total = total - (128'(1) << (i + input_width));
    end
    return total;
  endfunction

  function automatic int square_diagonals(int input_width, int column);
    return (column % 2 == 0 && column / 2 < input_width) ? 1 : 0;
  endfunction

  // pairs x_i x_j (i < j) in the column i + j + 1, lowest i first
  function automatic int square_first_pair(int input_width, int column);
    return (column > input_width) ? column - input_width : 0;
  endfunction

  function automatic int square_pairs(int input_width, int column);
    int last;
    last = (column - 2) / 2;
    if (column < 2 || last < square_first_pair(input_width, column)) begin
      return 0;
    end
    return last - square_first_pair(input_width, column) + 1;
  endfunction

  function automatic int square_height(int input_width, int column);
    logic [127:0] constant;
    constant = square_constant(input_width);
    return square_diagonals(input_width, column) + square_pairs(input_width, column) + int'(constant[column]);
  endfunction

  // rows of square_products: the tallest column
  function automatic int square_rows(int input_width, int width);
    int rows;
    rows = 0;
    for (int column = 0; column < width; column++) begin
      if (square_height(input_width, column) > rows) begin
        rows = square_height(input_width, column);
      end
    end
    return rows;
  endfunction

endpackage
