`timescale 1ns / 1ps

// Reads the filter's skid buffer from outside, so it runs on the RTL only and
// the bench itself stays usable on a flattened netlist.
module tb_buffer_probe;

  always @(posedge tb_buffer.clk) begin
    if (!tb_buffer.reset && tb_buffer.u_filter.u_skid.hold && tb_buffer.u_filter.u_skid.skid_valid && tb_buffer.u_filter.u_skid.push) begin
      tb_buffer.errors++;
      $display("error: output skid buffer overflow at cycle %0d", tb_buffer.cycle);
    end
  end

endmodule
