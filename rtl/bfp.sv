module bfp #(
  parameter int LANE = 0,
  parameter int NUM_LANES = 2,
  localparam int PORTS = 4 / NUM_LANES,
  localparam int STREAMS = 2 * PORTS,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic [PORTS-1:0]         port_reset,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [STREAM_BITS-1:0]   in_stream,
  input  logic [15:0]              in_i,
  input  logic [15:0]              in_q,
  output logic                     beat_valid,
  output logic [63:0]              beat_data,
  output logic                     beat_last,
  input  logic                     beat_ready,
  output logic [STREAMS-1:0][15:0] overflow,
  input  logic [STREAMS-1:0]       overflow_write,
  input  logic [15:0]              counter_data
);

  // Bit k is set when the magnitude reaches 2^(11 + k). A negative value
  // stays below that only when it lies above -2^(11 + k).
  function automatic logic [3:0] range_of(input logic [15:0] value);
    if (value[15]) begin
      range_of[0] = !(&value[14:11] & |value[10:0]);
      range_of[1] = !(&value[14:12] & |value[11:0]);
      range_of[2] = !(&value[14:13] & |value[12:0]);
      range_of[3] = !(value[14] & |value[13:0]);
    end else begin
      range_of[0] = |value[14:11];
      range_of[1] = |value[14:12];
      range_of[2] = |value[14:13];
      range_of[3] = value[14];
    end
  endfunction

  function automatic logic [2:0] exponent_of(input logic [3:0] range);
    if (range[3]) begin
      exponent_of = 3'd4;
    end else if (range[2]) begin
      exponent_of = 3'd3;
    end else if (range[1]) begin
      exponent_of = 3'd2;
    end else if (range[0]) begin
      exponent_of = 3'd1;
    end else begin
      exponent_of = 3'd0;
    end
  endfunction

  // The exponent bounds the value to 11 + exponent magnitude bits, so the
  // shifted value fits 12 bits and only a round up from 2047 can overflow.
  function automatic logic [11:0] rescale(input logic [15:0] value, input logic [2:0] exponent);
    logic [11:0] shifted;
    logic        round;
    case (exponent)
      3'd0: begin
        shifted = value[11:0];
        round = 1'b0;
      end
      3'd1: begin
        shifted = value[12:1];
        round = value[0];
      end
      3'd2: begin
        shifted = value[13:2];
        round = value[1];
      end
      3'd3: begin
        shifted = value[14:3];
        round = value[2];
      end
      default: begin
        shifted = value[15:4];
        round = value[3];
      end
    endcase
    rescale = shifted + {11'd0, round & (shifted != 12'h7ff)};
  endfunction

  // input register
  logic                   sample_valid;
  logic [STREAM_BITS-1:0] sample_stream;
  logic [15:0]            sample_i;
  logic [15:0]            sample_q;
  logic [3:0]             sample_range;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  // the range flags are taken on the way in, off the close path
  always_ff @(posedge clk) begin
    sample_stream <= in_stream;
    sample_i <= in_i;
    sample_q <= in_q;
    sample_range <= range_of(in_i) | range_of(in_q);
  end

  // per-stream block state
  logic [STREAMS-1:0]           stream_reset;
  logic [STREAMS-1:0]           hit;
  logic [STREAMS-1:0]           close;
  logic [STREAMS-1:0]           half;
  logic [STREAMS-1:0][7:0]      write_address;
  logic [STREAMS-1:0][3:0]      block_range;
  logic [STREAMS-1:0][7:0]      stream_sequence;
  logic [STREAMS-1:0][31:0]     staged;
  logic [STREAMS-1:0]           write_select;
  logic [STREAMS-1:0]           full;
  logic [STREAMS-1:0][3:0]      closed_range;
  logic [STREAMS-1:0][7:0]      block_sequence;
  logic                         finish;

  // read side, declared here for the macro pins
  logic                   read_active;
  logic [STREAM_BITS-1:0] read_stream;
  logic                   read_issue;
  logic [7:0]             read_word;
  logic [2:0]             read_exponent;

  always_comb begin
    for (int st = 0; st < STREAMS; st++) begin
      stream_reset[st] = port_reset[st / 2];
      hit[st] = sample_valid & (sample_stream == STREAM_BITS'(st));
      close[st] = hit[st] & half[st] & (write_address[st] == 8'hff) & !stream_reset[st];
    end
  end

  // A port reset drops the partial block only. A closed block still goes
  // out, so its macro and the write select are left alone.
  for (genvar st = 0; st < STREAMS; st++) begin : g_block
    logic block_clk;

    clock_gate block_gate (
      .clk         (clk),
      .enable      (stream_reset[st] | hit[st]),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (stream_reset[st]) begin
        half[st] <= 1'b0;
        write_address[st] <= 8'd0;
        block_range[st] <= 4'd0;
        stream_sequence[st] <= 8'd0;
      end else begin
        half[st] <= !half[st];
        write_address[st] <= write_address[st] + {7'd0, half[st]};
        block_range[st] <= close[st] ? 4'd0 : block_range[st] | sample_range;
        stream_sequence[st] <= stream_sequence[st] + {7'd0, close[st]};
      end
    end
  end

  // dropped blocks
  // A drop at the writing edge counts on top of the written value, and the count stops at
  // 0xFFFF. Both sums are formed ahead of the write select, which arrives late from the
  // register port. A port reset wins over a write.
  logic [STREAMS-1:0]       drop;
  logic [15:0]              counter_data_plus;
  logic [STREAMS-1:0][15:0] overflow_written;
  logic [STREAMS-1:0][15:0] overflow_counted;

  assign counter_data_plus = counter_data + {15'd0, !(&counter_data)};

  always_comb begin
    for (int st = 0; st < STREAMS; st++) begin
      drop[st] = close[st] & full[st];
      overflow_written[st] = drop[st] ? counter_data_plus : counter_data;
      overflow_counted[st] = overflow[st] + {15'd0, !(&overflow[st])};
    end
  end

  for (genvar st = 0; st < STREAMS; st++) begin : g_overflow
    logic overflow_clk;

    clock_gate overflow_gate (
      .clk         (clk),
      .enable      (stream_reset[st] | overflow_write[st] | drop[st]),
      .test_enable (scan_en),
      .gated_clk   (overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
      if (stream_reset[st]) begin
        overflow[st] <= 16'd0;
      end else begin
        overflow[st] <= overflow_write[st] ? overflow_written[st] : overflow_counted[st];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int st = 0; st < STREAMS; st++) begin
      if (core_reset) begin
        write_select[st] <= 1'b0;
        full[st] <= 1'b0;
      end else if (close[st] & !full[st]) begin
        write_select[st] <= !write_select[st];
        full[st] <= 1'b1;
      end else if (finish & (read_stream == STREAM_BITS'(st))) begin
        full[st] <= 1'b0;
      end
    end
  end

  for (genvar st = 0; st < STREAMS; st++) begin : g_staging
    logic [1:0] staged_clk;
    logic       closed_clk;

    for (genvar part = 0; part < 2; part++) begin : g_gate
      clock_gate staged_gate (
        .clk         (clk),
        .enable      (hit[st]),
        .test_enable (scan_en),
        .gated_clk   (staged_clk[part])
      );
    end

    clock_gate closed_gate (
      .clk         (clk),
      .enable      (close[st] & !full[st]),
      .test_enable (scan_en),
      .gated_clk   (closed_clk)
    );

    always_ff @(posedge staged_clk[0]) begin
      staged[st][15:0] <= sample_i;
    end

    always_ff @(posedge staged_clk[1]) begin
      staged[st][31:16] <= sample_q;
    end

    always_ff @(posedge closed_clk) begin
      closed_range[st] <= block_range[st] | sample_range;
      block_sequence[st] <= stream_sequence[st];
    end
  end

  // macros, two per stream
  logic [STREAMS-1:0][1:0]       read_macro;
  logic [STREAMS-1:0][1:0][63:0] read_data;

  // One macro of a pair can be written while the other is read.
  for (genvar st = 0; st < STREAMS; st++) begin : stream
    logic reading;

    assign reading = read_issue & (read_stream == STREAM_BITS'(st));

    for (genvar side = 0; side < 2; side++) begin : pair
      logic       write_macro;
      logic [7:0] address;

      assign write_macro = hit[st] & half[st] & (write_select[st] == 1'(side));
      assign read_macro[st][side] = reading & (write_select[st] != 1'(side));
      assign address = read_macro[st][side] ? read_word : write_address[st];

      sram_256x64 memory (
        .clk          (clk),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .enable       (write_macro | read_macro[st][side]),
        .write_enable (write_macro),
        .address      (address),
        .write_data   ({sample_q, sample_i, staged[st]}),
        .read_data    (read_data[st][side])
      );
    end
  end

  // readout control
  logic                   pop;
  logic                   issue;
  logic [8:0]             read_count;
  logic [2:0]             occupancy;
  logic [STREAM_BITS-1:0] pick;

  assign pop = beat_valid & beat_ready;
  assign issue = read_active & !read_count[8] & ((occupancy != 3'd4) | pop);

  always_comb begin
    pick = '0;
    for (int st = STREAMS - 1; st >= 0; st--) begin
      if (full[st]) begin
        pick = STREAM_BITS'(st);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
      read_issue <= 1'b0;
      occupancy <= 3'd0;
    end else begin
      read_active <= read_active ? !finish : |full;
      read_issue <= issue;
      occupancy <= occupancy + {2'd0, issue} - {2'd0, pop};
    end
  end

  logic count_clk;
  logic word_clk;

  clock_gate count_gate (
    .clk         (clk),
    .enable      (!read_active | issue),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate word_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!read_active) begin
      read_stream <= pick;
      read_exponent <= exponent_of(closed_range[pick]);
    end
  end

  always_ff @(posedge count_clk) begin
    read_count <= read_active ? read_count + 9'd1 : 9'd0;
  end

  always_ff @(posedge word_clk) begin
    read_word <= read_count[7:0];
  end

  // macro output, then a capture register in each channel of four macros
  localparam int CHANNELS = STREAMS / 2;

  logic [STREAMS-1:0][1:0]     read_pending;
  logic                        first_pending;
  logic                        last_pending;
  logic [CHANNELS-1:0][63:0]   capture;
  logic [CHANNELS-1:0]         capture_valid;
  logic                        capture_first;
  logic                        capture_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= '0;
      capture_valid <= '0;
    end else begin
      read_pending <= read_macro;
      for (int c = 0; c < CHANNELS; c++) begin
        capture_valid[c] <= |{read_pending[2 * c + 1], read_pending[2 * c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    first_pending <= read_word == 8'h00;
    last_pending <= read_word == 8'hff;
    capture_first <= first_pending;
    capture_last <= last_pending;
  end

  logic [CHANNELS-1:0][63:0] channel_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    assign channel_data[c] = ({64{read_pending[2 * c][0]}} & read_data[2 * c][0])
                           | ({64{read_pending[2 * c][1]}} & read_data[2 * c][1])
                           | ({64{read_pending[2 * c + 1][0]}} & read_data[2 * c + 1][0])
                           | ({64{read_pending[2 * c + 1][1]}} & read_data[2 * c + 1][1]);
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_capture
    logic [2:0] capture_clk;

    for (genvar part = 0; part < 3; part++) begin : g_gate
      clock_gate capture_gate (
        .clk         (clk),
        .enable      (|{read_pending[2 * c + 1], read_pending[2 * c]}),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[part])
      );
    end

    always_ff @(posedge capture_clk[0]) begin
      capture[c][21:0] <= channel_data[c][21:0];
    end

    always_ff @(posedge capture_clk[1]) begin
      capture[c][43:22] <= channel_data[c][43:22];
    end

    always_ff @(posedge capture_clk[2]) begin
      capture[c][63:44] <= channel_data[c][63:44];
    end
  end

  // rescale and pack
  logic        fifo_write;
  logic [63:0] captured;
  logic [2:0]  stream_number;
  logic [63:0] beat;

  assign fifo_write = |capture_valid;
  assign finish = fifo_write & capture_last;
  assign stream_number = 3'(LANE * STREAMS) + 3'(read_stream);

  always_comb begin
    captured = 64'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (capture_valid[c]) begin
        captured = captured | capture[c];
      end
    end
  end

  assign beat[11:0] = rescale(captured[15:0], read_exponent);
  assign beat[23:12] = rescale(captured[31:16], read_exponent);
  assign beat[35:24] = rescale(captured[47:32], read_exponent);
  assign beat[47:36] = rescale(captured[63:48], read_exponent);
  assign beat[51:48] = {1'b0, read_exponent};
  assign beat[54:52] = stream_number;
  assign beat[55] = capture_first;
  assign beat[63:56] = block_sequence[read_stream];

  // Four entries hold every read in flight, since a read is issued only
  // while reads in flight plus entries stay at four or fewer.
  logic [3:0][64:0] entries;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, fifo_write};
      read_pointer <= read_pointer + {2'd0, pop};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [2:0] entry_clk;

    for (genvar part = 0; part < 3; part++) begin : g_gate
      clock_gate entry_gate (
        .clk         (clk),
        .enable      (fifo_write & (write_pointer[1:0] == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[part])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      entries[k][21:0] <= beat[21:0];
    end

    always_ff @(posedge entry_clk[1]) begin
      entries[k][43:22] <= beat[43:22];
    end

    always_ff @(posedge entry_clk[2]) begin
      entries[k][64:44] <= {capture_last, beat[63:44]};
    end
  end

  assign beat_valid = write_pointer != read_pointer;
  assign {beat_last, beat_data} = entries[read_pointer[1:0]];

endmodule
