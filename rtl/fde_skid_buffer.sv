module fde_skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  // The hold reads the ready pin itself, because a transfer needs valid and
  // ready high in the same cycle and the registered copy comes a cycle late.
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             hold;
  logic             output_clk;
  logic             skid_clk;

  assign hold = out_valid & ~ready;
  assign empty = ~out_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (hold) begin
      skid_valid <= skid_valid | push;
    end else begin
      out_valid <= skid_valid | push;
      skid_valid <= skid_valid & push;
    end
  end

  fde_clock_gate u_gate_output (
    .clk         (clk),
    .enable      ((~hold & (push | skid_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  fde_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
