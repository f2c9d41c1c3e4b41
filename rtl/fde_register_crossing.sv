module fde_register_crossing (
  input  logic        clk,
  input  logic        reset,
  input  logic        settings_request,
  input  logic [33:0] settings_hold,
  output logic        settings_ack,
  output logic        status_request,
  output logic [23:0] status_hold,
  input  logic        status_ack,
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

  logic settings_request_sync;
  logic status_ack_sync;

  fde_sync #(.WIDTH(1)) u_settings_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (settings_request),
    .sync_out (settings_request_sync)
  );

  fde_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // settings receiver
  logic settings_received;

  assign settings_received = settings_request_sync & ~settings_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      settings_ack <= 1'b0;
      settings_valid <= 1'b0;
      modulation <= 1'b0;
      feedback_enable <= 1'b1;
      noise_variance <= 32'd0;
    end else if (settings_received) begin
      settings_ack <= 1'b1;
      settings_valid <= 1'b1;
      modulation <= settings_hold[0];
      feedback_enable <= settings_hold[1];
      noise_variance <= settings_hold[33:2];
    end else if (~settings_request_sync) begin
      settings_ack <= 1'b0;
    end
  end

  // status sender
  // No request is raised until the restarted acknowledge synchronizer has
  // sampled the far side twice. An acknowledge left over from a handshake cut
  // short by the reset is then seen and waited out. The order of the last solve
  // crosses in bits 23:20, beside the refresh flag in bit 19.
  logic [18:0] status_now;
  logic [1:0]  settled;
  logic        refresh_due;
  logic        status_due;
  logic        launch;

  assign status_now = {solve_count, swap_pending, solve_running, active_tag};
  assign launch = ~status_request & ~status_ack_sync & settled[1]
                & (refresh_due | status_due | (status_now != status_hold[18:0]) | (solve_order != status_hold[23:20]));

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 2'b00;
      status_request <= 1'b0;
      refresh_due <= 1'b1;
      status_due <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      if (status_request & status_ack_sync)
        status_request <= 1'b0;
      else if (launch)
        status_request <= 1'b1;
      refresh_due <= refresh_due & ~launch;
      status_due <= (status_due & ~launch) | settings_received;
    end
  end

  always_ff @(posedge clk)
    if (launch)
      status_hold <= {solve_order, refresh_due, status_now};

endmodule
