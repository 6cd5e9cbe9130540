module pol_mem_clear (
  input  logic       core_clk,
  input  logic       reset,
  output logic       param_clear,
  output logic       bucket_clear,
  output logic [7:0] clear_addr,
  output logic       clear_done
);

  // parameter banks take 256 cycles, bucket and wheel banks 128
  always_ff @(posedge core_clk) begin
    if (reset) begin
      clear_addr <= '0;
      param_clear <= 1'b1;
      bucket_clear <= 1'b1;
    end else if (param_clear) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd127) begin
        bucket_clear <= 1'b0;
      end
      if (clear_addr == 8'd255) begin
        param_clear <= 1'b0;
      end
    end
  end

  assign clear_done = ~param_clear;

endmodule
