module desc_ready_fifo_check #(
  parameter bit QUIET_AFTER_RESET = 1'b1
) (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        clear_done,
  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  input  logic        head_take
);

  // copy 0 is the released FIFO, copy 1 the mutant
  logic [1:0]       desc_ready;
  logic [1:0]       head_valid;
  logic [1:0][44:0] head_data;

  logic first = 1'b1;
  logic reset_last;
  logic [3:0] distance;

  pol_desc_fifo u_released (
    .core_clk   (core_clk),
    .reset      (reset),
    .clear_done (clear_done),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_take  (head_take)
  );

  pol_desc_fifo_mutant u_mutant (
    .core_clk   (core_clk),
    .reset      (reset),
    .clear_done (clear_done),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .head_take  (head_take)
  );

  // reset at power-up, and no descriptor while the reset is high or in the cycle after it, as the window check
  // proves for the top
  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    reset_last <= reset;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
    if (reset || (QUIET_AFTER_RESET && reset_last)) begin
      assume (!desc_valid);
    end
  end

  // the head is read only while it is valid; desc_ready may differ only after an edge with the reset high
  always_comb begin
    if (!first) begin
      assert (head_valid[0] == head_valid[1]);
      if (head_valid[0]) begin
        assert (head_data[0] == head_data[1]);
      end
      if (!reset_last) begin
        assert (desc_ready[0] == desc_ready[1]);
      end
    end
  end

  // invariants for the induction: equal control state, and equal data wherever it can still be read. The data
  // flops have no reset, so the copies start with different contents.
  always_comb begin
    if (!first) begin
      assert (u_released.port_valid == u_mutant.port_valid);
      assert (u_released.write_pointer == u_mutant.write_pointer);
      assert (u_released.read_pointer == u_mutant.read_pointer);
      assert (u_released.count == u_mutant.count);
      assert (u_released.count <= 5'd16);
      assert (u_released.write_pointer == u_released.read_pointer + u_released.count[3:0]);
      if (u_released.port_valid) begin
        assert (u_released.port_data == u_mutant.port_data);
      end
      for (int i = 0; i < 16; i++) begin
        distance = 4'(i) - u_released.read_pointer;
        if ({1'b0, distance} < u_released.count) begin
          assert (u_released.entries[i] == u_mutant.entries[i]);
        end
      end
    end
  end

endmodule
