module sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
