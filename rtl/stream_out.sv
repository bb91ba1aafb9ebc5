module stream_out #(
  parameter int NUM_LANES = 2,
  localparam int LANE_BITS = $clog2(NUM_LANES)
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic [NUM_LANES-1:0]       beat_valid,
  input  logic [NUM_LANES-1:0][63:0] beat_data,
  input  logic [NUM_LANES-1:0]       beat_last,
  output logic [NUM_LANES-1:0]       beat_ready,
  output logic [63:0]                m_axis_tdata,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready
);

  // block arbiter
  logic                 busy;
  logic [LANE_BITS-1:0] granted;
  logic [LANE_BITS-1:0] pick;
  logic                 push;
  logic [63:0]          in_data;
  logic                 in_last;
  logic                 busy_next;
  logic [LANE_BITS-1:0] granted_next;

  // round robin, starting after the lane granted last
  always_comb begin
    pick = granted;
    for (int offset = NUM_LANES - 1; offset >= 1; offset--) begin
      if (beat_valid[(int'(granted) + offset) % NUM_LANES]) begin
        pick = LANE_BITS'((int'(granted) + offset) % NUM_LANES);
      end
    end
  end

  assign push = |(beat_valid & beat_ready);
  assign in_data = beat_data[granted];
  assign in_last = beat_last[granted];
  assign busy_next = busy ? !(push & in_last) : |beat_valid;
  assign granted_next = busy ? granted : pick;

  // output register and skid buffer
  logic        load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid_next;

  assign load = m_axis_tready | !m_axis_tvalid;
  assign skid_valid_next = skid_valid ? !load : push & !load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      granted <= '0;
      beat_ready <= '0;
      skid_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      busy <= busy_next;
      granted <= granted_next;
      for (int l = 0; l < NUM_LANES; l++) begin
        beat_ready[l] <= busy_next & (granted_next == LANE_BITS'(l)) & !skid_valid_next;
      end
      skid_valid <= skid_valid_next;
      m_axis_tvalid <= !load | skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
    if (load) begin
      m_axis_tdata <= skid_valid ? skid_data : in_data;
      m_axis_tlast <= skid_valid ? skid_last : in_last;
    end
  end

endmodule
