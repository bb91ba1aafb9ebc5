module cdc_fifo (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [41:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        port_reset,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [41:0] rd_data,
  input  logic        rd_pop
);

  logic [7:0][41:0] storage;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_gray_synced;

  // write side
  logic       full;
  logic       push;
  logic [3:0] write_next;

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = write_valid & !full;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_word
    logic [1:0] word_clk;

    for (genvar part = 0; part < 2; part++) begin : g_gate
      clock_gate word_gate (
        .clk         (write_clk),
        .enable      (push & (write_binary[2:0] == 3'(k))),
        .test_enable (scan_en),
        .gated_clk   (word_clk[part])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      storage[k][20:0] <= write_data[20:0];
    end

    always_ff @(posedge word_clk[1]) begin
      storage[k][41:21] <= write_data[41:21];
    end
  end

  sync_cell #(.WIDTH(4), .CLEAR(1'b1)) read_pointer_sync (
    .clk      (write_clk),
    .clear_n  (write_reset_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // read side
  sync_cell #(.WIDTH(4), .CLEAR(1'b1)) write_pointer_sync (
    .clk      (read_clk),
    .clear_n  (read_reset_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  logic       load;
  logic [3:0] read_next;
  logic [3:0] write_binary_synced;

  assign load = (write_gray_synced != read_gray) & (!rd_valid | rd_pop);
  assign read_next = read_binary + 4'd1;

  always_comb begin
    write_binary_synced[3] = write_gray_synced[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      write_binary_synced[bit_index] = write_binary_synced[bit_index + 1] ^ write_gray_synced[bit_index];
    end
  end

  // a port reset empties the fifo by catching up with the write pointer, which it never moves,
  // so the pointer synchronizer only ever sees single-bit Gray steps
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (port_reset) begin
      read_binary <= write_binary_synced;
      read_gray <= write_gray_synced;
    end else if (load) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (port_reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= load | (rd_valid & !rd_pop);
    end
  end

  logic [1:0] data_clk;
  logic [41:0] read_word;

  assign read_word = storage[read_binary[2:0]];

  for (genvar part = 0; part < 2; part++) begin : g_read
    clock_gate read_gate (
      .clk         (read_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk[part])
    );
  end

  always_ff @(posedge data_clk[0]) begin
    rd_data[20:0] <= read_word[20:0];
  end

  always_ff @(posedge data_clk[1]) begin
    rd_data[41:21] <= read_word[41:21];
  end

endmodule
