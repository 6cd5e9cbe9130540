module pol_rr_allocator (
  input  logic       core_clk,
  input  logic       reset,
  input  logic [7:0] request,
  input  logic       advance,
  output logic [7:0] choice
);

  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] candidates;

  // first request after the port taken last, else the first request
  assign masked = request & after_last;
  assign candidates = (masked != 8'd0) ? masked : request;
  assign choice = candidates & (~candidates + 8'd1);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (advance && request != 8'd0) begin
      after_last <= ~(choice | (choice - 8'd1));
    end
  end

endmodule
