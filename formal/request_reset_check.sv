module request_reset_check #(
  parameter int ANSWER_MAX = 2
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        write,
  input  logic [80:0] word,
  input  logic        answer,
  input  logic [63:0] answer_data
);

  logic [7:0]       reg_req_valid;
  logic [7:0]       reg_req_write;
  logic [7:0][11:0] reg_req_addr;
  logic [7:0][63:0] reg_req_wdata;
  logic [7:0]       reg_resp_valid;
  logic [7:0][63:0] reg_resp_rdata;
  logic             core_reset;
  logic             core_cross_reset;
  logic             ring_reset;
  logic             ring_cross_reset;
  logic             slice_rst_n;
  logic             response_write;
  logic             core_ready;
  logic             busy;
  logic             core_torn;
  logic             ring_torn;

  logic             first = 1'b1;
  logic             core_rst_last;
  logic             ring_rst_last;
  logic [2:0]       core_low_cycles = '0;
  logic [1:0]       core_low_edges = '0;
  logic [2:0]       ring_low_cycles = '0;
  logic [1:0]       ring_low_edges = '0;
  logic             ring_seen_by_core;
  logic [1:0]  ring_in_core;
  logic [1:0]  core_in_ring;
  logic             core_seen_by_ring;

  logic [1:0]       ready_stage;
  logic             request_write;
  logic [80:0]      request_word;
  logic             outstanding = 1'b0;
  logic [1:0]       answer_count = '0;
  logic [1:0]       answer_taken = '0;

  logic             slices_ready = 1'b0;
  logic             pending;
  logic [2:0]       pending_slice;
  logic [2:0]       pending_age;
  logic [2:0]       busy_age = '0;

  logic [2:0]       sent_number = '0;
  logic [2:0]       core_cleared_number = '0;
  logic [2:0]       delivered_number = '0;
  logic [80:0]      sent_word;

  request_reset_dut u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_torn        (core_torn),
    .ring_torn        (ring_torn),
    .request_write    (request_write),
    .request_word     (request_word),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_resp_valid   (reg_resp_valid),
    .reg_resp_rdata   (reg_resp_rdata),
    .reg_ready        ({8{slices_ready}}),
    .core_reset       (core_reset),
    .core_cross_reset (core_cross_reset),
    .ring_reset       (ring_reset),
    .ring_cross_reset (ring_cross_reset),
    .slice_rst_n      (slice_rst_n),
    .response_write   (response_write),
    .core_ready       (core_ready),
    .busy             (busy)
  );

  // Both clocks are free, so every phase and ratio of the two is covered. A flop updates in the step in which its
  // clock rises, from its inputs in the step before.
  always @($global_clock) begin
    first <= 1'b0;
    core_rst_last <= core_rst_n;
    ring_rst_last <= ring_rst_n;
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

  // answers pushed into the response FIFO, seen at once on the ring side
  always_ff @(posedge core_clk) begin
    if (response_write && !core_cross_reset) begin
      answer_count <= answer_count + 2'd1;
    end
  end

  // The ring controller, as the request FIFO sees it: one request at a time from a ring_clk register while the
  // synchronized core-ready is high, until it is answered or either reset comes.
  always_ff @(posedge ring_clk) begin
    ready_stage <= {ready_stage[0], core_ready};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_write <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      request_write <= write && !outstanding && ready_stage[1];
      request_word <= word;
      answer_taken <= answer_count;
      if (write && !outstanding && ready_stage[1]) begin
        outstanding <= 1'b1;
      end else if (!ready_stage[1] || answer_taken != answer_count) begin
        outstanding <= 1'b0;
      end
    end
  end

  // Slices answer each request once from a register, 1 to ANSWER_MAX cycles after it, and not after a slice
  // reset. They are ready a cycle after their reset ends, since the memory clear is not modelled.
  always_ff @(posedge core_clk) begin
    slices_ready <= slice_rst_n;
  end

  always_comb begin
    if (pending && pending_age == 3'(ANSWER_MAX)) begin
      assume (answer);
    end
  end

  always_ff @(posedge core_clk) begin
    reg_resp_valid <= '0;
    if (!slice_rst_n) begin
      pending <= 1'b0;
    end else if (reg_req_valid != '0) begin
      pending <= 1'b1;
      pending_age <= 3'd1;
      for (int s = 0; s < 8; s++) begin
        if (reg_req_valid[s]) begin
          pending_slice <= 3'(s);
        end
      end
    end else if (pending && answer) begin
      pending <= 1'b0;
      reg_resp_valid[pending_slice] <= 1'b1;
    end else if (pending) begin
      pending_age <= pending_age + 3'd1;
    end
    for (int s = 0; s < 8; s++) begin
      reg_resp_rdata[s] <= answer_data;
    end
  end

  // Requests that the request FIFO took, numbered. A slice may receive each one once, whole, and none that was
  // written before or during a core reset. One that a ring reset overtook may still be received, since the core
  // completes what it took and drops the response.
  always_ff @(posedge ring_clk) begin
    if (request_write && !ring_cross_reset) begin
      sent_number <= sent_number + 3'd1;
      sent_word <= request_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_cleared_number <= sent_number;
    end
    if (reg_req_valid != '0 && !core_reset) begin
      delivered_number <= sent_number;
    end
  end

  always_comb begin
    if (!first && !core_reset) begin
      for (int s = 0; s < 8; s++) begin
        if (reg_req_valid[s]) begin
          assert (delivered_number != sent_number);
          assert (core_cleared_number != sent_number);
          assert (sent_word[79:76] == 4'(s));
          assert (reg_req_write[s] == sent_word[80]);
          assert (reg_req_addr[s] == sent_word[75:64]);
          assert (reg_req_wdata[s] == sent_word[63:0]);
        end
      end
    end
  end

  // the register master is never busy for longer than a slice takes to answer
  always_ff @(posedge core_clk) begin
    if (!busy || core_reset) begin
      busy_age <= '0;
    end else if (busy_age != '1) begin
      busy_age <= busy_age + 3'd1;
    end
  end

  always_comb begin
    if (!first) begin
      assert (busy_age <= 3'(ANSWER_MAX + 3));
    end
  end

endmodule
