module cfg_port (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             core_reset,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [23:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  input  logic [7:0][16:0] strobe_index,
  input  logic [7:0][15:0] overflow,
  input  logic [7:0][31:0] iq_coef,
  input  logic [7:0][23:0] freq_integrator,
  input  logic [3:0][15:0] deframe_count,
  input  logic [3:0][4:0]  gain_applied,
  input  logic [3:0][4:0]  gain_commanded,
  output logic             dc_en,
  output logic             iq_en,
  output logic             agc_en,
  output logic [3:0]       dc_shift,
  output logic [12:0]      win_len,
  output logic [3:0]       iq_log2,
  output logic [4:0]       iq_mu,
  output logic [9:0]       target,
  output logic [7:0]       hyst,
  output logic [15:0]      rf_lat,
  output logic [4:0]       rf_reset_index,
  output logic [3:0]       kp,
  output logic [3:0]       ki,
  output logic [7:0][23:0] freq_offset,
  output logic             err_valid,
  output logic [2:0]       err_stream,
  output logic [15:0]      err_value,
  output logic [7:0]       overflow_write,
  output logic [3:0]       deframe_write
);

  // request synchronizer and handshake
  logic request;
  logic access;

  sync_cell #(.WIDTH(1), .CLEAR(1'b0)) request_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .async_in (cfg_req),
    .sync_out (request)
  );

  // The units that the port writes leave the core reset one edge after the port, with the
  // port resets. The port performs no access until the edge after its own release, so that
  // every unit it writes is out of reset at its first access.
  logic live;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  assign access = request & live & !cfg_ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request & live;
    end
  end

  // error report pulse, the cycle after the access edge
  logic write_access;

  assign write_access = access & cfg_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= write_access & (cfg_addr[7:3] == 5'h03);
    end
  end

  logic error_clk;

  clock_gate error_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    err_stream <= cfg_addr[2:0];
    err_value <= cfg_wdata[15:0];
  end

  // counter writes
  // These reach the counters without a register, so a counter loads cfg_wdata at the edge
  // that performs the access, like every other register.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      overflow_write[s] = write_access & (cfg_addr == 8'h28 + 8'(s));
    end
    for (int p = 0; p < 4; p++) begin
      deframe_write[p] = write_access & (cfg_addr == 8'h40 + 8'(p));
    end
  end

  // register file
  // The fields of 8 bits or more have a clock gate for each address, and the narrow ones
  // keep the free-running clock with their write enables.
  logic [7:0][15:0] error_report;
  logic [4:0]       field_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dc_en <= 1'b1;
      iq_en <= 1'b1;
      agc_en <= 1'b1;
      dc_shift <= 4'd10;
      rf_reset_index <= 5'd16;
    end else if (write_access) begin
      case (cfg_addr)
        8'h01: begin
          dc_en <= cfg_wdata[0];
          iq_en <= cfg_wdata[1];
          agc_en <= cfg_wdata[2];
        end
        8'h02: dc_shift <= cfg_wdata[3:0];
        8'h07: rf_reset_index <= cfg_wdata[4:0];
        default: ;
      endcase
    end
  end

  // fields at 0x03 to 0x06 and 0x08
  for (genvar f = 0; f < 5; f++) begin : g_field
    localparam logic [7:0] ADDRESS = (f == 4) ? 8'h08 : 8'(f + 3);

    clock_gate field_gate (
      .clk         (clk),
      .enable      (core_reset | (write_access & (cfg_addr == ADDRESS))),
      .test_enable (scan_en),
      .gated_clk   (field_clk[f])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    win_len <= core_reset ? 13'd256 : cfg_wdata[12:0];
  end

  always_ff @(posedge field_clk[1]) begin
    iq_log2 <= core_reset ? 4'd8 : cfg_wdata[3:0];
    iq_mu <= core_reset ? 5'd18 : cfg_wdata[12:8];
  end

  always_ff @(posedge field_clk[2]) begin
    target <= core_reset ? 10'h1c0 : cfg_wdata[9:0];
    hyst <= core_reset ? 8'h10 : cfg_wdata[23:16];
  end

  always_ff @(posedge field_clk[3]) begin
    rf_lat <= core_reset ? 16'd64 : cfg_wdata[15:0];
  end

  always_ff @(posedge field_clk[4]) begin
    kp <= core_reset ? 4'd4 : cfg_wdata[3:0];
    ki <= core_reset ? 4'd8 : cfg_wdata[7:4];
  end

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic offset_clk;
    logic report_clk;

    clock_gate offset_gate (
      .clk         (clk),
      .enable      (core_reset | (write_access & (cfg_addr == 8'h10 + 8'(s)))),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    clock_gate report_gate (
      .clk         (clk),
      .enable      (core_reset | (write_access & (cfg_addr == 8'h18 + 8'(s)))),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge offset_clk) begin
      freq_offset[s] <= core_reset ? 24'd0 : cfg_wdata[23:0];
    end

    always_ff @(posedge report_clk) begin
      error_report[s] <= core_reset ? 16'd0 : cfg_wdata[15:0];
    end
  end

  // read multiplexer
  logic [31:0] read_value;
  logic [2:0]  item;

  assign item = cfg_addr[2:0];

  always_comb begin
    read_value = 32'd0;
    case (cfg_addr[7:3])
      5'h00: begin
        case (item)
          3'd0: read_value = 32'h52584446;
          3'd1: read_value = {29'd0, agc_en, iq_en, dc_en};
          3'd2: read_value = {28'd0, dc_shift};
          3'd3: read_value = {19'd0, win_len};
          3'd4: read_value = {19'd0, iq_mu, 4'd0, iq_log2};
          3'd5: read_value = {8'd0, hyst, 6'd0, target};
          3'd6: read_value = {16'd0, rf_lat};
          default: read_value = {27'd0, rf_reset_index};
        endcase
      end
      5'h01: begin
        if (item == 3'd0) begin
          read_value = {24'd0, ki, kp};
        end
      end
      5'h02: read_value = {8'd0, freq_offset[item]};
      5'h03: read_value = {16'd0, error_report[item]};
      5'h04: read_value = {15'd0, strobe_index[item]};
      5'h05: read_value = {16'd0, overflow[item]};
      5'h06: read_value = iq_coef[item];
      5'h07: read_value = {8'd0, freq_integrator[item]};
      5'h08: begin
        case (item)
          3'd0: read_value = {16'd0, deframe_count[0]};
          3'd1: read_value = {16'd0, deframe_count[1]};
          3'd2: read_value = {16'd0, deframe_count[2]};
          3'd3: read_value = {16'd0, deframe_count[3]};
          3'd4: read_value = {12'd0, gain_applied};
          3'd5: read_value = {12'd0, gain_commanded};
          default: read_value = 32'd0;
        endcase
      end
      default: read_value = 32'd0;
    endcase
  end

  logic [1:0] read_clk;

  for (genvar part = 0; part < 2; part++) begin : g_read
    clock_gate read_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (read_clk[part])
    );
  end

  always_ff @(posedge read_clk[0]) begin
    cfg_rdata[15:0] <= read_value[15:0];
  end

  always_ff @(posedge read_clk[1]) begin
    cfg_rdata[31:16] <= read_value[31:16];
  end

endmodule
