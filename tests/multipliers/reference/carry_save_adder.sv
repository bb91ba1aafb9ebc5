module carry_save_adder #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = levels();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  // each level turns every three rows into a sum row and a carry row
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign tree[l+1][2*g] = a ^ b ^ c;
      assign tree[l+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_rest
      if (r < COUNT - GROUPS) begin : g_pass
        assign tree[l+1][r] = tree[l][r+GROUPS];
      end else begin : g_empty
        assign tree[l+1][r] = '0;
      end
    end
  end

  assign reduced = tree[LEVELS][OUTPUTS-1:0];
endmodule
