module iq_correct #(
  parameter int STREAMS = 4,
  localparam int TAG = $clog2(STREAMS)
) (
  input  logic clk,
  input  logic core_reset,
  input  logic [STREAMS-1:0] stream_reset,
  input  logic [TAG-1:0] select_stream,
  input  logic count_valid,
  input  logic [TAG-1:0] count_stream,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  input  logic [TAG-1:0] read_stream,
  input  logic statistic_valid,
  input  logic [TAG-1:0] statistic_stream,
  input  logic iq_en,
  input  logic [3:0] iq_log2,
  input  logic [4:0] iq_mu,
  output logic signed [13:0] z_i,
  output logic signed [13:0] z_q,
  output logic [STREAMS-1:0][31:0] coefficient
);

  function automatic logic signed [13:0] saturate14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'sd8191;
    end
    if (value < -16'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sd32767;
    end
    if (value < -33'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic [3:0] block_log2;
  logic [4:0] step_shift;
  logic [9:0] block_mask;

  always_comb begin
    if (iq_log2 < 4'd4) begin
      block_log2 = 4'd4;
    end else if (iq_log2 > 4'd10) begin
      block_log2 = 4'd10;
    end else begin
      block_log2 = iq_log2;
    end
    if (iq_mu < 5'd8) begin
      step_shift = 5'd8;
    end else begin
      step_shift = iq_mu;
    end
  end

  assign block_mask = 10'((11'd1 << block_log2) - 11'd1);

  // position in the block, read with the sample and advanced one cycle later
  logic [9:0] sample_count [STREAMS];
  logic [9:0] position;
  logic switching;
  logic counted_switching;
  logic [6:1] block_end;
  logic signed [15:0] applied_real [STREAMS];
  logic signed [15:0] applied_imag [STREAMS];
  logic signed [15:0] next_real [STREAMS];
  logic signed [15:0] next_imag [STREAMS];
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;

  assign position = sample_count[select_stream] & block_mask;
  assign switching = position == 10'd3;

  // the fourth sample after a block end takes the new coefficient as it is committed
  always_ff @(posedge clk) begin
    weight_real <= switching ? next_real[select_stream] : applied_real[select_stream];
    weight_imag <= switching ? next_imag[select_stream] : applied_imag[select_stream];
    counted_switching <= switching;
    block_end <= {block_end[5:1], position == block_mask};
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_count
    always_ff @(posedge clk) begin
      if (stream_reset[s]) begin
        sample_count[s] <= '0;
        applied_real[s] <= '0;
        applied_imag[s] <= '0;
      end else if (count_valid & (count_stream == TAG'(s))) begin
        sample_count[s] <= sample_count[s] + 10'd1;
        if (counted_switching) begin
          applied_real[s] <= next_real[s];
          applied_imag[s] <= next_imag[s];
        end
      end
    end
  end

  // correction z = y + w * conj(y), with y moved up by 14 into the sums
  localparam int CORRECTION_ROWS = arithmetic_pkg::booth_rows(13);

  logic [2*CORRECTION_ROWS:0][29:0] real_rows;
  logic [2*CORRECTION_ROWS:0][29:0] imag_rows;
  logic [1:0][29:0] real_parts;
  logic [1:0][29:0] imag_parts;
  logic [1:0][29:0] corrected_real;
  logic [1:0][29:0] corrected_imag;

  // the y rows drop their sign extension, and the 2^26 that this takes off is in the addend
  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13),
    .ADDEND(30'(-(31'sd1 <<< 26)))
  ) u_real_by_i (
    .multiplicand(weight_real),
    .multiplier(y_i),
    .negate(1'b0),
    .rows(real_rows[CORRECTION_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13)
  ) u_imag_by_q (
    .multiplicand(weight_imag),
    .multiplier(y_q),
    .negate(1'b0),
    .rows(real_rows[2*CORRECTION_ROWS-1:CORRECTION_ROWS])
  );

  assign real_rows[2*CORRECTION_ROWS] = 30'({~y_i[12], y_i[11:0]}) << 14;

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13),
    .ADDEND(30'(-(31'sd1 <<< 26)))
  ) u_imag_by_i (
    .multiplicand(weight_imag),
    .multiplier(y_i),
    .negate(1'b0),
    .rows(imag_rows[CORRECTION_ROWS-1:0])
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(13)
  ) u_real_by_q (
    .multiplicand(~weight_real),
    .multiplier(y_q),
    .negate(1'b1),
    .rows(imag_rows[2*CORRECTION_ROWS-1:CORRECTION_ROWS])
  );

  assign imag_rows[2*CORRECTION_ROWS] = 30'({~y_q[12], y_q[11:0]}) << 14;

  carry_save_adder #(
    .ROWS(2 * CORRECTION_ROWS + 1),
    .WIDTH(30)
  ) u_real_sum (
    .rows(real_rows),
    .reduced(real_parts)
  );

  carry_save_adder #(
    .ROWS(2 * CORRECTION_ROWS + 1),
    .WIDTH(30)
  ) u_imag_sum (
    .rows(imag_rows),
    .reduced(imag_parts)
  );

  always_ff @(posedge clk) begin
    corrected_real <= real_parts;
    corrected_imag <= imag_parts;
    z_i <= saturate14(16'((corrected_real[0] + corrected_real[1]) >> 14));
    z_q <= saturate14(16'((corrected_imag[0] + corrected_imag[1]) >> 14));
  end

  // circularity terms zI^2 - zQ^2 = (zI + zQ)(zI - zQ) and 2 zI zQ
  logic signed [14:0] plus;
  logic signed [14:0] minus;
  logic signed [13:0] held_i;
  logic signed [13:0] held_q;
  localparam int DIFFERENCE_ROWS = arithmetic_pkg::booth_rows(15);
  localparam int PRODUCT_ROWS = arithmetic_pkg::booth_rows(14);

  logic [DIFFERENCE_ROWS-1:0][27:0] difference_rows;
  logic [PRODUCT_ROWS-1:0][28:0] product_rows;
  logic [1:0][27:0] difference;
  logic [1:0][28:0] product;
  logic [27:0] term_real_sum;
  logic [27:0] term_real_carry;
  logic [28:0] term_imag_sum;
  logic [28:0] term_imag_carry;
  logic signed [27:0] term_real;
  logic signed [28:0] term_imag;

  always_ff @(posedge clk) begin
    plus <= 15'(z_i) + 15'(z_q);
    minus <= 15'(z_i) - 15'(z_q);
    held_i <= z_i;
    held_q <= z_q;
  end

  partial_products #(
    .WIDTH(28),
    .MULTIPLICAND_WIDTH(15),
    .MULTIPLIER_WIDTH(15)
  ) u_difference (
    .multiplicand(plus),
    .multiplier(minus),
    .negate(1'b0),
    .rows(difference_rows)
  );

  partial_products #(
    .WIDTH(29),
    .MULTIPLICAND_WIDTH(14),
    .MULTIPLIER_WIDTH(14),
    .SHIFT(1)
  ) u_product (
    .multiplicand(held_i),
    .multiplier(held_q),
    .negate(1'b0),
    .rows(product_rows)
  );

  carry_save_adder #(
    .ROWS(DIFFERENCE_ROWS),
    .WIDTH(28)
  ) u_difference_sum (
    .rows(difference_rows),
    .reduced(difference)
  );

  carry_save_adder #(
    .ROWS(PRODUCT_ROWS),
    .WIDTH(29)
  ) u_product_sum (
    .rows(product_rows),
    .reduced(product)
  );

  always_ff @(posedge clk) begin
    term_real_sum <= difference[0];
    term_real_carry <= difference[1];
    term_imag_sum <= product[0];
    term_imag_carry <= product[1];
    term_real <= term_real_sum + term_real_carry;
    term_imag <= term_imag_sum + term_imag_carry;
  end

  // statistic over the block, read one cycle ahead, summed, and written the next cycle
  logic signed [39:0] statistic_real [STREAMS];
  logic signed [39:0] statistic_imag [STREAMS];
  logic signed [39:0] read_real;
  logic signed [39:0] read_imag;
  logic signed [39:0] total_real;
  logic signed [39:0] total_imag;
  logic total_valid;
  logic [TAG-1:0] total_stream;
  logic total_end;

  always_ff @(posedge clk) begin
    read_real <= statistic_real[read_stream];
    read_imag <= statistic_imag[read_stream];
    total_real <= read_real + 40'(term_real);
    total_imag <= read_imag + 40'(term_imag);
    total_stream <= statistic_stream;
    total_end <= block_end[6];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= statistic_valid;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_statistic
    always_ff @(posedge clk) begin
      if (stream_reset[s]) begin
        statistic_real[s] <= '0;
        statistic_imag[s] <= '0;
      end else if (total_valid & (total_stream == TAG'(s))) begin
        if (total_end) begin
          statistic_real[s] <= '0;
          statistic_imag[s] <= '0;
        end else if (iq_en) begin
          statistic_real[s] <= total_real;
          statistic_imag[s] <= total_imag;
        end
      end
    end
  end

  // coefficient update w = sat16(w - (s >>> mu)) over three cycles
  logic [1:0] update_valid;
  logic [1:0][TAG-1:0] update_stream;
  logic signed [31:0] step_real;
  logic signed [31:0] step_imag;
  logic signed [15:0] current_real;
  logic signed [15:0] current_imag;
  logic signed [32:0] descent_real;
  logic signed [32:0] descent_imag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[0], total_valid & total_end & iq_en};
    end
  end

  always_ff @(posedge clk) begin
    update_stream <= {update_stream[0], total_stream};
    step_real <= 32'(total_real >>> step_shift);
    step_imag <= 32'(total_imag >>> step_shift);
    current_real <= next_real[total_stream];
    current_imag <= next_imag[total_stream];
    descent_real <= 33'(current_real) - 33'(step_real);
    descent_imag <= 33'(current_imag) - 33'(step_imag);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_update
    always_ff @(posedge clk) begin
      if (stream_reset[s]) begin
        next_real[s] <= '0;
        next_imag[s] <= '0;
      end else if (update_valid[1] & (update_stream[1] == TAG'(s))) begin
        next_real[s] <= saturate16(descent_real);
        next_imag[s] <= saturate16(descent_imag);
      end
    end

    assign coefficient[s] = {next_imag[s], next_real[s]};
  end
endmodule
