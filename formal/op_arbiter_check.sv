module op_arbiter_check #(
  parameter int RUN_LIMIT = 3,
  parameter int REFRESH_LIMIT = 5
) (
  input logic core_clk,
  input logic debit_request,
  input logic head_valid,
  input logic reg_op_request
);

  logic reset = 1'b1;
  logic desc_last;
  logic head_take;
  logic reg_op_take;
  logic issue_debit;
  logic issue_desc;
  logic issue_refresh;
  logic [2:0] debit_age;
  logic [3:0] reg_age;
  logic [3:0] busy_run;
  logic [3:0] reg_wait;
  logic [3:0] refresh_wait;
  logic       head_held;
  logic       reg_held;

  always_ff @(posedge core_clk) reset <= 1'b0;

  pol_op_arbiter dut (
    .core_clk       (core_clk),
    .reset          (reset),
    .clear_done     (1'b1),
    .debit_request  (debit_request),
    .desc_last      (desc_last),
    .debit_service  (9'd0),
    .debit_slot     (10'd0),
    .head_valid     (head_valid),
    .head_data      (45'd0),
    .head_take      (head_take),
    .reg_op_request (reg_op_request),
    .reg_op_service (9'd0),
    .reg_op_tokens  (32'd0),
    .reg_op_take    (reg_op_take),
    .issue_debit    (issue_debit),
    .issue_desc     (issue_desc),
    .issue_refresh  (issue_refresh),
    .issue_service  (),
    .issue_payload  ()
  );

  // the bucket pipe's descriptor stage flag
  always_ff @(posedge core_clk) desc_last <= reset ? 1'b0 : issue_desc;

  // debits at least six cycles apart (one visit a slot pulse), register accesses at least eight apart (a ring
  // cycle); a head and a register request stay until taken
  always_ff @(posedge core_clk) begin
    if (reset) begin
      debit_age <= 3'd7;
      reg_age <= 4'd15;
    end else begin
      debit_age <= debit_request ? 3'd1 : (debit_age == 3'd7) ? 3'd7 : debit_age + 3'd1;
      reg_age <= reg_op_take ? 4'd1 : (reg_age == 4'd15) ? 4'd15 : reg_age + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    head_held <= !reset && head_valid && !head_take;
    reg_held <= !reset && reg_op_request && !reg_op_take;
  end

  always_comb begin
    if (!reset) begin
      assume (!debit_request || debit_age >= 3'd6);
      assume (!reg_op_request || reg_age >= 4'd8);
      assume (!head_held || head_valid);
      assume (!reg_held || reg_op_request);
    end
  end

  // cycles in a row taken by debits and descriptors, and a register request's wait
  always_ff @(posedge core_clk) begin
    if (reset) begin
      busy_run <= '0;
      reg_wait <= '0;
      refresh_wait <= '0;
    end else begin
      busy_run <= (issue_debit || issue_desc) ? busy_run + 4'd1 : 4'd0;
      reg_wait <= (reg_op_request && !reg_op_take) ? reg_wait + 4'd1 : 4'd0;
      refresh_wait <= (dut.refresh_pending && !issue_refresh) ? refresh_wait + 4'd1 : 4'd0;
    end
  end

  always_comb begin
    if (!reset) begin
      assert (busy_run <= 4'(RUN_LIMIT));
      assert (reg_wait <= 4'(RUN_LIMIT));
      assert (refresh_wait <= 4'(REFRESH_LIMIT));
    end
  end

endmodule
