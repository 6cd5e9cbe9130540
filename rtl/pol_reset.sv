module pol_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_reset,
  output logic       core_ring_reset,
  output logic       core_cross_reset,
  output logic       ring_reset,
  output logic       ring_cross_reset,
  output logic       slice_rst_n
);

  logic core_sync_n;
  logic core_ring_sync_n;
  logic ring_sync_n;
  logic ring_core_sync_n;
  logic core_ring_sampled;
  logic ring_core_sampled;
  logic [1:0] slice_stage;

  // own domains
  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_n)
  );

  reset_sync u_ring_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_n)
  );

  // other domain, for both sides of the crossings
  reset_sync u_core_ring_sync (
    .clk        (core_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_ring_sync_n)
  );

  reset_sync u_ring_core_sync (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_core_sync_n)
  );

  // The other domain's reset is sampled by one flop of this clock, so that the logic behind it sees the change at a
  // single edge. A second flop would let a pointer that the other side has reset arrive before the reset.
  always_ff @(posedge core_clk) begin
    core_ring_sampled <= !core_ring_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_core_sampled <= !ring_core_sync_n;
  end

  assign core_reset = !core_sync_n;
  assign core_ring_reset = test_mode ? !core_ring_sync_n : core_ring_sampled;
  assign core_cross_reset = core_reset || core_ring_reset;
  assign ring_reset = !ring_sync_n;
  assign ring_cross_reset = ring_reset || (test_mode ? !ring_core_sync_n : ring_core_sampled);

  // slice reset pipeline
  always_ff @(posedge core_clk) begin
    slice_stage <= {slice_stage[0], core_sync_n};
  end

  assign slice_rst_n = slice_stage[1];

endmodule
