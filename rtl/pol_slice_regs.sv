module pol_slice_regs (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        clear_done,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [11:0] reg_req_addr,
  input  logic [63:0] reg_req_wdata,
  output logic        reg_resp_valid,
  output logic [63:0] reg_resp_rdata,
  output logic        reg_ready,
  output logic        reg_op_request,
  output logic        reg_op_param,
  output logic        reg_op_write,
  output logic [8:0]  reg_op_service,
  output logic [63:0] reg_op_wdata,
  input  logic        reg_op_take,
  input  logic        param_read_valid,
  input  logic [63:0] param_read_data,
  input  logic        reg_op_done,
  input  logic [63:0] bucket_read_data,
  input  logic [31:0] skipped_slots,
  output logic [9:0]  block_bytes
);

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [63:0] request_wdata;
  logic        pipe_access;
  logic        block_bytes_access;
  logic        skipped_access;
  logic [9:0]  block_bytes_value;
  logic [63:0] local_rdata;

  // port registers, held until the next request
  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req_valid) begin
      request_write <= reg_req_write;
      request_addr <= reg_req_addr;
      request_wdata <= reg_req_wdata;
    end
  end

  // decode
  assign pipe_access = clear_done && (request_addr[11:10] == 2'b00);
  assign block_bytes_access = clear_done && (request_addr == 12'h400);
  assign skipped_access = clear_done && (request_addr == 12'h401);

  assign reg_op_param = !request_addr[9];
  assign reg_op_write = request_write;
  assign reg_op_service = request_addr[8:0];
  assign reg_op_wdata = request_wdata;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reg_op_request <= 1'b0;
    end else if (request_valid && pipe_access) begin
      reg_op_request <= 1'b1;
    end else if (reg_op_take) begin
      reg_op_request <= 1'b0;
    end
  end

  // block size
  always_ff @(posedge core_clk) begin
    if (reset) begin
      block_bytes_value <= 10'd192;
    end else if (request_valid && request_write && block_bytes_access) begin
      block_bytes_value <= request_wdata[9:0];
    end
  end

  assign block_bytes = {block_bytes_value[9:1], block_bytes_value[0] || (block_bytes_value == 10'd0)};

  // response
  always_comb begin
    local_rdata = '0;
    if (!request_write && block_bytes_access) begin
      local_rdata = {54'd0, block_bytes_value};
    end else if (!request_write && skipped_access) begin
      local_rdata = {32'd0, skipped_slots};
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reg_resp_valid <= 1'b0;
    end else begin
      reg_resp_valid <= (request_valid && !pipe_access) || reg_op_done;
    end
  end

  // a parameter read is captured in r and answered after e
  always_ff @(posedge core_clk) begin
    if (reset) begin
      reg_resp_rdata <= '0;
    end else if (request_valid && !pipe_access) begin
      reg_resp_rdata <= local_rdata;
    end else if (param_read_valid) begin
      reg_resp_rdata <= param_read_data;
    end else if (reg_op_done && request_write) begin
      reg_resp_rdata <= '0;
    end else if (reg_op_done && !reg_op_param) begin
      reg_resp_rdata <= bucket_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= clear_done;
    end
  end

endmodule
