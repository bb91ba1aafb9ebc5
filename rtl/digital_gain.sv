module digital_gain #(
  parameter int PORTS = 2,
  parameter int ANTENNA_BASE = 0,
  localparam int STREAMS = 2 * PORTS,
  localparam int TAG = $clog2(STREAMS),
  localparam int ANTENNA_BITS = (PORTS > 1) ? $clog2(PORTS) : 1
) (
  input  logic clk,
  input  logic core_reset,
  input  logic [PORTS-1:0] port_reset,
  input  logic sample_valid,
  input  logic [TAG-1:0] sample_stream,
  input  logic [15:0] sample_index,
  input  logic signed [14:0] v_i,
  input  logic signed [14:0] v_q,
  input  logic gain_valid,
  input  logic [1:0] gain_antenna,
  input  logic [4:0] gain_index,
  input  logic [15:0] gain_sample,
  output logic out_valid,
  output logic [TAG-1:0] out_stream,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic [PORTS-1:0][4:0] gain_applied,
  output logic [PORTS-1:0][15:0] landing
);

  localparam logic [4:0] UNITY_INDEX = 5'd16;

  function automatic logic [14:0] gain_of(input logic [4:0] index);
    case (index)
      5'd0: return 15'd25844;
      5'd1: return 15'd23034;
      5'd2: return 15'd20529;
      5'd3: return 15'd18296;
      5'd4: return 15'd16306;
      5'd5: return 15'd14533;
      5'd6: return 15'd12953;
      5'd7: return 15'd11544;
      5'd8: return 15'd10289;
      5'd9: return 15'd9170;
      5'd10: return 15'd8173;
      5'd11: return 15'd7284;
      5'd12: return 15'd6492;
      5'd13: return 15'd5786;
      5'd14: return 15'd5157;
      5'd15: return 15'd4596;
      5'd16: return 15'd4096;
      5'd17: return 15'd3651;
      5'd18: return 15'd3254;
      5'd19: return 15'd2900;
      5'd20: return 15'd2584;
      5'd21: return 15'd2303;
      5'd22: return 15'd2053;
      5'd23: return 15'd1830;
      5'd24: return 15'd1631;
      5'd25: return 15'd1453;
      5'd26: return 15'd1295;
      5'd27: return 15'd1154;
      5'd28: return 15'd1029;
      5'd29: return 15'd917;
      5'd30: return 15'd817;
      5'd31: return 15'd728;
    endcase
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // gain words per antenna, head first
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0] tail_valid;
  logic [PORTS-1:0][4:0] head_index;
  logic [PORTS-1:0][15:0] head_landing;
  logic [PORTS-1:0][4:0] tail_index;
  logic [PORTS-1:0][15:0] tail_landing;
  logic [PORTS-1:0][4:0] applied;
  logic [PORTS-1:0] push;
  logic [PORTS-1:0] pop;
  logic [ANTENNA_BITS-1:0] antenna;
  logic lands;
  logic [4:0] index;

  if (PORTS == 1) begin : g_single
    assign antenna = 1'b0;
  end else begin : g_pair
    assign antenna = sample_stream[TAG-1:1];
  end

  // a sample at or after the head's landing index takes its RF index
  assign lands = head_valid[antenna] & (16'(sample_index - head_landing[antenna]) < 16'h8000);
  assign index = lands ? head_index[antenna] : applied[antenna];

  for (genvar p = 0; p < PORTS; p++) begin : g_antenna
    assign push[p] = gain_valid & (gain_antenna == 2'(ANTENNA_BASE + p));
    assign pop[p] = sample_valid & lands & (antenna == ANTENNA_BITS'(p));

    always_ff @(posedge clk) begin
      if (port_reset[p]) begin
        head_valid[p] <= 1'b0;
        tail_valid[p] <= 1'b0;
        applied[p] <= UNITY_INDEX;
      end else begin
        head_valid[p] <= (pop[p] ? tail_valid[p] : head_valid[p]) | push[p];
        tail_valid[p] <= (~pop[p] & tail_valid[p]) | (push[p] & (pop[p] ? tail_valid[p] : head_valid[p]));
        if (pop[p]) begin
          applied[p] <= head_index[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop[p] & tail_valid[p]) begin
        head_index[p] <= tail_index[p];
        head_landing[p] <= tail_landing[p];
      end else if (push[p] & (pop[p] | ~head_valid[p])) begin
        head_index[p] <= gain_index;
        head_landing[p] <= gain_sample;
      end
      if (push[p]) begin
        tail_index[p] <= gain_index;
        tail_landing[p] <= gain_sample;
      end
    end
  end

  assign gain_applied = applied;
  assign landing = head_landing;

  // scale by the gain, rounding at bit 11
  logic [2:0] stage_valid;
  logic [2:0][TAG-1:0] stage_stream;
  logic signed [14:0] value_i;
  logic signed [14:0] value_q;
  logic signed [15:0] gain;
  localparam int SCALE_ROWS = arithmetic_pkg::booth_rows(15);

  logic [SCALE_ROWS-1:0][29:0] rows_i;
  logic [SCALE_ROWS-1:0][29:0] rows_q;
  logic [1:0][29:0] reduced_i;
  logic [1:0][29:0] reduced_q;
  logic [29:0] scaled_sum_i;
  logic [29:0] scaled_carry_i;
  logic [29:0] scaled_sum_q;
  logic [29:0] scaled_carry_q;

  always_ff @(posedge clk) begin
    value_i <= v_i;
    value_q <= v_q;
    gain <= 16'(gain_of(index));
  end

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(15),
    .ADDEND(30'd2048)
  ) u_scale_i (
    .multiplicand(gain),
    .multiplier(value_i),
    .negate(1'b0),
    .rows(rows_i)
  );

  partial_products #(
    .WIDTH(30),
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(15),
    .ADDEND(30'd2048)
  ) u_scale_q (
    .multiplicand(gain),
    .multiplier(value_q),
    .negate(1'b0),
    .rows(rows_q)
  );

  carry_save_adder #(
    .ROWS(SCALE_ROWS),
    .WIDTH(30)
  ) u_sum_i (
    .rows(rows_i),
    .reduced(reduced_i)
  );

  carry_save_adder #(
    .ROWS(SCALE_ROWS),
    .WIDTH(30)
  ) u_sum_q (
    .rows(rows_q),
    .reduced(reduced_q)
  );

  always_ff @(posedge clk) begin
    scaled_sum_i <= reduced_i[0];
    scaled_carry_i <= reduced_i[1];
    scaled_sum_q <= reduced_q[0];
    scaled_carry_q <= reduced_q[1];
    out_i <= saturate16(18'((scaled_sum_i + scaled_carry_i) >> 12));
    out_q <= saturate16(18'((scaled_sum_q + scaled_carry_q) >> 12));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_stream <= {stage_stream[1:0], sample_stream};
  end

  assign out_valid = stage_valid[2];
  assign out_stream = stage_stream[2];
endmodule
