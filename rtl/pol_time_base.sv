module pol_time_base (
  input  logic        core_clk,
  input  logic        reset,
  output logic [31:0] time_value,
  output logic [11:0] time_now
);

  logic [4:0]  prescale;
  logic [31:0] ticks;
  logic [11:0] time_spine;

  // tick count
  always_ff @(posedge core_clk) begin
    if (reset) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ticks <= '0;
    end else if (prescale == 5'd31) begin
      ticks <= ticks + 32'd1;
    end
  end

  // export, and the same two registers to every slice
  always_ff @(posedge core_clk) begin
    time_value <= ticks;
    time_spine <= ticks[11:0];
    time_now <= time_spine;
  end

endmodule
