module pol_grant_stage (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        slot_pulse_q,
  output logic        pulse_take,
  input  logic        visit_no_grant,
  input  logic        grant_write,
  input  logic [8:0]  grant_service,
  input  logic [9:0]  grant_slot,
  input  logic [9:0]  grant_bytes,
  input  logic        empty_debit,
  output logic        grant_valid,
  output logic [31:0] grant_data,
  input  logic        grant_ready,
  output logic [31:0] skipped_slots
);

  logic [2:0]  places_used;
  logic        grant_leave;
  logic [2:0]  places_returned;
  logic [28:0] write_word;
  logic        output_load;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_head_next;
  logic [1:0]  queue_tail_next;
  logic [28:0] queue_word [3];
  logic [28:0] output_word;

  // places
  assign pulse_take = slot_pulse_q && !places_used[2];
  assign grant_leave = grant_valid && grant_ready;
  assign places_returned = {2'b00, grant_leave} + {2'b00, visit_no_grant} + {2'b00, empty_debit};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      places_used <= 3'd0;
    end else begin
      places_used <= places_used + {2'b00, pulse_take} - places_returned;
    end
  end

  // skipped pulses
  always_ff @(posedge core_clk) begin
    if (reset) begin
      skipped_slots <= 32'd0;
    end else if (slot_pulse_q && !pulse_take && !(&skipped_slots)) begin
      skipped_slots <= skipped_slots + 32'd1;
    end
  end

  // fifo of three words behind the port register
  // a grant holds its place until it leaves, so four places never overfill the four words
  assign write_word = {grant_slot, grant_bytes, grant_service};
  assign output_load = !grant_valid || grant_ready;
  assign queue_pop = output_load && (queue_count != 2'd0);
  assign queue_push = grant_write && !(output_load && (queue_count == 2'd0));
  assign queue_head_next = (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
  assign queue_tail_next = (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_head <= queue_head_next;
      end
      if (queue_push) begin
        queue_tail <= queue_tail_next;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (queue_push && (queue_tail == 2'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [28:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign queue_word[i] = stored;
  end

  // port register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      output_word <= 29'd0;
    end else if (output_load) begin
      grant_valid <= queue_pop || grant_write;
      if (queue_pop) begin
        output_word <= queue_word[queue_head];
      end else if (grant_write) begin
        output_word <= write_word;
      end
    end
  end

  assign grant_data = {output_word[28:9], 3'b000, output_word[8:0]};

endmodule
