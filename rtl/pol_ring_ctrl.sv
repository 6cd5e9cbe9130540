module pol_ring_ctrl #(
  parameter int RING_ID = 5
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_ready,
  output logic        request_write,
  output logic [80:0] request_data,
  input  logic        response_valid,
  output logic        response_read,
  input  logic [63:0] response_data
);

  logic        in_valid;
  logic [15:0] in_data;
  logic [2:0]  flit_count;
  logic        run_start;
  logic        for_block;
  logic        run_forward;
  logic        run_take;
  logic        forward_flit;
  logic        capture;
  logic        message_done;

  logic        ready_sync;
  logic        pending;
  logic        waiting;
  logic        accepted;
  logic        write_kind;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [63:0] data;

  logic [2:0]  send_count;
  logic        sending;
  logic        send_start;
  logic        send_flit;
  logic [2:0]  flit_index;
  logic [15:0] response_flit;

  // input register, first stage of the forward delay line
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // framing; the count starts saturated so that a run already under way at reset is dropped
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      flit_count <= 3'd7;
    end else if (!in_valid) begin
      flit_count <= 3'd0;
    end else if (flit_count != 3'd7) begin
      flit_count <= flit_count + 3'd1;
    end
  end

  assign run_start = in_valid && flit_count == 3'd0;
  assign for_block = !in_data[15] && in_data[13:8] == 6'(RING_ID);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      run_forward <= 1'b0;
      run_take <= 1'b0;
    end else if (run_start) begin
      run_forward <= !for_block && !sending;
      run_take <= for_block && !pending;
    end
  end

  assign forward_flit = in_valid && (run_start ? !for_block && !sending : run_forward);
  assign capture = in_valid && (run_start ? for_block && !pending : run_take);
  assign message_done = !in_valid && flit_count == 3'd6 && run_take;

  // request fields; the data field later holds the read data of the response
  always_ff @(posedge ring_clk) begin
    if (capture && flit_count == 3'd0) begin
      write_kind <= in_data[14];
      tag <= in_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture && flit_count == 3'd1) begin
      address <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_read) begin
      data <= response_data;
    end else if (capture && flit_count >= 3'd2) begin
      data <= {data[47:0], in_data};
    end
  end

  // request tracking
  sync_2ff u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  assign request_write = message_done && ready_sync;
  assign request_data = {write_kind, address, data};
  assign response_read = waiting && response_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
    end else if (message_done) begin
      pending <= 1'b1;
    end else if (send_count == 3'd6) begin
      pending <= 1'b0;
    end
  end

  // core-ready falls only through a core reset, which loses the request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
    end else if (message_done) begin
      waiting <= ready_sync;
    end else if (response_read || !ready_sync) begin
      waiting <= 1'b0;
    end
  end

  // a response that has not started when core-ready falls is sent as not accepted, because the core reset undid it
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      accepted <= 1'b0;
    end else if (message_done || (!ready_sync && !sending && !send_start)) begin
      accepted <= 1'b0;
    end else if (response_read) begin
      accepted <= 1'b1;
    end
  end

  // response transmit, once no forwarded flit is in the delay line
  assign sending = send_count != 3'd0;
  assign send_start = pending && !waiting && !sending && !forward_flit && !ring_out_valid;
  assign send_flit = send_start || (sending && send_count != 3'd6);
  assign flit_index = send_start ? 3'd0 : send_count;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      send_count <= 3'd0;
    end else if (send_start) begin
      send_count <= 3'd1;
    end else if (sending) begin
      send_count <= (send_count == 3'd6) ? 3'd0 : send_count + 3'd1;
    end
  end

  always_comb begin
    case (flit_index)
      3'd0: response_flit = {1'b1, !accepted, 6'(RING_ID), tag};
      3'd1: response_flit = address;
      3'd2: response_flit = accepted ? data[63:48] : 16'd0;
      3'd3: response_flit = accepted ? data[47:32] : 16'd0;
      3'd4: response_flit = accepted ? data[31:16] : 16'd0;
      default: response_flit = accepted ? data[15:0] : 16'd0;
    endcase
  end

  // output register, second stage of the delay line
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward_flit || send_flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward_flit) begin
      ring_out_data <= in_data;
    end else if (send_flit) begin
      ring_out_data <= response_flit;
    end
  end

endmodule
