package arithmetic_pkg;

  // rows of partial_products: one for each radix-4 digit and the constant row
  function automatic int booth_rows(int multiplier_width);
    return (multiplier_width + 1) / 2 + 1;
  endfunction

endpackage
