module fde_sample_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        eng_time_valid,
  input  logic        eng_time_first,
  input  logic [63:0] eng_time_data,
  output logic        eng_time_ready,
  input  logic        tag_push,
  input  logic        tag_push_value,
  output logic        tag_pop,
  input  logic        advance,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_last,
  output logic [7:0]  read_pair,
  output logic        read_tag,
  output logic [63:0] read_data
);

  localparam logic [7:0] LAST_READ_PAIR = 8'd223;
  localparam logic [7:0] LAST_WRITE_PAIR = 8'd255;

  // engine pin registers
  logic        time_valid_q;
  logic        time_ready_q;
  logic        time_first_q;
  logic [63:0] time_data_q;
  logic        accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_valid_q <= 1'b0;
      time_ready_q <= 1'b0;
    end else begin
      time_valid_q <= eng_time_valid;
      time_ready_q <= eng_time_ready;
    end
    time_first_q <= eng_time_first;
    time_data_q <= eng_time_data;
  end

  assign accept = time_valid_q & time_ready_q;

  // tag queue
  logic [3:0] queue_tag;
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic       queue_push;
  logic [1:0] queue_tail;

  assign queue_tail = queue_head + queue_count[1:0];
  assign queue_push = tag_push & (queue_count != 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_count <= '0;
      tag_pop <= 1'b0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      tag_pop <= queue_pop;
    end
    if (queue_push) begin
      queue_tag[queue_tail] <= tag_push_value;
    end
  end

  // write side
  logic       write_slot;
  logic [7:0] write_pair;
  logic       write_active;
  logic       write_tag;
  logic [1:0] slot_tag;
  logic       block_start;
  logic       block_abandon;
  logic       store;
  logic       store_last;
  logic [7:0] store_pair;
  logic       store_tag;

  assign block_start = accept & time_first_q;
  assign queue_pop = block_start & (queue_count != 3'd0);
  assign block_abandon = block_start & write_active;
  assign store = block_start ? queue_pop : (accept & write_active);
  assign store_pair = block_start ? 8'd0 : write_pair;
  assign store_tag = block_start ? queue_tag[queue_head] : write_tag;
  assign store_last = store & (store_pair == LAST_WRITE_PAIR);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair <= '0;
      write_active <= 1'b0;
    end else if (store_last) begin
      write_pair <= '0;
      write_active <= 1'b0;
    end else if (store) begin
      write_pair <= store_pair + 8'd1;
      write_active <= 1'b1;
    end else if (block_start) begin
      write_pair <= '0;
      write_active <= 1'b0;
    end
    if (block_start) begin
      write_tag <= store_tag;
    end
  end

  // Slot and dropped-block state is read by the stalled read side, so it is
  // kept as counts on gated clocks. A write-side count changes only through
  // its gate enable, and a gated register never samples a free-running
  // register on the edge at which that register changes.
  logic [1:0] written_count;
  logic [1:0] released_count;
  logic [1:0] issued_count;
  logic       written_clk;

  assign write_slot = written_count[0];

  fde_clock_gate u_gate_written (
    .clk         (clk),
    .enable      (store_last | reset),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  // write_tag is set at a block's first pair, never at its last
  always_ff @(posedge written_clk) begin
    if (reset) begin
      written_count <= '0;
    end else begin
      written_count <= written_count + 2'd1;
    end
    if (~write_slot) begin
      slot_tag[0] <= write_tag;
    end
    if (write_slot) begin
      slot_tag[1] <= write_tag;
    end
  end

  // dropped-block markers owed to the filter, counted by tag
  logic [1:0] abandoned_count_0;
  logic [1:0] abandoned_count_1;
  logic [1:0] dropped_count_0;
  logic [1:0] dropped_count_1;
  logic [1:0] drop_owed_0;
  logic [1:0] drop_owed_1;
  logic       abandon_0_clk;
  logic       abandon_1_clk;
  logic       drop_pending;
  logic       drop_issue_tag;

  fde_clock_gate u_gate_abandon_0 (
    .clk         (clk),
    .enable      ((block_abandon & ~write_tag) | reset),
    .test_enable (scan_en),
    .gated_clk   (abandon_0_clk)
  );

  fde_clock_gate u_gate_abandon_1 (
    .clk         (clk),
    .enable      ((block_abandon & write_tag) | reset),
    .test_enable (scan_en),
    .gated_clk   (abandon_1_clk)
  );

  always_ff @(posedge abandon_0_clk) begin
    if (reset) begin
      abandoned_count_0 <= '0;
    end else begin
      abandoned_count_0 <= abandoned_count_0 + 2'd1;
    end
  end

  always_ff @(posedge abandon_1_clk) begin
    if (reset) begin
      abandoned_count_1 <= '0;
    end else begin
      abandoned_count_1 <= abandoned_count_1 + 2'd1;
    end
  end

  assign drop_owed_0 = abandoned_count_0 - dropped_count_0;
  assign drop_owed_1 = abandoned_count_1 - dropped_count_1;
  assign drop_pending = (drop_owed_0 != 2'd0) | (drop_owed_1 != 2'd0);
  assign drop_issue_tag = (drop_owed_0 == 2'd0);

  // Ready leaves room for the pair being written, the pair that may transfer
  // in this cycle and the next one, because the ready pin is a register.
  logic ready_next;

  logic [1:0] full_count;

  assign full_count = written_count - released_count;
  assign ready_next = (full_count != 2'd2)
                    & ((write_pair <= 8'd253) | (full_count == 2'd0))
                    & ~drop_pending
                    & ~block_abandon;

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_time_ready <= 1'b0;
    end else begin
      eng_time_ready <= ready_next;
    end
  end

  // read side, held by the stall
  logic       read_clk;
  logic       read_slot_next;
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [7:0] issue_pair;
  logic       issue_slot;
  logic       issue_tag;
  logic       read_slot;
  logic       read_start;

  fde_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  assign read_slot_next = issued_count[0];
  assign read_start = ~(issue_valid & ~issue_last) & ~drop_pending & (issued_count != written_count);

  always_ff @(posedge read_clk) begin
    if (reset) begin
      issued_count <= '0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else if (issue_valid & ~issue_last) begin
      issue_first <= 1'b0;
      issue_last <= (issue_pair == LAST_READ_PAIR - 8'd1);
    end else if (drop_pending) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b1;
    end else if (read_start) begin
      issued_count <= issued_count + 2'd1;
      issue_valid <= 1'b1;
      issue_first <= 1'b1;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end
    if (issue_valid & ~issue_last) begin
      issue_pair <= issue_pair + 8'd1;
    end else begin
      issue_pair <= 8'd0;
    end
    if (~(issue_valid & ~issue_last)) begin
      issue_slot <= read_slot_next;
      issue_tag <= drop_pending ? drop_issue_tag : slot_tag[read_slot_next];
    end
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      dropped_count_0 <= '0;
      dropped_count_1 <= '0;
    end else if (~(issue_valid & ~issue_last) & drop_pending) begin
      dropped_count_0 <= dropped_count_0 + {1'b0, ~drop_issue_tag};
      dropped_count_1 <= dropped_count_1 + {1'b0, drop_issue_tag};
    end
  end

  // the pair whose words come out of the macros in this cycle
  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_first <= issue_first;
      read_last <= issue_last;
    end
    read_pair <= issue_pair;
    read_slot <= issue_slot;
    read_tag <= issue_tag;
  end

  // A slot is freed when the filter captures its last pair, not when the
  // address is issued, because a stall may still need to read it again.
  always_ff @(posedge read_clk) begin
    if (reset) begin
      released_count <= '0;
    end else if (read_valid & read_last) begin
      released_count <= released_count + 2'd1;
    end
  end

  // macros, slot b in u_sample_(2b) and u_sample_(2b+1)
  logic [7:0]  read_address;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_address [4];
  logic [31:0] macro_write_data [4];
  logic [31:0] macro_data [4];

  // a frozen cycle reads the word in flight again
  assign read_address = advance ? issue_pair : read_pair;

  for (genvar index = 0; index < 4; index++) begin : g_macro
    localparam logic SLOT = 1'(index / 2);
    localparam logic BANK = 1'(index % 2);
    logic       read_now;
    logic [7:0] write_address;

    assign macro_write[index] = store & (write_slot == SLOT);
    assign read_now = advance ? (issue_valid & (issue_slot == SLOT)) : (read_valid & (read_slot == SLOT));
    assign macro_enable[index] = macro_write[index] | read_now;

    // bit-reversed pair m holds samples rev(2m) and rev(2m) + 256
    assign write_address = {BANK ^ store_pair[7], store_pair[0], store_pair[1], store_pair[2], store_pair[3], store_pair[4], store_pair[5], store_pair[6]};
    assign macro_address[index] = macro_write[index] ? write_address : read_address;
    assign macro_write_data[index] = (BANK == store_pair[7]) ? time_data_q[31:0] : time_data_q[63:32];
  end

  fde_sram_256x32 u_sample_0 (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (macro_write_data[0]),
    .read_data    (macro_data[0])
  );

  fde_sram_256x32 u_sample_1 (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (macro_write_data[1]),
    .read_data    (macro_data[1])
  );

  fde_sram_256x32 u_sample_2 (
    .clk          (clk),
    .chip_enable  (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (macro_write_data[2]),
    .read_data    (macro_data[2])
  );

  fde_sram_256x32 u_sample_3 (
    .clk          (clk),
    .chip_enable  (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (macro_write_data[3]),
    .read_data    (macro_data[3])
  );

  // sample 2j lies in bank j[7], sample 2j+1 in the other
  logic [31:0] even_sample;
  logic [31:0] odd_sample;

  assign even_sample = macro_data[{read_slot, read_pair[7]}];
  assign odd_sample = macro_data[{read_slot, ~read_pair[7]}];
  assign read_data = {odd_sample, even_sample};

endmodule
