module fde_twiddle #(
  parameter int PORTS = 2
) (
  input  logic                  clk,
  input  logic [9*PORTS-1:0]    index,
  output logic [17*PORTS-1:0]   cosine,
  output logic [17*PORTS-1:0]   sine
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [8:0]         port_index;
    logic [6:0]         offset;
    logic [14:0]        near_value;
    logic [14:0]        far_value;
    logic [1:0]         quadrant;
    logic [15:0]        near;
    logic [15:0]        far;
    logic [16:0]        minus_near;
    logic [16:0]        minus_far;
    logic signed [16:0] cosine_value;
    logic signed [16:0] sine_value;

    assign port_index = index[9*port +: 9];
    assign offset = port_index[6:0];

    fde_sine_table u_near (
      .index (offset),
      .value (near_value)
    );

    fde_sine_table u_far (
      .index (7'(8'd128 - {1'b0, offset})),
      .value (far_value)
    );

    // table lookup, the negated values too because they are constants of the offset as well
    always_ff @(posedge clk) begin
      logic [15:0] far_next;
      far_next   = (offset == 7'd0) ? 16'd32768 : {1'b0, far_value};
      quadrant   <= port_index[8:7];
      near       <= {1'b0, near_value};
      far        <= far_next;
      minus_near <= -17'({1'b0, near_value});
      minus_far  <= -17'(far_next);
    end

    // quadrant symmetry

    always_comb begin
      case (quadrant)
        2'd0: begin
          cosine_value = $signed({1'b0, far});
          sine_value   = $signed({1'b0, near});
        end
        2'd1: begin
          cosine_value = $signed(minus_near);
          sine_value   = $signed({1'b0, far});
        end
        2'd2: begin
          cosine_value = $signed(minus_far);
          sine_value   = $signed(minus_near);
        end
        default: begin
          cosine_value = $signed({1'b0, near});
          sine_value   = $signed(minus_far);
        end
      endcase
    end

    assign cosine[17*port +: 17] = cosine_value;
    assign sine[17*port +: 17] = sine_value;
  end

endmodule
