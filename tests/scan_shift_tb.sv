module scan_shift_tb;

  // LENGTH and INVERSIONS of each chain, traced from the database
  `include "scan_chains.svh"

  localparam int PATTERN = 256;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < 16; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  // every clock at 10 ns in shift
  logic clock = 1'b0;

  always #5 clock = !clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rxdfe dut (
    .core_clk      (clock),
    .rst_n         (1'b1),
    .rxclk0        (clock),
    .rxclk1        (clock),
    .rxclk2        (clock),
    .rxclk3        (clock),
    .rx0_rst_n     (1'b1),
    .rx1_rst_n     (1'b1),
    .rx2_rst_n     (1'b1),
    .rx3_rst_n     (1'b1),
    .rx0_data      (12'd0),
    .rx1_data      (12'd0),
    .rx2_data      (12'd0),
    .rx3_data      (12'd0),
    .rx0_frame     (1'b0),
    .rx1_frame     (1'b0),
    .rx2_frame     (1'b0),
    .rx3_frame     (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .slot_strobe   (1'b0),
    .rf_gain_valid (),
    .rf_gain_antenna (),
    .rf_gain_index (),
    .rf_gain_sample (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each chain gets its own pseudo-random sequence. Bit k enters at the falling edge of
  // cycle k and leaves the chain LENGTH cycles later, inverted once for every inversion.
  logic        sent [16][CYCLES];
  logic [15:0] lfsr [16];
  int checked [16];
  int errors [16];
  int failed;

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1021);
      checked[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < PATTERN) begin
          checked[chain]++;
          if ((scan_out[chain] ^ INVERSIONS[chain][0]) !== sent[chain][cycle - LENGTH[chain]]) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b at cycle %0d", chain,
                       cycle - LENGTH[chain], scan_out[chain], cycle);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERSIONS[chain], errors[chain], checked[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN) failed++;
    end
    if (failed != 0) begin
      $display("scan shift: FAIL on %0d chains", failed);
      $fatal(1);
    end
    $display("scan shift: pass on 16 chains");
    $finish;
  end

endmodule
