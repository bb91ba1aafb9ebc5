module group_check #(
  parameter int WIDTH = 30
) (
  input  logic [2:0][WIDTH-1:0] rows
);

  logic [1:0][WIDTH-1:0] parts;

  carry_save_adder #(
    .ROWS(3),
    .WIDTH(WIDTH)
  ) u_group (
    .rows(rows),
    .reduced(parts)
  );

  always_comb begin
    assert (WIDTH'(parts[0] + parts[1]) == WIDTH'(rows[0] + rows[1] + rows[2]));
  end
endmodule
