`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int RX_PERIOD = 2034;
  // over the minimum lengths of 16 core cycles for rst_n and 32 for a port reset
  localparam int RESET_CYCLES = 34;
  localparam int TRAFFIC_CYCLES = 40;

  // +core follows the first reset with the core reset alone, +ports with each port reset
  // alone, and +stopped keeps rxclk2 stopped through the first reset. Icarus compares
  // strings in a case statement wrongly, so the case is a plain flag.
  logic core_case;
  logic ports_case;
  logic stopped_case;
  int   stopped = -1;

  // clocks
  logic       core_clk = 1'b0;
  logic [3:0] rx_running = 4'hf;
  logic [3:0] rx_phase = 4'h0;
  logic [3:0] rxclk;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  for (genvar p = 0; p < 4; p++) begin : rx_clocks
    initial begin
      #(300 * p + 100);
      forever #(RX_PERIOD / 2) rx_phase[p] = !rx_phase[p];
    end
  end

  assign rxclk = rx_phase & rx_running;

  // inputs
  logic        rst_n = 1'bx;
  logic [3:0]  rx_rst_n = 4'hx;
  logic [3:0][11:0] rx_data = '0;
  logic [3:0]  rx_frame = '0;
  logic        m_axis_tready = 1'b1;
  logic        slot_strobe = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        rf_gain_valid;
  logic [1:0]  rf_gain_antenna;
  logic [4:0]  rf_gain_index;
  logic [15:0] rf_gain_sample;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  rxdfe dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rxclk0          (rxclk[0]),
    .rxclk1          (rxclk[1]),
    .rxclk2          (rxclk[2]),
    .rxclk3          (rxclk[3]),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx3_rst_n       (rx_rst_n[3]),
    .rx0_data        (rx_data[0]),
    .rx1_data        (rx_data[1]),
    .rx2_data        (rx_data[2]),
    .rx3_data        (rx_data[3]),
    .rx0_frame       (rx_frame[0]),
    .rx1_frame       (rx_frame[1]),
    .rx2_frame       (rx_frame[2]),
    .rx3_frame       (rx_frame[3]),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .slot_strobe     (slot_strobe),
    .rf_gain_valid   (rf_gain_valid),
    .rf_gain_antenna (rf_gain_antenna),
    .rf_gain_index   (rf_gain_index),
    .rf_gain_sample  (rf_gain_sample),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // antenna words, changing 800 ps after each rxclk edge
  for (genvar p = 0; p < 4; p++) begin : antenna
    int word = 0;

    always @(posedge rxclk[p]) begin
      #800;
      rx_data[p] <= 12'(word * 37 + p);
      rx_frame[p] <= word % 4 == 0;
      word <= word + 1;
    end
  end

  // control outputs
  // Checking starts at the first core edge after the resets are asserted and never stops.
  logic checking = 1'b0;
  int   unknowns = 0;
  int   unanswered = 0;
  int   cycles = 0;

  task automatic unknown(input string name);
    if (unknowns < 8) $display("%0t ps: %s is unknown", $time, name);
    unknowns++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast)) unknown("m_axis_tlast");
      if ($isunknown(rf_gain_valid)) unknown("rf_gain_valid");
      if ($isunknown(cfg_ack)) unknown("cfg_ack");
    end
  end

  function automatic string case_name();
    return core_case ? "core" : ports_case ? "ports" : "stopped";
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // A port reset is released between two of its clock edges, as the port's timing asks.
  task automatic release_port(input int p);
    @(posedge rxclk[p]);
    #800;
    rx_rst_n[p] = 1'b1;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    #200;
    cfg_req = 1'b1;
    fork : wait_ack
      wait (cfg_ack === 1'b1);
      core_cycles(20);
    join_any
    disable wait_ack;
    if (cfg_ack !== 1'b1) begin
      $display("%0t ps: no cfg_ack for address %0h", $time, address);
      unanswered++;
    end
    cfg_req = 1'b0;
    fork : wait_release
      wait (cfg_ack === 1'b0);
      core_cycles(20);
    join_any
    disable wait_release;
  endtask

  task automatic traffic(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(posedge core_clk);
      #100;
      slot_strobe = cycle % 100 == 50;
      m_axis_tready = cycle % 7 != 3;
    end
    slot_strobe = 1'b0;
  endtask

  initial begin
    core_case = $test$plusargs("core");
    ports_case = $test$plusargs("ports");
    stopped_case = $test$plusargs("stopped");
    if (core_case + ports_case + stopped_case != 1) begin
      $fatal(1, "give exactly one of +core, +ports and +stopped");
    end
    if (stopped_case) begin
      stopped = 2;
      rx_running[stopped] = 1'b0;
    end

    // every reset together from the unknown start
    #100;
    rst_n = 1'b0;
    rx_rst_n = 4'h0;
    @(posedge core_clk);
    checking = 1'b1;
    core_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (p != stopped) release_port(p);
    end
    traffic(TRAFFIC_CYCLES);
    register_access(1'b0, 8'h00, 32'd0);
    register_access(1'b1, 8'h03, 32'd64);
    traffic(TRAFFIC_CYCLES);

    if (core_case) begin
      rst_n = 1'b0;
      core_cycles(20);
      rst_n = 1'b1;
      register_access(1'b0, 8'h00, 32'd0);
      traffic(TRAFFIC_CYCLES);
    end else if (ports_case) begin
      for (int p = 0; p < 4; p++) begin
        @(posedge rxclk[p]);
        #800;
        rx_rst_n[p] = 1'b0;
        core_cycles(RESET_CYCLES);
        release_port(p);
        traffic(TRAFFIC_CYCLES);
      end
    end else begin
      // the clock starts, and its port reset ends some edges later
      rx_running[stopped] = 1'b1;
      repeat (8) @(posedge rxclk[stopped]);
      release_port(stopped);
      traffic(2 * TRAFFIC_CYCLES);
    end

    if (unknowns != 0 || unanswered != 0) begin
      $display("four state: FAIL in case %s, %0d unknown control outputs in %0d checked cycles, %0d requests unanswered",
               case_name(), unknowns, cycles, unanswered);
      $fatal(1);
    end
    $display("four state: pass in case %s, no unknown control output in %0d checked cycles",
             case_name(), cycles);
    $finish;
  end

endmodule
