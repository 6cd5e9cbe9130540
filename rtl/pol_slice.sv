module pol_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  output logic        desc_ready,
  output logic        color_valid,
  output logic [21:0] color_data,
  output logic        grant_valid,
  output logic [31:0] grant_data,
  input  logic        grant_ready,
  input  logic        slot_pulse,
  input  logic [11:0] time_now,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [11:0] reg_req_addr,
  input  logic [63:0] reg_req_wdata,
  output logic        reg_resp_valid,
  output logic [63:0] reg_resp_rdata,
  output logic        reg_ready
);

  logic        reset;
  logic        slot_pulse_q;
  logic        grant_ready_q;
  logic [11:0] time_now_q;

  logic        param_clear;
  logic        bucket_clear;
  logic [7:0]  clear_addr;
  logic        clear_done;

  logic        head_valid;
  logic [44:0] head_data;
  logic        head_take;

  logic        reg_op_request;
  logic        reg_op_param;
  logic        reg_op_write;
  logic [8:0]  reg_op_service;
  logic [63:0] reg_op_wdata;
  logic        reg_op_take;
  logic        reg_op_done;
  logic        param_read_valid;
  logic [63:0] param_read_data;
  logic [63:0] bucket_read_data;
  logic [9:0]  block_bytes;
  logic [31:0] skipped_slots;

  logic        issue_debit;
  logic        issue_desc;
  logic        desc_last;
  logic        issue_refresh;
  logic [8:0]  issue_service;
  logic [35:0] issue_payload;

  logic        pulse_take;
  logic        visit_no_grant;
  logic        debit_request;
  logic [8:0]  debit_service;
  logic [9:0]  debit_slot;
  logic        debit_drop;
  logic [15:0] debit_interval;
  logic        event_valid;
  logic [8:0]  event_service;
  logic        event_accept;
  logic        event_empty;
  logic        grant_write;
  logic [8:0]  grant_service;
  logic [9:0]  grant_slot;
  logic [9:0]  grant_bytes;
  logic        empty_debit;

  // port registers and internal reset
  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      slot_pulse_q <= 1'b0;
    end else begin
      slot_pulse_q <= slot_pulse;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_ready_q <= grant_ready;
    time_now_q <= time_now;
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  pol_mem_clear u_mem_clear (
    .core_clk     (core_clk),
    .reset        (reset),
    .param_clear  (param_clear),
    .bucket_clear (bucket_clear),
    .clear_addr   (clear_addr),
    .clear_done   (clear_done)
  );

  pol_desc_fifo u_desc_fifo (
    .core_clk   (core_clk),
    .reset      (reset),
    .clear_done (clear_done),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  pol_slice_regs u_regs (
    .core_clk         (core_clk),
    .reset            (reset),
    .clear_done       (clear_done),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_resp_valid   (reg_resp_valid),
    .reg_resp_rdata   (reg_resp_rdata),
    .reg_ready        (reg_ready),
    .reg_op_request   (reg_op_request),
    .reg_op_param     (reg_op_param),
    .reg_op_write     (reg_op_write),
    .reg_op_service   (reg_op_service),
    .reg_op_wdata     (reg_op_wdata),
    .reg_op_take      (reg_op_take),
    .param_read_valid (param_read_valid),
    .param_read_data  (param_read_data),
    .reg_op_done      (reg_op_done),
    .bucket_read_data (bucket_read_data),
    .skipped_slots    (skipped_slots),
    .block_bytes      (block_bytes)
  );

  pol_op_arbiter u_op_arbiter (
    .core_clk        (core_clk),
    .reset           (reset),
    .clear_done      (clear_done),
    .debit_request   (debit_request),
    .desc_last       (desc_last),
    .debit_service   (debit_service),
    .debit_slot      (debit_slot),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take),
    .reg_op_request  (reg_op_request),
    .reg_op_service  (reg_op_service),
    .reg_op_tokens   (reg_op_wdata[31:0]),
    .reg_op_take     (reg_op_take),
    .issue_debit     (issue_debit),
    .issue_desc      (issue_desc),
    .issue_refresh   (issue_refresh),
    .issue_service   (issue_service),
    .issue_payload   (issue_payload)
  );

  pol_bucket_pipe u_bucket_pipe (
    .core_clk         (core_clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .param_clear      (param_clear),
    .bucket_clear     (bucket_clear),
    .clear_addr       (clear_addr),
    .issue_desc       (issue_desc),
    .issue_debit      (issue_debit),
    .issue_refresh    (issue_refresh),
    .issue_register   (reg_op_take),
    .reg_op_param     (reg_op_param),
    .reg_op_write     (reg_op_write),
    .reg_op_wdata     (reg_op_wdata),
    .issue_service    (issue_service),
    .issue_payload    (issue_payload),
    .time_now         (time_now_q),
    .block_bytes      (block_bytes),
    .debit_drop       (debit_drop),
    .debit_interval   (debit_interval),
    .event_valid      (event_valid),
    .event_service    (event_service),
    .event_accept     (event_accept),
    .event_empty      (event_empty),
    .grant_write      (grant_write),
    .grant_service    (grant_service),
    .grant_slot       (grant_slot),
    .grant_bytes      (grant_bytes),
    .empty_debit      (empty_debit),
    .param_read_valid (param_read_valid),
    .desc_last        (desc_last),
    .param_read_data  (param_read_data),
    .reg_op_done      (reg_op_done),
    .bucket_read_data (bucket_read_data),
    .color_valid      (color_valid),
    .color_data       (color_data)
  );

  pol_calendar u_calendar (
    .core_clk       (core_clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .pulse_take     (pulse_take),
    .debit_request  (debit_request),
    .debit_service  (debit_service),
    .debit_slot     (debit_slot),
    .debit_drop     (debit_drop),
    .debit_interval (debit_interval),
    .visit_no_grant (visit_no_grant),
    .event_valid    (event_valid),
    .event_service  (event_service),
    .event_accept   (event_accept),
    .event_empty    (event_empty),
    .clear_active   (bucket_clear),
    .clear_addr     (clear_addr[6:0])
  );

  pol_grant_stage u_grant_stage (
    .core_clk       (core_clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .slot_pulse_q   (slot_pulse_q),
    .pulse_take     (pulse_take),
    .visit_no_grant (visit_no_grant),
    .grant_write    (grant_write),
    .grant_service  (grant_service),
    .grant_slot     (grant_slot),
    .grant_bytes    (grant_bytes),
    .empty_debit    (empty_debit),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .grant_ready    (grant_ready_q),
    .skipped_slots  (skipped_slots)
  );

endmodule
