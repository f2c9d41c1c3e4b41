module fde #(
  parameter int SOLVER_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        eng_bin_valid,
  input  logic        eng_bin_first,
  input  logic [47:0] eng_bin_data,
  output logic        eng_bin_ready,
  output logic        eng_prod_valid,
  output logic        eng_prod_first,
  output logic [55:0] eng_prod_data,
  input  logic        eng_prod_ready,
  input  logic        eng_time_valid,
  input  logic        eng_time_first,
  input  logic [63:0] eng_time_data,
  output logic        eng_time_ready,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [31:0] dec_llr,
  input  logic        dec_ready,
  input  logic        est_valid,
  input  logic        est_first,
  input  logic [63:0] est_data,
  output logic        est_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst_n_sync;
  logic rst_reg_n_sync;
  logic reset;
  logic reset_reg;

  fde_sync #(.WIDTH(1)) u_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  fde_sync #(.WIDTH(1)) u_reset_reg_sync (
    .clk      (clk_reg),
    .reset    (1'b0),
    .async_in (rst_reg_n),
    .sync_out (rst_reg_n_sync)
  );

  assign reset = ~rst_n_sync & ~test_mode;
  assign reset_reg = ~rst_reg_n_sync & ~test_mode;

  // the flow stitches the chains
  assign scan_out = 16'd0;

  // register port
  logic        settings_valid;
  logic        modulation;
  logic        feedback_enable;
  logic [31:0] noise_variance;
  logic        active_tag;
  logic        solve_running;
  logic        swap_pending;
  logic [15:0] solve_count;
  logic [3:0]  solve_order;

  fde_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .clk_reg         (clk_reg),
    .reset_reg       (reset_reg),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .settings_valid  (settings_valid),
    .modulation      (modulation),
    .feedback_enable (feedback_enable),
    .noise_variance  (noise_variance),
    .active_tag      (active_tag),
    .solve_running   (solve_running),
    .swap_pending    (swap_pending),
    .solve_count     (solve_count),
    .solve_order     (solve_order)
  );

  // feedforward path
  logic [7:0]  coef_read_address;
  logic        coef_read_tag;
  logic [55:0] coef_read_data;
  logic        block_start;
  logic        start_tag;
  logic        tag_push;
  logic        tag_push_value;
  logic        tag_pop;

  fde_feedforward u_feedforward (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .eng_bin_valid     (eng_bin_valid),
    .eng_bin_first     (eng_bin_first),
    .eng_bin_data      (eng_bin_data),
    .eng_prod_ready    (eng_prod_ready),
    .eng_bin_ready     (eng_bin_ready),
    .eng_prod_valid    (eng_prod_valid),
    .eng_prod_first    (eng_prod_first),
    .eng_prod_data     (eng_prod_data),
    .coef_read_address (coef_read_address),
    .coef_read_tag     (coef_read_tag),
    .coef_read_data    (coef_read_data),
    .block_start       (block_start),
    .start_tag         (start_tag),
    .tag_push          (tag_push),
    .tag_push_value    (tag_push_value),
    .tag_pop           (tag_pop)
  );

  // coefficient banks and set control
  logic         bank_write_enable;
  logic [7:0]   bank_write_address;
  logic [55:0]  bank_write_data;
  logic         block_done;
  logic         block_done_tag;
  logic         write_request;
  logic         write_grant;
  logic         write_target;
  logic         set_done;
  logic         solver_tapset_valid;
  logic         solver_tapset_target;
  logic [255:0] solver_tapset_taps;
  logic [255:0] solver_tapset_share;
  logic [15:0]  solver_tapset_scale;
  logic         solver_tapset_modulation;
  logic         tapset_valid;
  logic         tapset_target;
  logic [255:0] tapset_taps;
  logic [255:0] tapset_share;
  logic [15:0]  tapset_scale;
  logic         tapset_modulation;

  fde_coefficient_banks u_coefficient_banks (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .read_address          (coef_read_address),
    .read_tag              (coef_read_tag),
    .read_data             (coef_read_data),
    .write_enable          (bank_write_enable),
    .write_address         (bank_write_address),
    .write_data            (bank_write_data),
    .block_start           (block_start),
    .start_tag             (start_tag),
    .block_done            (block_done),
    .block_done_tag        (block_done_tag),
    .write_request         (write_request),
    .write_grant           (write_grant),
    .write_target          (write_target),
    .set_done              (set_done),
    .active_tag            (active_tag),
    .swap_pending          (swap_pending),
    .tapset_in_valid       (solver_tapset_valid),
    .tapset_in_target      (solver_tapset_target),
    .tapset_in_taps        (solver_tapset_taps),
    .tapset_in_share       (solver_tapset_share),
    .tapset_in_scale       (solver_tapset_scale),
    .tapset_in_modulation  (solver_tapset_modulation),
    .tapset_out_valid      (tapset_valid),
    .tapset_out_target     (tapset_target),
    .tapset_out_taps       (tapset_taps),
    .tapset_out_share      (tapset_share),
    .tapset_out_scale      (tapset_scale),
    .tapset_out_modulation (tapset_modulation)
  );

  // sample buffer
  logic        advance;
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [7:0]  read_pair;
  logic        read_tag;
  logic [63:0] read_data;

  fde_sample_buffer u_sample_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .eng_time_valid (eng_time_valid),
    .eng_time_first (eng_time_first),
    .eng_time_data  (eng_time_data),
    .eng_time_ready (eng_time_ready),
    .tag_push       (tag_push),
    .tag_push_value (tag_push_value),
    .tag_pop        (tag_pop),
    .advance        (advance),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_pair      (read_pair),
    .read_tag       (read_tag),
    .read_data      (read_data)
  );

  // feedback filter
  fde_feedback u_feedback (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_pair         (read_pair),
    .read_tag          (read_tag),
    .read_data         (read_data),
    .advance           (advance),
    .dec_ready         (dec_ready),
    .dec_valid         (dec_valid),
    .dec_first         (dec_first),
    .dec_llr           (dec_llr),
    .tapset_valid      (tapset_valid),
    .tapset_target     (tapset_target),
    .tapset_taps       (tapset_taps),
    .tapset_share      (tapset_share),
    .tapset_scale      (tapset_scale),
    .tapset_modulation (tapset_modulation),
    .block_done        (block_done),
    .block_done_tag    (block_done_tag)
  );

  // solver
  fde_solver #(
    .LANES (SOLVER_LANES)
  ) u_solver (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .est_valid          (est_valid),
    .est_first          (est_first),
    .est_data           (est_data),
    .est_ready          (est_ready),
    .settings_valid     (settings_valid),
    .modulation         (modulation),
    .feedback_enable    (feedback_enable),
    .noise_variance     (noise_variance),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .write_request      (write_request),
    .write_grant        (write_grant),
    .write_target       (write_target),
    .set_done           (set_done),
    .tapset_valid       (solver_tapset_valid),
    .tapset_target      (solver_tapset_target),
    .tapset_taps        (solver_tapset_taps),
    .tapset_share       (solver_tapset_share),
    .tapset_scale       (solver_tapset_scale),
    .tapset_modulation  (solver_tapset_modulation),
    .solve_running      (solve_running),
    .solve_count        (solve_count),
    .solve_order        (solve_order)
  );

endmodule
