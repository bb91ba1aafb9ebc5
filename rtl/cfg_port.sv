module cfg_port (
  input  logic             clk,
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

  assign access = request & !cfg_ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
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

  always_ff @(posedge clk) begin
    if (access) begin
      err_stream <= cfg_addr[2:0];
      err_value <= cfg_wdata[15:0];
    end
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
  logic [7:0][15:0] error_report;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dc_en <= 1'b1;
      iq_en <= 1'b1;
      agc_en <= 1'b1;
      dc_shift <= 4'd10;
      win_len <= 13'd256;
      iq_log2 <= 4'd8;
      iq_mu <= 5'd18;
      target <= 10'h1c0;
      hyst <= 8'h10;
      rf_lat <= 16'd64;
      rf_reset_index <= 5'd16;
      kp <= 4'd4;
      ki <= 4'd8;
    end else if (write_access) begin
      case (cfg_addr)
        8'h01: begin
          dc_en <= cfg_wdata[0];
          iq_en <= cfg_wdata[1];
          agc_en <= cfg_wdata[2];
        end
        8'h02: dc_shift <= cfg_wdata[3:0];
        8'h03: win_len <= cfg_wdata[12:0];
        8'h04: begin
          iq_log2 <= cfg_wdata[3:0];
          iq_mu <= cfg_wdata[12:8];
        end
        8'h05: begin
          target <= cfg_wdata[9:0];
          hyst <= cfg_wdata[23:16];
        end
        8'h06: rf_lat <= cfg_wdata[15:0];
        8'h07: rf_reset_index <= cfg_wdata[4:0];
        8'h08: begin
          kp <= cfg_wdata[3:0];
          ki <= cfg_wdata[7:4];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (core_reset) begin
        freq_offset[s] <= 24'd0;
        error_report[s] <= 16'd0;
      end else if (write_access & (cfg_addr[2:0] == s[2:0])) begin
        if (cfg_addr[7:3] == 5'h02) begin
          freq_offset[s] <= cfg_wdata[23:0];
        end
        if (cfg_addr[7:3] == 5'h03) begin
          error_report[s] <= cfg_wdata[15:0];
        end
      end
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

  always_ff @(posedge clk) begin
    if (access) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
