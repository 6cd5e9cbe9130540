module pol_op_arbiter (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        clear_done,
  input  logic        debit_request,
  // a descriptor was issued in the previous cycle: the bucket pipe's descriptor stage flag, the one register
  // of that function
  input  logic        desc_last,
  input  logic [8:0]  debit_service,
  input  logic [9:0]  debit_slot,
  input  logic        head_valid,
  input  logic [44:0] head_data,
  output logic        head_take,
  input  logic        reg_op_request,
  input  logic [8:0]  reg_op_service,
  input  logic [31:0] reg_op_tokens,
  output logic        reg_op_take,
  output logic        issue_debit,
  output logic        issue_desc,
  output logic        issue_refresh,
  output logic [8:0]  issue_service,
  output logic [35:0] issue_payload
);

  logic [5:0] refresh_timer;
  logic       refresh_pending;
  logic [8:0] refresh_service;
  logic       desc_owed;
  logic       desc_free;

  // fixed priority: debit, descriptor, register access, refresh. A descriptor issues only if none issued in the
  // cycle before, or once after a debit took a cycle in which a descriptor could have issued (desc_owed), so that
  // a debit costs no descriptor slot at any slot-pulse spacing
  assign desc_free = !desc_last || desc_owed;
  assign issue_debit = clear_done && debit_request;
  assign issue_desc = clear_done && !debit_request && head_valid && desc_free;
  assign reg_op_take = clear_done && !debit_request && !(head_valid && desc_free) && reg_op_request;
  assign issue_refresh = clear_done && !debit_request && !(head_valid && desc_free) && !reg_op_request
                         && refresh_pending;
  assign head_take = issue_desc;

  // set when a debit takes a cycle in which the head descriptor could have issued. The delayed descriptor issues
  // in the next cycle, and the one behind it may follow at once; a gap in the queue ends the debt too
  always_ff @(posedge core_clk) begin
    if (reset) begin
      desc_owed <= 1'b0;
    end else if (clear_done && debit_request && head_valid && !desc_last) begin
      desc_owed <= 1'b1;
    end else if ((issue_desc && desc_last) || !head_valid) begin
      desc_owed <= 1'b0;
    end
  end

  always_comb begin
    issue_service = refresh_service;
    issue_payload = '0;
    if (issue_debit) begin
      issue_service = debit_service;
      issue_payload = {26'd0, debit_slot};
    end else if (issue_desc) begin
      issue_service = head_data[8:0];
      issue_payload = head_data[44:9];
    end else if (reg_op_take) begin
      issue_service = reg_op_service;
      issue_payload = {4'd0, reg_op_tokens};
    end
  end

  // refresh
  always_ff @(posedge core_clk) begin
    if (reset) begin
      refresh_timer <= '0;
    end else begin
      refresh_timer <= refresh_timer + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      refresh_pending <= 1'b0;
    end else if (refresh_timer == 6'd63) begin
      refresh_pending <= 1'b1;
    end else if (issue_refresh) begin
      refresh_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      refresh_service <= '0;
    end else if (issue_refresh) begin
      refresh_service <= refresh_service + 9'd1;
    end
  end

endmodule
