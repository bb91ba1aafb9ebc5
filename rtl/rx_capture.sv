module rx_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] data,
  input  logic        frame,
  output logic        write_valid,
  output logic [41:0] write_data
);

  // pin capture, nothing between pad and flop
  logic [11:0] capture_data;
  logic        capture_frame;

  always_ff @(posedge clk) begin
    capture_data <= data;
    capture_frame <= frame;
  end

  // deframer
  logic        aligned;
  logic [1:0]  position;
  logic [15:0] index;
  logic        error_pending;
  logic [1:0]  counted;
  logic [1:0]  next_position;
  logic        error;

  assign counted = position + 2'd1;
  assign next_position = capture_frame ? 2'd0 : counted;
  assign error = capture_frame != (counted == 2'd0);

  // A q word leaves an odd position, and its entry is written in the next
  // cycle. The pending error flag clears behind that write.
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      position <= 2'd0;
      index <= 16'd0;
      error_pending <= 1'b0;
    end else if (aligned) begin
      position <= next_position;
      index <= index + {15'd0, next_position == 2'd0};
      error_pending <= error | (error_pending & !position[0]);
    end else begin
      aligned <= capture_frame;
    end
  end

  // the i word always directly precedes its q word within a frame
  logic [11:0] word_i;
  logic [11:0] word_q;

  always_ff @(posedge clk) begin
    word_q <= capture_data;
    word_i <= word_q;
  end

  assign write_valid = position[0];
  assign write_data = {error_pending, position[1], index, word_i, word_q};

endmodule
