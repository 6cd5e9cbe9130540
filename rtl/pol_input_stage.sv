module pol_input_stage (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        slices_ready,
  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  output logic        desc_ready,
  output logic        head_valid,
  output logic [47:0] head_data,
  input  logic        pop
);

  logic        push;
  logic        skid_valid;
  logic        skid_next;
  logic [47:0] skid_data;

  assign push = desc_valid && desc_ready;
  assign skid_next = head_valid && !pop && (skid_valid || push);

  // head, latency register 1
  always_ff @(posedge core_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!head_valid || pop) begin
      head_data <= skid_valid ? skid_data : desc_data;
    end
  end

  // skid entry
  always_ff @(posedge core_clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_valid && !pop && !skid_valid) begin
      skid_data <= desc_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= slices_ready && !skid_next;
    end
  end

endmodule
