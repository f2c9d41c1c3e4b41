`timescale 1ns / 1ps

// Reads the filter's skid buffer from outside, so it runs on the RTL only and
// the bench itself stays usable on a flattened netlist.
module tb_feedback_probe;

  always @(posedge tb_feedback.clk) begin
    if (!tb_feedback.reset && tb_feedback.dut.u_skid.hold && tb_feedback.dut.u_skid.skid_valid && tb_feedback.dut.u_skid.push) begin
      tb_feedback.errors++;
      $display("error: output skid buffer overflow at cycle %0d", tb_feedback.cycle);
    end
  end

endmodule
