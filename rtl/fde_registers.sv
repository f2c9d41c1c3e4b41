module fde_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        clk_reg,
  input  logic        reset_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        settings_valid,
  output logic        modulation,
  output logic        feedback_enable,
  output logic [31:0] noise_variance,
  input  logic        active_tag,
  input  logic        solve_running,
  input  logic        swap_pending,
  input  logic [15:0] solve_count,
  input  logic [3:0]  solve_order
);

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] NOISE_VARIANCE = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;

  logic        settings_request;
  logic [33:0] settings_hold;
  logic        settings_ack;
  logic        status_request;
  logic [23:0] status_hold;
  logic        status_ack;

  // register file
  logic        access;
  logic        control_write;
  logic        noise_write;
  logic [1:0]  control;
  logic [1:0]  control_next;
  logic [31:0] noise;
  logic [31:0] noise_next;
  logic [22:0] status;
  logic [31:0] read_value;

  assign access = reg_req & ~reg_ack;
  assign control_write = access & reg_write & (reg_addr == CONTROL);
  assign noise_write = access & reg_write & (reg_addr == NOISE_VARIANCE);
  assign control_next = control_write ? reg_wdata[1:0] : control;
  assign noise_next = noise_write ? reg_wdata : noise;

  always_comb begin
    case (reg_addr)
      CONTROL:        read_value = {30'd0, control_next};
      NOISE_VARIANCE: read_value = noise_next;
      STATUS:         read_value = {status[18:3], 8'd0, status[22:19], 1'b0, status[2:0]};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      control <= 2'b10;
      noise <= 32'd0;
    end else begin
      if (access) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_value;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
      control <= control_next;
      noise <= noise_next;
    end
  end

  // settings sender
  // Reset marks the register values pending, and they cross as if written.
  // No request is raised until the restarted acknowledge synchronizer has
  // sampled the far side twice.
  logic       settings_ack_sync;
  logic [1:0] settled;
  logic       settings_dirty;
  logic       refresh_received;
  logic       launch;

  fde_sync #(.WIDTH(1)) u_settings_ack_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .async_in (settings_ack),
    .sync_out (settings_ack_sync)
  );

  assign launch = ~settings_request & ~settings_ack_sync & settled[1] & settings_dirty;

  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      settled <= 2'b00;
      settings_request <= 1'b0;
      settings_dirty <= 1'b1;
    end else begin
      settled <= {settled[0], 1'b1};
      if (settings_request & settings_ack_sync)
        settings_request <= 1'b0;
      else if (launch)
        settings_request <= 1'b1;
      settings_dirty <= (settings_dirty & ~launch) | control_write | noise_write | refresh_received;
    end
  end

  always_ff @(posedge clk_reg)
    if (launch)
      settings_hold <= {noise, control};

  // status receiver
  logic status_request_sync;
  logic status_received;

  fde_sync #(.WIDTH(1)) u_status_request_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign status_received = status_request_sync & ~status_ack;
  assign refresh_received = status_received & status_hold[19];

  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      status_ack <= 1'b0;
      status <= 23'd0;
    end else if (status_received) begin
      status_ack <= 1'b1;
      status <= {status_hold[23:20], status_hold[18:0]};
    end else if (~status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  // compute side of the crossing
  fde_register_crossing u_crossing (
    .clk              (clk),
    .reset            (reset),
    .settings_request (settings_request),
    .settings_hold    (settings_hold),
    .settings_ack     (settings_ack),
    .status_request   (status_request),
    .status_hold      (status_hold),
    .status_ack       (status_ack),
    .settings_valid   (settings_valid),
    .modulation       (modulation),
    .feedback_enable  (feedback_enable),
    .noise_variance   (noise_variance),
    .active_tag       (active_tag),
    .solve_running    (solve_running),
    .swap_pending     (swap_pending),
    .solve_count      (solve_count),
    .solve_order      (solve_order)
  );

endmodule
