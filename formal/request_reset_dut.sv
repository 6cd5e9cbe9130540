module request_reset_dut #(
  parameter int NUM_SLICES = 2,
  parameter int RING_ID = 5
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_torn,
  input  logic             ring_torn,
  input  logic             request_write,
  input  logic [80:0]      request_word,
  output logic [7:0]       reg_req_valid,
  output logic [7:0]       reg_req_write,
  output logic [7:0][11:0] reg_req_addr,
  output logic [7:0][63:0] reg_req_wdata,
  input  logic [7:0]       reg_resp_valid,
  input  logic [7:0][63:0] reg_resp_rdata,
  input  logic [7:0]       reg_ready,
  output logic             core_reset,
  output logic             core_cross_reset,
  output logic             ring_reset,
  output logic             ring_cross_reset,
  output logic             slice_rst_n,
  output logic             response_write,
  output logic             core_ready,
  output logic             busy
);

  logic        core_ring_reset;
  logic        request_valid;
  logic        request_read;
  logic [80:0] request_data;
  logic [63:0] response_word;

  // the request side of dalton_pol's ring controller; core_torn and ring_torn are read by the abstraction that the
  // proof script adds, and busy is tied to the register master's flag there
  pol_reset u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .core_reset       (core_reset),
    .core_ring_reset  (core_ring_reset),
    .core_cross_reset (core_cross_reset),
    .ring_reset       (ring_reset),
    .ring_cross_reset (ring_cross_reset),
    .slice_rst_n      (slice_rst_n)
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
    .color_valid    (8'h00),
    .core_ready     (core_ready)
  );

endmodule
