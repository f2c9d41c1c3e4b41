module fde_coefficient_banks (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   read_address,
  input  logic         read_tag,
  output logic [55:0]  read_data,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [55:0]  write_data,
  input  logic         block_start,
  output logic         start_tag,
  input  logic         block_done,
  input  logic         block_done_tag,
  input  logic         write_request,
  output logic         write_grant,
  output logic         write_target,
  input  logic         set_done,
  output logic         active_tag,
  output logic         swap_pending,
  input  logic         tapset_in_valid,
  input  logic         tapset_in_target,
  input  logic [255:0] tapset_in_taps,
  input  logic [255:0] tapset_in_share,
  input  logic [15:0]  tapset_in_scale,
  input  logic         tapset_in_modulation,
  output logic         tapset_out_valid,
  output logic         tapset_out_target,
  output logic [255:0] tapset_out_taps,
  output logic [255:0] tapset_out_share,
  output logic [15:0]  tapset_out_scale,
  output logic         tapset_out_modulation
);

  // C = (2048, 0) for both bins of a word
  localparam logic [55:0] UNIT_WORD = {14'd0, 14'd2048, 14'd0, 14'd2048};

  // set control
  logic       swap;
  logic       grant;
  logic       granted;
  logic [1:0] written;
  logic [3:0] in_flight [2];

  assign swap = block_start & swap_pending;
  assign start_tag = active_tag ^ swap_pending;
  assign grant = write_request & ~granted & ~swap & (in_flight[~active_tag] == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_tag <= 1'b0;
      swap_pending <= 1'b0;
      written <= 2'b00;
      granted <= 1'b0;
      write_grant <= 1'b0;
      write_target <= 1'b1;
    end else begin
      if (swap)
        active_tag <= ~active_tag;
      swap_pending <= set_done | (swap_pending & ~swap & ~grant);
      if (set_done)
        written[write_target] <= 1'b1;
      granted <= write_request & (granted | grant);
      write_grant <= grant;
      if (grant)
        write_target <= ~active_tag;
    end
  end

  // blocks in flight per set
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 2; tag++) begin
      if (reset)
        in_flight[tag] <= 4'd0;
      else
        in_flight[tag] <= in_flight[tag]
                        + 4'(block_start & (start_tag == 1'(tag)))
                        - 4'(block_done & (block_done_tag == 1'(tag)));
    end
  end

  // banks
  logic        write_bank_a;
  logic        write_bank_b;
  logic [63:0] bank_a_data;
  logic [63:0] bank_b_data;

  assign write_bank_a = write_enable & ~write_target;
  assign write_bank_b = write_enable & write_target;

  fde_sram_256x64 u_bank_a (
    .clk          (clk),
    .chip_enable  (write_bank_a | ~read_tag),
    .write_enable (write_bank_a),
    .address      (write_bank_a ? write_address : read_address),
    .write_data   ({8'd0, write_data}),
    .read_data    (bank_a_data)
  );

  fde_sram_256x64 u_bank_b (
    .clk          (clk),
    .chip_enable  (write_bank_b | read_tag),
    .write_enable (write_bank_b),
    .address      (write_bank_b ? write_address : read_address),
    .write_data   ({8'd0, write_data}),
    .read_data    (bank_b_data)
  );

  // read select follows the macro, which samples on every clock
  logic read_tag_q;
  logic read_unit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_tag_q <= 1'b0;
      read_unit_q <= 1'b1;
    end else begin
      read_tag_q <= read_tag;
      read_unit_q <= ~written[read_tag];
    end
  end

  always_comb begin
    if (read_unit_q)
      read_data = UNIT_WORD;
    else if (read_tag_q)
      read_data = bank_b_data[55:0];
    else
      read_data = bank_a_data[55:0];
  end

  // tap-set bus register stage
  // a load enable rather than a clock gate: the solver's registers change on the edge that
  // loads this stage, and a gated capture of them races in zero-delay netlist simulation
  always_ff @(posedge clk) begin
    if (reset)
      tapset_out_valid <= 1'b0;
    else
      tapset_out_valid <= tapset_in_valid;
  end

  always_ff @(posedge clk) begin
    if (tapset_in_valid) begin
      tapset_out_target <= tapset_in_target;
      tapset_out_taps <= tapset_in_taps;
      tapset_out_share <= tapset_in_share;
      tapset_out_scale <= tapset_in_scale;
      tapset_out_modulation <= tapset_in_modulation;
    end
  end

endmodule
