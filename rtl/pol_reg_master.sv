module pol_reg_master #(
  parameter int NUM_SLICES = 8,
  parameter int RING_ID = 5
) (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             ring_reset,
  input  logic             request_valid,
  output logic             request_read,
  input  logic [80:0]      request_data,
  output logic             response_write,
  output logic [63:0]      response_data,
  output logic [7:0]       reg_req_valid,
  output logic [7:0]       reg_req_write,
  output logic [7:0][11:0] reg_req_addr,
  output logic [7:0][63:0] reg_req_wdata,
  input  logic [7:0]       reg_resp_valid,
  input  logic [7:0][63:0] reg_resp_rdata,
  input  logic [7:0]       reg_ready,
  input  logic [7:0]       color_valid,
  output logic             core_ready
);

  localparam logic [7:0] BUILT = 8'((1 << NUM_SLICES) - 1);
  localparam logic [31:0] BUILD = 32'((RING_ID << 8) | NUM_SLICES);

  logic        write_kind;
  logic [3:0]  target;
  logic [11:0] local_address;
  logic [63:0] write_data;
  logic        to_slice;
  logic        to_top;
  logic        top_read;
  logic        busy;
  logic        discard;
  logic        slice_done;
  logic [63:0] slice_rdata;
  logic        local_valid;
  logic [31:0] local_data;
  logic [31:0] error_count;
  logic [32:0] error_sum;
  logic [1:0]  errors;
  logic [7:0]  absent_colors;
  logic        error_clear;

  assign {write_kind, target, local_address, write_data} = request_data;
  assign to_slice = !target[3] && BUILT[target[2:0]];
  assign to_top = target == 4'd8;
  assign request_read = request_valid && !busy && !local_valid;

  // one register stage per slice
  for (genvar s = 0; s < 8; s++) begin : g_slice
    if (s < NUM_SLICES) begin : g_built
      logic        selected;
      logic        request_valid_out;
      logic        request_write_out;
      logic [11:0] request_addr_out;
      logic [63:0] request_wdata_out;

      assign selected = request_read && to_slice && target[2:0] == 3'(s);

      always_ff @(posedge core_clk) begin
        if (reset) begin
          request_valid_out <= 1'b0;
        end else begin
          request_valid_out <= selected;
        end
      end

      always_ff @(posedge core_clk) begin
        if (selected) begin
          request_write_out <= write_kind;
          request_addr_out <= local_address;
          request_wdata_out <= write_data;
        end
      end

      assign reg_req_valid[s] = request_valid_out;
      assign reg_req_write[s] = request_write_out;
      assign reg_req_addr[s] = request_addr_out;
      assign reg_req_wdata[s] = request_wdata_out;
    end else begin : g_absent
      assign reg_req_valid[s] = 1'b0;
      assign reg_req_write[s] = 1'b0;
      assign reg_req_addr[s] = '0;
      assign reg_req_wdata[s] = '0;
    end
  end

  // slice answer
  always_comb begin
    slice_done = 1'b0;
    slice_rdata = '0;
    for (int s = 0; s < 8; s++) begin
      slice_done = slice_done || (BUILT[s] && reg_resp_valid[s]);
      slice_rdata = slice_rdata | ((BUILT[s] && reg_resp_valid[s]) ? reg_resp_rdata[s] : 64'd0);
    end
  end

  // a request taken before a ring reset completes, and its answer is dropped
  always_ff @(posedge core_clk) begin
    if (reset) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (request_read && to_slice) begin
      busy <= 1'b1;
      discard <= 1'b0;
    end else if (slice_done) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (busy && ring_reset) begin
      discard <= 1'b1;
    end
  end

  // top registers, and targets with nothing behind them
  assign error_clear = request_read && to_top && write_kind && local_address == 12'h000;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= request_read && !to_slice;
    end
  end

  assign top_read = to_top && !write_kind;

  always_ff @(posedge core_clk) begin
    if (request_read && !to_slice) begin
      if (top_read && local_address == 12'h000) begin
        local_data <= error_count;
      end else if (top_read && local_address == 12'h001) begin
        local_data <= BUILD;
      end else begin
        local_data <= '0;
      end
    end
  end

  assign response_write = !discard && (local_valid || (busy && slice_done));
  assign response_data = local_valid ? {32'd0, local_data} : slice_rdata;

  // ERROR_COUNT; errors of the clearing cycle are counted after the clear
  assign absent_colors = color_valid & ~BUILT;

  always_comb begin
    errors = '0;
    for (int s = 0; s < 8; s++) begin
      errors = errors + 2'(absent_colors[s]);
    end
  end

  assign error_sum = {1'b0, error_count} + {31'd0, errors};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      error_count <= '0;
    end else if (error_clear) begin
      error_count <= {30'd0, errors};
    end else if (errors != 2'd0) begin
      error_count <= error_sum[32] ? 32'hffff_ffff : error_sum[31:0];
    end
  end

  // core-ready: out of reset and every built slice cleared
  always_ff @(posedge core_clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &(reg_ready | ~BUILT);
    end
  end

endmodule
