module power_detect #(
  parameter int STREAMS = 4,
  localparam int TAG = $clog2(STREAMS)
) (
  input  logic clk,
  input  logic core_reset,
  input  logic [STREAMS-1:0] stream_reset,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  input  logic read_strobe,
  input  logic [TAG-1:0] read_stream,
  input  logic sample_valid,
  input  logic sample_strobe,
  input  logic [TAG-1:0] sample_stream,
  input  logic [15:0] sample_index,
  input  logic [12:0] win_len,
  output logic win_valid,
  output logic [TAG-1:0] win_stream,
  output logic [37:0] win_total,
  output logic [15:0] win_index
);

  // squares reduced to three rows, then to two and added the next cycle
  localparam int SQUARE_ROWS = arithmetic_pkg::square_rows(13, 26);

  logic [2*SQUARE_ROWS-1:0][25:0] square_rows;
  logic [2:0][25:0] square_parts;
  logic [2:0][25:0] parts;
  logic [1:0][25:0] folded;
  logic [25:0] power;

  square_products #(
    .WIDTH(26),
    .INPUT_WIDTH(13)
  ) u_square_i (
    .value(y_i),
    .rows(square_rows[SQUARE_ROWS-1:0])
  );

  square_products #(
    .WIDTH(26),
    .INPUT_WIDTH(13)
  ) u_square_q (
    .value(y_q),
    .rows(square_rows[2*SQUARE_ROWS-1:SQUARE_ROWS])
  );

  carry_save_adder #(
    .ROWS(2 * SQUARE_ROWS),
    .WIDTH(26),
    .OUTPUTS(3)
  ) u_squares (
    .rows(square_rows),
    .reduced(square_parts)
  );

  carry_save_adder #(
    .ROWS(3),
    .WIDTH(26)
  ) u_fold (
    .rows(parts),
    .reduced(folded)
  );

  always_ff @(posedge clk) begin
    parts <= square_parts;
    power <= folded[0] + folded[1];
  end

  // window accumulation, the stream's state read one cycle ahead
  logic [12:0] length;
  logic [11:0] remaining [STREAMS];
  logic [37:0] accumulator [STREAMS];
  logic [11:0] remaining_read;
  logic [37:0] accumulator_read;
  logic [37:0] total;
  logic open;

  always_comb begin
    if (win_len < 13'd16) begin
      length = 13'd16;
    end else if (win_len > 13'd4096) begin
      length = 13'd4096;
    end else begin
      length = win_len;
    end
  end

  always_ff @(posedge clk) begin
    remaining_read <= remaining[read_stream];
    accumulator_read <= read_strobe ? 38'd0 : accumulator[read_stream];
  end

  assign total = accumulator_read + 38'(power);
  assign open = remaining_read != 12'd0;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_ff @(posedge clk) begin
      if (stream_reset[s]) begin
        remaining[s] <= '0;
        accumulator[s] <= '0;
      end else if (sample_valid & (sample_stream == TAG'(s))) begin
        if (sample_strobe) begin
          remaining[s] <= 12'(length - 13'd1);
          accumulator[s] <= total;
        end else if (open) begin
          remaining[s] <= remaining_read - 12'd1;
          accumulator[s] <= total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= sample_valid & ~sample_strobe & (remaining_read == 12'd1);
    end
  end

  always_ff @(posedge clk) begin
    win_stream <= sample_stream;
    win_total <= total;
    win_index <= sample_index;
  end
endmodule
