module response_reset_dut #(
  parameter int RING_ID = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_torn,
  input  logic        ring_torn,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_ready,
  output logic        request_write,
  input  logic        response_write,
  input  logic [63:0] response_word,
  output logic        core_reset,
  output logic        core_cross_reset,
  output logic        ring_reset,
  output logic        ring_cross_reset,
  output logic        send_start,
  output logic        accepted,
  output logic [63:0] data
);

  logic        core_ring_reset;
  logic        slice_rst_n;
  logic [80:0] request_word;
  logic        response_valid;
  logic        response_read;
  logic [63:0] response_data;

  // the response side of dalton_pol's ring controller; core_torn and ring_torn are read by the abstraction that the
  // proof script adds, and send_start, accepted and data are tied to the ring controller's signals there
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

endmodule
