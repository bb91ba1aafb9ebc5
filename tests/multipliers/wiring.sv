// the configurations against the units' own trees, with the operands forced inside the units
module wiring;

  localparam int DRAWS = 200;

  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;
  logic signed [12:0] y_i;
  logic signed [12:0] y_q;
  logic signed [14:0] plus;
  logic signed [14:0] minus;
  logic signed [13:0] held_i;
  logic signed [13:0] held_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] sine_negated;
  logic cosine_negative;
  logic sine_negative;
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;
  logic signed [15:0] gain;
  logic signed [14:0] value_i;
  logic signed [14:0] value_q;

  logic [29:0] iq_real_total;
  logic [29:0] iq_imag_total;
  logic [27:0] iq_difference_total;
  logic [28:0] iq_product_total;
  logic [29:0] nco_real_total;
  logic [29:0] nco_imag_total;
  logic [29:0] gain_i_total;
  logic [29:0] gain_q_total;
  logic [25:0] power_total;

  iq_correct u_iq_correct ();
  nco_derotate u_nco_derotate ();
  digital_gain u_digital_gain ();
  power_detect u_power_detect ();

  iq_real u_iq_real (.weight_real, .weight_imag, .y_i, .y_q, .total(iq_real_total));
  iq_imag u_iq_imag (.weight_real, .weight_imag, .y_i, .y_q, .total(iq_imag_total));
  iq_difference u_iq_difference (.plus, .minus, .total(iq_difference_total));
  iq_product u_iq_product (.held_i, .held_q, .total(iq_product_total));
  nco_real u_nco_real (.cosine, .sine, .cosine_negative, .sine_negative, .z_i, .z_q, .total(nco_real_total));
  nco_imag u_nco_imag (.cosine, .sine_negated, .cosine_negative, .sine_negative, .z_i, .z_q, .total(nco_imag_total));
  gain_scale u_gain_i (.gain, .value(value_i), .total(gain_i_total));
  gain_scale u_gain_q (.gain, .value(value_q), .total(gain_q_total));
  power_squares u_power_squares (.y_i, .y_q, .total(power_total));

  int misses [9];
  int differing;

  task automatic compare(int tree, string name, logic [31:0] unit, logic [31:0] configuration);
    if (unit !== configuration) begin
      if (misses[tree] == 0) begin
        $display("wiring: %s differs, unit %h against configuration %h", name, unit, configuration);
      end
      misses[tree]++;
    end
  endtask

  initial begin
    foreach (misses[tree]) begin
      misses[tree] = 0;
    end
    force u_iq_correct.weight_real = weight_real;
    force u_iq_correct.weight_imag = weight_imag;
    force u_iq_correct.y_i = y_i;
    force u_iq_correct.y_q = y_q;
    force u_iq_correct.plus = plus;
    force u_iq_correct.minus = minus;
    force u_iq_correct.held_i = held_i;
    force u_iq_correct.held_q = held_q;
    force u_nco_derotate.cosine = cosine;
    force u_nco_derotate.sine = sine;
    force u_nco_derotate.sine_negated = sine_negated;
    force u_nco_derotate.cosine_negative = cosine_negative;
    force u_nco_derotate.sine_negative = sine_negative;
    force u_nco_derotate.z_i = z_i;
    force u_nco_derotate.z_q = z_q;
    force u_digital_gain.gain = gain;
    force u_digital_gain.value_i = value_i;
    force u_digital_gain.value_q = value_q;
    force u_power_detect.y_i = y_i;
    force u_power_detect.y_q = y_q;

    for (int draw = 0; draw < DRAWS; draw++) begin
      {weight_real, weight_imag} = $urandom;
      {y_i, y_q, plus} = {$urandom, $urandom};
      {minus, held_i, held_q} = {$urandom, $urandom};
      {cosine, sine} = $urandom;
      {sine_negated, cosine_negative, sine_negative, z_i} = $urandom;
      {z_q, gain} = $urandom;
      {value_i, value_q} = $urandom;

      // extreme operands first
      if (draw < 4) begin
        {weight_real, weight_imag, cosine, sine, sine_negated, gain} = {6{draw[0] ? 16'h8000 : 16'h7fff}};
        {y_i, y_q} = {2{draw[1] ? 13'h1000 : 13'h0fff}};
        {z_i, z_q, held_i, held_q} = {4{draw[1] ? 14'h2000 : 14'h1fff}};
        {plus, minus, value_i, value_q} = {4{draw[1] ? 15'h4000 : 15'h3fff}};
        {cosine_negative, sine_negative} = {2{draw[0]}};
      end
      #1;

      compare(0, "iq_real", 30'(u_iq_correct.real_parts[0] + u_iq_correct.real_parts[1]), iq_real_total);
      compare(1, "iq_imag", 30'(u_iq_correct.imag_parts[0] + u_iq_correct.imag_parts[1]), iq_imag_total);
      compare(2, "iq_difference", 28'(u_iq_correct.difference[0] + u_iq_correct.difference[1]), iq_difference_total);
      compare(3, "iq_product", 29'(u_iq_correct.product[0] + u_iq_correct.product[1]), iq_product_total);
      compare(4, "nco_real", 30'(u_nco_derotate.real_parts[0] + u_nco_derotate.real_parts[1]
                              + u_nco_derotate.real_parts[2]), nco_real_total);
      compare(5, "nco_imag", 30'(u_nco_derotate.imag_parts[0] + u_nco_derotate.imag_parts[1]
                              + u_nco_derotate.imag_parts[2]), nco_imag_total);
      compare(6, "gain_scale i", 30'(u_digital_gain.reduced_i[0] + u_digital_gain.reduced_i[1]), gain_i_total);
      compare(7, "gain_scale q", 30'(u_digital_gain.reduced_q[0] + u_digital_gain.reduced_q[1]), gain_q_total);
      compare(8, "power_squares", 26'(u_power_detect.square_parts[0] + u_power_detect.square_parts[1]
                                   + u_power_detect.square_parts[2]), power_total);
    end

    differing = 0;
    foreach (misses[tree]) begin
      differing += misses[tree] != 0;
    end
    if (differing == 0) begin
      $display("wiring: pass, every unit equal to its configurations on %0d operand sets", DRAWS);
    end else begin
      $display("wiring: FAIL, %0d of 9 trees differ", differing);
    end
    $finish;
  end
endmodule
