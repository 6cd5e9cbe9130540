`ifndef DALTON_POL_NUM_SLICES
`define DALTON_POL_NUM_SLICES 6
`endif

module dalton_pol #(
  parameter int NUM_SLICES = `DALTON_POL_NUM_SLICES,
  parameter int RING_ID = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   desc_valid,
  input  logic [383:0] desc_data,
  output logic [7:0]   desc_ready,
  output logic [7:0]   color_valid,
  output logic [175:0] color_data,
  output logic [7:0]   grant_valid,
  output logic [255:0] grant_data,
  input  logic [7:0]   grant_ready,
  input  logic [7:0]   slot_pulse,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic [31:0]  time_value,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic core_reset;
  logic core_ring_reset;
  logic core_cross_reset;
  logic ring_reset;
  logic ring_cross_reset;
  logic slice_rst_n;

  logic [7:0]       head_valid;
  logic [7:0][47:0] head_data;
  logic [7:0]       head_pop;
  logic             core_ready;

  logic [7:0]       slice_desc_valid;
  logic [7:0][47:0] slice_desc_data;
  logic [7:0]       slice_desc_ready;
  logic [7:0]       slice_color_valid;
  logic [7:0][21:0] slice_color_data;
  logic [7:0]       red_valid;
  logic [7:0][21:0] red_data;
  logic [7:0]       slice_grant_valid;
  logic [7:0][31:0] slice_grant_data;
  logic [7:0]       slice_grant_ready;
  logic [7:0]       slice_slot_pulse;
  logic [11:0]      time_now;

  logic [7:0]       reg_req_valid;
  logic [7:0]       reg_req_write;
  logic [7:0][11:0] reg_req_addr;
  logic [7:0][63:0] reg_req_wdata;
  logic [7:0]       reg_resp_valid;
  logic [7:0][63:0] reg_resp_rdata;
  logic [7:0]       reg_ready;

  logic        request_write;
  logic [80:0] request_word;
  logic        request_valid;
  logic        request_read;
  logic [80:0] request_data;
  logic        response_write;
  logic [63:0] response_word;
  logic        response_valid;
  logic        response_read;
  logic [63:0] response_data;

  logic [3:0] unused_scan_in;

  // resets
  pol_reset u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .core_ring_reset  (core_ring_reset),
    .core_cross_reset (core_cross_reset),
    .ring_reset       (ring_reset),
    .ring_cross_reset (ring_cross_reset),
    .slice_rst_n      (slice_rst_n)
  );

  // descriptors in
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
    .slice_valid (slice_desc_valid),
    .slice_data  (slice_desc_data),
    .slice_ready (slice_desc_ready),
    .red_valid   (red_valid),
    .red_data    (red_data)
  );

  // colors out
  pol_color_return u_color (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .slice_color_valid (slice_color_valid),
    .slice_color_data  (slice_color_data),
    .red_valid         (red_valid),
    .red_data          (red_data),
    .color_valid       (color_valid),
    .color_data        (color_data)
  );

  // grants and slot pulses
  pol_grant_path #(
    .NUM_SLICES (NUM_SLICES)
  ) u_grant (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .slice_grant_valid (slice_grant_valid),
    .slice_grant_data  (slice_grant_data),
    .slice_grant_ready (slice_grant_ready),
    .grant_valid       (grant_valid),
    .grant_data        (grant_data),
    .grant_ready       (grant_ready)
  );

  pol_slot_pipe u_slot (
    .core_clk         (core_clk),
    .slot_pulse       (slot_pulse),
    .slice_slot_pulse (slice_slot_pulse)
  );

  // time base
  pol_time_base u_time (
    .core_clk   (core_clk),
    .reset      (core_reset),
    .time_value (time_value),
    .time_now   (time_now)
  );

  // register ring
  pol_ring_ctrl #(
    .RING_ID (RING_ID)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (core_ready),
    .request_write  (request_write),
    .request_data   (request_word),
    .response_valid (response_valid),
    .response_read  (response_read),
    .response_data  (response_data)
  );

  pol_async_fifo #(
    .WIDTH (81)
  ) u_request_fifo (
    .write_clk   (ring_clk),
    .write_reset (ring_cross_reset),
    .write       (request_write),
    .write_data  (request_word),
    .read_clk    (core_clk),
    .read_reset  (core_cross_reset),
    .read_valid  (request_valid),
    .read        (request_read),
    .read_data   (request_data)
  );

  pol_async_fifo #(
    .WIDTH (64)
  ) u_response_fifo (
    .write_clk   (core_clk),
    .write_reset (core_cross_reset),
    .write       (response_write),
    .write_data  (response_word),
    .read_clk    (ring_clk),
    .read_reset  (ring_cross_reset),
    .read_valid  (response_valid),
    .read        (response_read),
    .read_data   (response_data)
  );

  pol_reg_master #(
    .NUM_SLICES (NUM_SLICES),
    .RING_ID    (RING_ID)
  ) u_reg_master (
    .core_clk       (core_clk),
    .reset          (core_reset),
    .ring_reset     (core_ring_reset),
    .request_valid  (request_valid),
    .request_read   (request_read),
    .request_data   (request_data),
    .response_write (response_write),
    .response_data  (response_word),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_resp_valid (reg_resp_valid),
    .reg_resp_rdata (reg_resp_rdata),
    .reg_ready      (reg_ready),
    .color_valid    (color_valid),
    .core_ready     (core_ready)
  );

  // slices
  pol_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .desc_valid     (slice_desc_valid[0]),
    .desc_data      (slice_desc_data[0]),
    .desc_ready     (slice_desc_ready[0]),
    .color_valid    (slice_color_valid[0]),
    .color_data     (slice_color_data[0]),
    .grant_valid    (slice_grant_valid[0]),
    .grant_data     (slice_grant_data[0]),
    .grant_ready    (slice_grant_ready[0]),
    .slot_pulse     (slice_slot_pulse[0]),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid[0]),
    .reg_req_write  (reg_req_write[0]),
    .reg_req_addr   (reg_req_addr[0]),
    .reg_req_wdata  (reg_req_wdata[0]),
    .reg_resp_valid (reg_resp_valid[0]),
    .reg_resp_rdata (reg_resp_rdata[0]),
    .reg_ready      (reg_ready[0])
  );

  pol_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .desc_valid     (slice_desc_valid[1]),
    .desc_data      (slice_desc_data[1]),
    .desc_ready     (slice_desc_ready[1]),
    .color_valid    (slice_color_valid[1]),
    .color_data     (slice_color_data[1]),
    .grant_valid    (slice_grant_valid[1]),
    .grant_data     (slice_grant_data[1]),
    .grant_ready    (slice_grant_ready[1]),
    .slot_pulse     (slice_slot_pulse[1]),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid[1]),
    .reg_req_write  (reg_req_write[1]),
    .reg_req_addr   (reg_req_addr[1]),
    .reg_req_wdata  (reg_req_wdata[1]),
    .reg_resp_valid (reg_resp_valid[1]),
    .reg_resp_rdata (reg_resp_rdata[1]),
    .reg_ready      (reg_ready[1])
  );

  pol_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .desc_valid     (slice_desc_valid[2]),
    .desc_data      (slice_desc_data[2]),
    .desc_ready     (slice_desc_ready[2]),
    .color_valid    (slice_color_valid[2]),
    .color_data     (slice_color_data[2]),
    .grant_valid    (slice_grant_valid[2]),
    .grant_data     (slice_grant_data[2]),
    .grant_ready    (slice_grant_ready[2]),
    .slot_pulse     (slice_slot_pulse[2]),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid[2]),
    .reg_req_write  (reg_req_write[2]),
    .reg_req_addr   (reg_req_addr[2]),
    .reg_req_wdata  (reg_req_wdata[2]),
    .reg_resp_valid (reg_resp_valid[2]),
    .reg_resp_rdata (reg_resp_rdata[2]),
    .reg_ready      (reg_ready[2])
  );

  pol_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .desc_valid     (slice_desc_valid[3]),
    .desc_data      (slice_desc_data[3]),
    .desc_ready     (slice_desc_ready[3]),
    .color_valid    (slice_color_valid[3]),
    .color_data     (slice_color_data[3]),
    .grant_valid    (slice_grant_valid[3]),
    .grant_data     (slice_grant_data[3]),
    .grant_ready    (slice_grant_ready[3]),
    .slot_pulse     (slice_slot_pulse[3]),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid[3]),
    .reg_req_write  (reg_req_write[3]),
    .reg_req_addr   (reg_req_addr[3]),
    .reg_req_wdata  (reg_req_wdata[3]),
    .reg_resp_valid (reg_resp_valid[3]),
    .reg_resp_rdata (reg_resp_rdata[3]),
    .reg_ready      (reg_ready[3])
  );

  pol_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .desc_valid     (slice_desc_valid[4]),
    .desc_data      (slice_desc_data[4]),
    .desc_ready     (slice_desc_ready[4]),
    .color_valid    (slice_color_valid[4]),
    .color_data     (slice_color_data[4]),
    .grant_valid    (slice_grant_valid[4]),
    .grant_data     (slice_grant_data[4]),
    .grant_ready    (slice_grant_ready[4]),
    .slot_pulse     (slice_slot_pulse[4]),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid[4]),
    .reg_req_write  (reg_req_write[4]),
    .reg_req_addr   (reg_req_addr[4]),
    .reg_req_wdata  (reg_req_wdata[4]),
    .reg_resp_valid (reg_resp_valid[4]),
    .reg_resp_rdata (reg_resp_rdata[4]),
    .reg_ready      (reg_ready[4])
  );

  pol_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .desc_valid     (slice_desc_valid[5]),
    .desc_data      (slice_desc_data[5]),
    .desc_ready     (slice_desc_ready[5]),
    .color_valid    (slice_color_valid[5]),
    .color_data     (slice_color_data[5]),
    .grant_valid    (slice_grant_valid[5]),
    .grant_data     (slice_grant_data[5]),
    .grant_ready    (slice_grant_ready[5]),
    .slot_pulse     (slice_slot_pulse[5]),
    .time_now       (time_now),
    .reg_req_valid  (reg_req_valid[5]),
    .reg_req_write  (reg_req_write[5]),
    .reg_req_addr   (reg_req_addr[5]),
    .reg_req_wdata  (reg_req_wdata[5]),
    .reg_resp_valid (reg_resp_valid[5]),
    .reg_resp_rdata (reg_resp_rdata[5]),
    .reg_ready      (reg_ready[5])
  );

  if (NUM_SLICES == 8) begin : g_slice67
    pol_slice u_slice6 (
      .core_clk       (core_clk),
      .core_rst_n     (slice_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[27:24]),
      .scan_out       (scan_out[27:24]),
      .desc_valid     (slice_desc_valid[6]),
      .desc_data      (slice_desc_data[6]),
      .desc_ready     (slice_desc_ready[6]),
      .color_valid    (slice_color_valid[6]),
      .color_data     (slice_color_data[6]),
      .grant_valid    (slice_grant_valid[6]),
      .grant_data     (slice_grant_data[6]),
      .grant_ready    (slice_grant_ready[6]),
      .slot_pulse     (slice_slot_pulse[6]),
      .time_now       (time_now),
      .reg_req_valid  (reg_req_valid[6]),
      .reg_req_write  (reg_req_write[6]),
      .reg_req_addr   (reg_req_addr[6]),
      .reg_req_wdata  (reg_req_wdata[6]),
      .reg_resp_valid (reg_resp_valid[6]),
      .reg_resp_rdata (reg_resp_rdata[6]),
      .reg_ready      (reg_ready[6])
    );

    pol_slice u_slice7 (
      .core_clk       (core_clk),
      .core_rst_n     (slice_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[31:28]),
      .scan_out       (scan_out[31:28]),
      .desc_valid     (slice_desc_valid[7]),
      .desc_data      (slice_desc_data[7]),
      .desc_ready     (slice_desc_ready[7]),
      .color_valid    (slice_color_valid[7]),
      .color_data     (slice_color_data[7]),
      .grant_valid    (slice_grant_valid[7]),
      .grant_data     (slice_grant_data[7]),
      .grant_ready    (slice_grant_ready[7]),
      .slot_pulse     (slice_slot_pulse[7]),
      .time_now       (time_now),
      .reg_req_valid  (reg_req_valid[7]),
      .reg_req_write  (reg_req_write[7]),
      .reg_req_addr   (reg_req_addr[7]),
      .reg_req_wdata  (reg_req_wdata[7]),
      .reg_resp_valid (reg_resp_valid[7]),
      .reg_resp_rdata (reg_resp_rdata[7]),
      .reg_ready      (reg_ready[7])
    );
  end else begin : g_absent67
    logic unused_slice67;

    assign slice_desc_ready[7:6] = '0;
    assign slice_color_valid[7:6] = '0;
    assign slice_color_data[7:6] = '0;
    assign slice_grant_valid[7:6] = '0;
    assign slice_grant_data[7:6] = '0;
    assign reg_resp_valid[7:6] = '0;
    assign reg_resp_rdata[7:6] = '0;
    assign reg_ready[7:6] = '0;
    assign scan_out[31:24] = '0;
    assign unused_slice67 = ^{scan_in[31:24], slice_desc_valid[7:6], slice_desc_data[7:6],
                              slice_grant_ready[7:6], slice_slot_pulse[7:6], reg_req_valid[7:6],
                              reg_req_write[7:6], reg_req_addr[7:6], reg_req_wdata[7:6]};
  end

  // the top's own chains are stitched by the flow
  assign scan_out[35:32] = '0;
  assign unused_scan_in = scan_in[35:32];

endmodule
