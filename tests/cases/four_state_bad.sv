// A second top for the four-state testbench that makes the output stream's skid flag
// unknown for three cycles after the first reset, which the run must report.
module four_state_bad;

  initial begin
    #100000;
    force four_state_tb.dut.output_stream.skid_valid = 1'bx;
    #3000;
    release four_state_tb.dut.output_stream.skid_valid;
  end

endmodule
