module response_reset_check #(
  parameter int RING_ID = 5
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic        answer,
  input  logic [63:0] answer_data
);

  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        request_write;
  logic        core_reset;
  logic        core_cross_reset;
  logic        ring_reset;
  logic        ring_cross_reset;
  logic        send_start;
  logic        accepted;
  logic [63:0] data;
  logic        core_torn;
  logic        ring_torn;

  logic        first = 1'b1;
  logic        core_rst_last;
  logic        ring_rst_last;
  logic [2:0]  core_low_cycles = '0;
  logic [1:0]  core_low_edges = '0;
  logic [2:0]  ring_low_cycles = '0;
  logic [1:0]  ring_low_edges = '0;
  logic        ring_seen_by_core;
  logic [1:0]  ring_in_core;
  logic [1:0]  core_in_ring;
  logic        core_seen_by_ring;

  logic        core_ready = 1'b0;
  logic [1:0]  asked_count = '0;
  logic [1:0]  answered_count = '0;
  logic        response_write = 1'b0;
  logic [63:0] response_word;

  logic [2:0]  pushed_number = '0;
  logic [63:0] pushed_word;
  logic [2:0]  ring_cleared_number = '0;
  logic [2:0]  used_number = '0;

  response_reset_dut u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_torn        (core_torn),
    .ring_torn        (ring_torn),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_ready       (core_ready),
    .request_write    (request_write),
    .response_write   (response_write),
    .response_word    (response_word),
    .core_reset       (core_reset),
    .core_cross_reset (core_cross_reset),
    .ring_reset       (ring_reset),
    .ring_cross_reset (ring_cross_reset),
    .send_start       (send_start),
    .accepted         (accepted),
    .data             (data)
  );

  // Both clocks are free, so every phase and ratio of the two is covered. A flop updates in the step in which its
  // clock rises, from its inputs in the step before.
  always @($global_clock) begin
    first <= 1'b0;
    core_rst_last <= core_rst_n;
    ring_rst_last <= ring_rst_n;
  end

  // every message on ring_in is a request for the block, so that all of ring_out is its own responses
  always_comb begin
    if (ring_in_valid) begin
      assume (!ring_in_data[15] && ring_in_data[13:8] == 6'(RING_ID));
    end
  end

  // reset pins low at power-up, and every low period at least 4 core cycles and 3 ring_clk edges long, counting the
  // edges that sample the pin low
  always_ff @(posedge core_clk) begin
    core_low_cycles <= core_rst_n ? 3'd0 : (core_low_cycles == '1) ? core_low_cycles : core_low_cycles + 3'd1;
    ring_low_cycles <= ring_rst_n ? 3'd0 : (ring_low_cycles == '1) ? ring_low_cycles : ring_low_cycles + 3'd1;
  end

  always_ff @(posedge ring_clk) begin
    core_low_edges <= core_rst_n ? 2'd0 : (core_low_edges == '1) ? core_low_edges : core_low_edges + 2'd1;
    ring_low_edges <= ring_rst_n ? 2'd0 : (ring_low_edges == '1) ? ring_low_edges : ring_low_edges + 2'd1;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (!ring_rst_n);
    end else begin
      if (core_rst_n && !core_rst_last) begin
        assume (core_low_cycles >= 3'd4);
        assume (core_low_edges >= 2'd3);
      end
      if (ring_rst_n && !ring_rst_last) begin
        assume (ring_low_cycles >= 3'd4);
        assume (ring_low_edges >= 2'd3);
      end
    end
  end

  // The first edge of one domain after the other domain's reset reached its synchronizer there, which the two
  // flops below repeat. The proof script lets every flop of that domain whose input the synchronizer reaches
  // through logic take any value at that edge, as flops at the ends of a buffer tree may see the reset one cycle
  // apart.
  always_ff @(posedge core_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_in_core <= 2'b00;
    end else begin
      ring_in_core <= {ring_in_core[0], 1'b1};
    end
  end

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_ring <= 2'b00;
    end else begin
      core_in_ring <= {core_in_ring[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk) begin
    ring_seen_by_core <= ring_in_core[1];
  end

  always_ff @(posedge ring_clk) begin
    core_seen_by_ring <= core_in_ring[1];
  end

  assign core_torn = ring_seen_by_core && !ring_in_core[1];
  assign ring_torn = core_seen_by_ring && !core_in_ring[1];

  // The core, as the response FIFO sees it: ready a cycle after its reset, and one answer for each request that the
  // ring side wrote, at any core edge after it while neither side of the crossing is in reset. A reset forgets the
  // requests before it.
  always_ff @(posedge core_clk) begin
    core_ready <= !core_reset;
  end

  always_ff @(posedge ring_clk) begin
    if (request_write && !ring_cross_reset) begin
      asked_count <= asked_count + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    response_write <= answer && !core_reset && !core_cross_reset && asked_count != answered_count && !response_write;
    response_word <= answer_data;
    if (core_cross_reset || response_write) begin
      answered_count <= asked_count;
    end
  end

  // Responses that the response FIFO took, numbered. An accepted response that starts to leave carries the last
  // one, whole, once, and never one that was written before or during a ring reset.
  always_ff @(posedge core_clk) begin
    if (response_write && !core_cross_reset) begin
      pushed_number <= pushed_number + 3'd1;
      pushed_word <= response_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_cleared_number <= pushed_number;
    end else if (send_start && accepted) begin
      used_number <= pushed_number;
    end
  end

  always_comb begin
    if (!first && !ring_reset && send_start && accepted) begin
      assert (data == pushed_word);
      assert (used_number != pushed_number);
      assert (ring_cleared_number != pushed_number);
    end
  end

endmodule
