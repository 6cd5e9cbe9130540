module pol_crossbar #(
  parameter int NUM_SLICES = 8
) (
  input  logic            core_clk,
  input  logic            reset,
  input  logic [7:0]       head_valid,
  input  logic [7:0][47:0] head_data,
  output logic [7:0]       pop,
  output logic [7:0]       slice_valid,
  output logic [7:0][47:0] slice_data,
  input  logic [7:0]       slice_ready,
  output logic [7:0]       red_valid,
  output logic [7:0][21:0] red_data
);

  logic [7:0][7:0] grant;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [7:0]  request;
    logic [7:0]  choice;
    logic        take;
    logic [47:0] selected;

    for (genvar p = 0; p < 8; p++) begin : g_request
      assign request[p] = head_valid[p] && head_data[p][11:9] == 3'(s);
    end

    pol_rr_allocator u_allocator (
      .core_clk (core_clk),
      .reset    (reset),
      .request  (request),
      .advance  (take),
      .choice   (choice)
    );

    assign grant[s] = take ? choice : 8'd0;

    // 8:1 multiplexer
    always_comb begin
      selected = '0;
      for (int p = 0; p < 8; p++) begin
        selected = selected | (choice[p] ? head_data[p] : 48'd0);
      end
    end

    if (s < NUM_SLICES) begin : g_built
      // output register, latency register 2, wired straight to the slice port
      logic        output_valid;
      logic [47:0] output_data;

      assign take = !output_valid || slice_ready[s];

      always_ff @(posedge core_clk) begin
        if (reset) begin
          output_valid <= 1'b0;
        end else if (take) begin
          output_valid <= request != 8'd0;
        end
      end

      always_ff @(posedge core_clk) begin
        if (take && request != 8'd0) begin
          output_data <= selected;
        end
      end

      assign slice_valid[s] = output_valid;
      assign slice_data[s] = output_data;

      assign red_valid[s] = 1'b0;
      assign red_data[s] = '0;
    end else begin : g_absent
      logic unused_ready;

      // no slice behind this allocator: answer red at once
      assign take = 1'b1;
      assign unused_ready = slice_ready[s];
      assign slice_valid[s] = 1'b0;
      assign slice_data[s] = '0;
      assign red_valid[s] = request != 8'd0;
      assign red_data[s] = {selected[47:28], 2'd2};
    end
  end

  // a port's head selects one slice, so at most one grant per port
  always_comb begin
    pop = '0;
    for (int s = 0; s < 8; s++) begin
      pop = pop | grant[s];
    end
  end

endmodule
