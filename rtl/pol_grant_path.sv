module pol_grant_path #(
  parameter int NUM_SLICES = 8
) (
  input  logic             core_clk,
  input  logic             reset,
  input  logic [7:0]       slice_grant_valid,
  input  logic [7:0][31:0] slice_grant_data,
  output logic [7:0]       slice_grant_ready,
  output logic [7:0]       grant_valid,
  output logic [7:0][31:0] grant_data,
  input  logic [7:0]       grant_ready
);

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic        take;
    logic        move;
    logic        output_valid;
    logic [28:0] output_data;
    logic        ready_out;
    logic        skid_valid;
    logic        skid_next;
    logic        valid_next;
    logic        ready_seen;
    logic [28:0] skid_data;
    logic [28:0] incoming;

    // the slice registers its ready input, so it sends against the ready of the cycle before
    assign take = slice_grant_valid[s] && ready_seen;
    assign move = !output_valid || grant_ready[s];
    assign skid_next = output_valid && !grant_ready[s] && (skid_valid || take);
    assign valid_next = move ? (skid_valid || take) : output_valid;
    // the slice field is the path's own number, so it is added after the registers
    assign incoming = {slice_grant_data[s][31:12], slice_grant_data[s][8:0]};

    // output register at the east pins
    always_ff @(posedge core_clk) begin
      if (reset) begin
        output_valid <= 1'b0;
      end else if (move) begin
        output_valid <= skid_valid || take;
      end
    end

    always_ff @(posedge core_clk) begin
      if (move) begin
        output_data <= skid_valid ? skid_data : incoming;
      end
    end

    assign grant_valid[s] = output_valid;
    assign grant_data[s] = {output_data[28:9], 3'(s), output_data[8:0]};

    // skid entry
    always_ff @(posedge core_clk) begin
      if (reset) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (output_valid && !grant_ready[s] && !skid_valid) begin
        skid_data <= incoming;
      end
    end

    // ready only when both places are free, so a grant already sent always fits
    always_ff @(posedge core_clk) begin
      if (reset) begin
        ready_out <= 1'b0;
      end else begin
        ready_out <= !valid_next && !skid_next;
      end
    end

    assign slice_grant_ready[s] = ready_out;

    always_ff @(posedge core_clk) begin
      if (reset) begin
        ready_seen <= 1'b0;
      end else begin
        ready_seen <= ready_out;
      end
    end
  end

  for (genvar s = NUM_SLICES; s < 8; s++) begin : g_absent
    logic unused_grant;

    assign unused_grant = ^{slice_grant_valid[s], slice_grant_data[s], grant_ready[s]};
    assign slice_grant_ready[s] = 1'b0;
    assign grant_valid[s] = 1'b0;
    assign grant_data[s] = '0;
  end

endmodule
