module pol_color_return (
  input  logic             core_clk,
  input  logic             reset,
  input  logic [7:0]       slice_color_valid,
  input  logic [7:0][21:0] slice_color_data,
  input  logic [7:0]       red_valid,
  input  logic [7:0][21:0] red_data,
  output logic [7:0]       color_valid,
  output logic [7:0][21:0] color_data
);

  // a slice number has either a slice or the red path behind it, never both,
  // and the other source is tied to zero
  for (genvar s = 0; s < 8; s++) begin : g_slice
    // output register, latency register 9
    always_ff @(posedge core_clk) begin
      if (reset) begin
        color_valid[s] <= 1'b0;
      end else begin
        color_valid[s] <= slice_color_valid[s] || red_valid[s];
      end
    end

    always_ff @(posedge core_clk) begin
      if (slice_color_valid[s] || red_valid[s]) begin
        color_data[s] <= slice_color_data[s] | red_data[s];
      end
    end
  end

endmodule
