module sync_cell #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  if (CLEAR) begin : cleared
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        first_stage <= '0;
        second_stage <= '0;
      end else begin
        first_stage <= async_in;
        second_stage <= first_stage;
      end
    end
  end else begin : plain
    // the clear pin is only wired on the cleared variant
    logic unused_clear_n;
    assign unused_clear_n = clear_n;

    always_ff @(posedge clk) begin
      first_stage <= async_in;
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
