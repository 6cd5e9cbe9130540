module desc_ready_window_check #(
  parameter int NUM_SLICES = 8,
  parameter int AFTER = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,
  input  logic [7:0]       desc_valid,
  input  logic [383:0]     desc_data,
  input  logic [7:0]       slice_ready,
  input  logic [7:0]       other_reg_ready,
  input  logic             request_valid,
  input  logic [80:0]      request_data,
  input  logic [7:0]       reg_resp_valid,
  input  logic [7:0][63:0] reg_resp_rdata,
  input  logic [7:0]       color_valid,
  input  logic             slot_pulse,
  input  logic             grant_ready,
  input  logic [11:0]      time_now,
  input  logic             reg_req_valid,
  input  logic             reg_req_write,
  input  logic [11:0]      reg_req_addr,
  input  logic [63:0]      reg_req_wdata
);

  logic             core_reset;
  logic             core_ring_reset;
  logic             slice_rst_n;
  logic [7:0]       desc_ready;
  logic [7:0]       head_valid;
  logic [7:0][47:0] head_data;
  logic [7:0]       head_pop;
  logic [7:0]       slice_valid;
  logic [7:0][47:0] slice_data;
  logic [7:0]       reg_ready;
  logic             core_ready;
  logic             slice_reg_ready;
  logic             window;

  logic       first = 1'b1;
  logic [7:0] slice_reset_last;

  // the ring side's flops take core_clk here, since only the core side's resets are used
  pol_reset u_reset (
    .core_clk         (core_clk),
    .ring_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .core_reset       (core_reset),
    .core_ring_reset  (core_ring_reset),
    .core_cross_reset (),
    .ring_reset       (),
    .ring_cross_reset (),
    .slice_rst_n      (slice_rst_n)
  );

  for (genvar p = 0; p < 8; p++) begin : g_port
    pol_input_stage u_input (
      .core_clk     (core_clk),
      .reset        (core_reset),
      .slices_ready (core_ready),
      .desc_valid   (desc_valid[p]),
      .desc_data    (desc_data[48*p+:48]),
      .desc_ready   (desc_ready[p]),
      .head_valid   (head_valid[p]),
      .head_data    (head_data[p]),
      .pop          (head_pop[p])
    );
  end

  pol_crossbar #(
    .NUM_SLICES (NUM_SLICES)
  ) u_crossbar (
    .core_clk    (core_clk),
    .reset       (core_reset),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (head_pop),
    .slice_valid (slice_valid),
    .slice_data  (slice_data),
    .slice_ready (slice_ready),
    .red_valid   (),
    .red_data    ()
  );

  pol_reg_master #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reg_master (
    .core_clk       (core_clk),
    .reset          (core_reset),
    .ring_reset     (core_ring_reset),
    .request_valid  (request_valid),
    .request_read   (),
    .request_data   (request_data),
    .response_write (),
    .response_data  (),
    .reg_req_valid  (),
    .reg_req_write  (),
    .reg_req_addr   (),
    .reg_req_wdata  (),
    .reg_resp_valid (reg_resp_valid),
    .reg_resp_rdata (reg_resp_rdata),
    .reg_ready      (reg_ready),
    .color_valid    (color_valid),
    .core_ready     (core_ready)
  );

  // slice 0 with its memory clear cut, so that clear_done is free; the other slices are free
  pol_slice u_slice (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (),
    .desc_valid     (slice_valid[0]),
    .desc_data      (slice_data[0]),
    .desc_ready     (),
    .color_valid    (),
    .color_data     (),
    .grant_valid    (),
    .grant_data     (),
    .grant_ready    (grant_ready),
    .slot_pulse     (slot_pulse),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_resp_valid (),
    .reg_resp_rdata (),
    .reg_ready      (slice_reg_ready)
  );

  // the crossbar sees any slice ready, which covers the released FIFO's and the mutant's. The window is the slice's
  // own reset and the AFTER cycles behind it.
  always_ff @(posedge core_clk) begin
    slice_reset_last <= {slice_reset_last[6:0], u_slice.reset};
  end

  assign window = u_slice.reset || (slice_reset_last[AFTER-1:0] != '0);
  assign reg_ready = {other_reg_ready[7:1], slice_reg_ready};

  // core_rst_n low at power-up, then free: the window holds for a reset of any length
  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end
  end

  always_comb begin
    if (!first && window) begin
      assert (!slice_valid[0]);
    end
  end

endmodule
