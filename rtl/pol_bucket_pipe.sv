module pol_bucket_pipe (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        param_clear,
  input  logic        bucket_clear,
  input  logic [7:0]  clear_addr,
  input  logic        issue_desc,
  input  logic        issue_debit,
  input  logic        issue_refresh,
  input  logic        issue_register,
  input  logic        reg_op_param,
  input  logic        reg_op_write,
  input  logic [63:0] reg_op_wdata,
  input  logic [8:0]  issue_service,
  input  logic [35:0] issue_payload,
  input  logic [11:0] time_now,
  input  logic [9:0]  block_bytes,
  input  logic        debit_drop,
  output logic [15:0] debit_interval,
  output logic        event_valid,
  output logic [8:0]  event_service,
  output logic        event_accept,
  output logic        event_empty,
  output logic        grant_write,
  output logic [8:0]  grant_service,
  output logic [9:0]  grant_slot,
  output logic [9:0]  grant_bytes,
  output logic        empty_debit,
  output logic        param_read_valid,
  output logic        desc_last,
  output logic [63:0] param_read_data,
  output logic        reg_op_done,
  output logic [63:0] bucket_read_data,
  output logic        color_valid,
  output logic [21:0] color_data
);

  localparam int DESC = 0;
  localparam int DEBIT = 1;
  localparam int REFRESH = 2;
  localparam int BUCKET_READ = 3;
  localparam int BUCKET_WRITE = 4;
  localparam int PARAM_READ = 5;
  localparam int PARAM_WRITE = 6;
  localparam logic [6:0] BUCKET_KINDS = 7'b0011111;
  localparam logic [6:0] STAMP_KINDS = 7'b0010101;
  localparam logic [6:0] REGISTER_KINDS = 7'b1111000;

  logic [6:0]  issue_kind;
  logic        issue_bucket;
  logic        issue_param;

  logic [63:0] bucket_rdata [4];
  logic [63:0] param_rdata [2];

  logic [6:0]  r_kind;
  logic [8:0]  r_service;
  logic [35:0] r_payload;
  logic [63:0] r_bucket_word;
  logic [63:0] r_param_word;
  logic        r_hit_m1;
  logic        r_hit_m2;
  logic        r_hit_e;
  logic        r_hit_wb;
  logic        r_hit_hist;
  logic [11:0] r_last;
  logic [51:0] r_state;
  logic [11:0] r_new_last;

  logic [6:0]  m1_kind;
  logic [8:0]  m1_service;
  logic [35:0] m1_payload;
  logic        m1_drop;
  logic [51:0] m1_state;
  logic [11:0] m1_new_last;
  logic [47:0] m1_param;
  logic [12:0] m1_now;
  logic [11:0] m1_last;
  logic [51:0] m1_state_forward;

  logic [6:0]  m2_kind;
  logic [8:0]  m2_service;
  logic [35:0] m2_payload;
  logic        m2_drop;
  logic [51:0] m2_state;
  logic [11:0] m2_new_last;
  logic [51:0] m2_state_forward;

  logic [15:0] committed_fill;
  logic [16:0] committed_shortfall;
  logic [15:0] committed_saturation;
  logic [15:0] committed_burst;
  logic [15:0] committed_burst_less_length;
  logic        committed_length_fits;
  logic [15:0] excess_fill;
  logic [16:0] excess_shortfall;
  logic [15:0] excess_saturation;
  logic [15:0] excess_burst;
  logic [15:0] excess_burst_less_length;
  logic        excess_length_fits;

  logic [6:0]  e_kind;
  logic [8:0]  e_service;
  logic [35:0] e_payload;
  logic        e_drop;
  logic [51:0] e_state;
  logic [11:0] e_new_last;
  logic        e_hit;
  logic [15:0] e_committed_fill;
  logic [16:0] e_committed_shortfall;
  logic [15:0] e_committed_saturation;
  logic [15:0] e_committed_burst;
  logic [3:0]  e_committed_burst_mantissa;
  logic [15:0] e_committed_burst_less_length;
  logic        e_committed_length_fits;
  logic [15:0] e_excess_fill;
  logic [16:0] e_excess_shortfall;
  logic [15:0] e_excess_saturation;
  logic [15:0] e_excess_burst;
  logic [3:0]  e_excess_burst_mantissa;
  logic [15:0] e_excess_burst_less_length;
  logic        e_excess_length_fits;
  logic        e_debit_live;

  logic [1:0][51:0] decide_state;
  logic [1:0][15:0] decided_committed;
  logic [1:0][15:0] decided_excess;
  logic [1:0][19:0] decided_backlog;
  logic [1:0][1:0]  decided_color;
  logic [1:0]       decided_accept;
  logic [1:0]       decided_empty;
  logic [1:0][9:0]  decided_amount;
  logic [51:0] e_source;
  logic        e_accept;
  logic        e_empty;

  logic        wb_forward;
  logic        wb_write;
  logic [8:0]  wb_service;
  logic [63:0] wb_word;
  logic [9:0]  wb_slot;

  logic        history_forward;
  logic [8:0]  history_service;
  logic [63:0] history_word;

  // stage a, kind and macro addresses
  assign issue_kind[DESC] = issue_desc;
  assign issue_kind[DEBIT] = issue_debit;
  assign issue_kind[REFRESH] = issue_refresh;
  assign issue_kind[BUCKET_READ] = issue_register && !reg_op_param && !reg_op_write;
  assign issue_kind[BUCKET_WRITE] = issue_register && !reg_op_param && reg_op_write;
  assign issue_kind[PARAM_READ] = issue_register && reg_op_param && !reg_op_write;
  assign issue_kind[PARAM_WRITE] = issue_register && reg_op_param && reg_op_write;
  assign issue_bucket = |(issue_kind & BUCKET_KINDS);
  assign issue_param = issue_desc || issue_debit || issue_refresh || (issue_register && reg_op_param);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bucket_bank
    logic read_enable;
    logic write_enable;

    assign read_enable = issue_bucket && (issue_service[8:7] == bank);
    assign write_enable = bucket_clear || (wb_write && (wb_service[8:7] == bank));

    sram_1r1w_128x64 u_bucket_bank (
      .clk          (core_clk),
      .test_mode    (test_mode),
      .read_enable  (read_enable),
      .read_addr    (issue_service[6:0]),
      .read_data    (bucket_rdata[bank]),
      .write_enable (write_enable),
      .write_addr   (bucket_clear ? clear_addr[6:0] : wb_service[6:0]),
      .write_data   (bucket_clear ? 64'd0 : wb_word),
      .write_mask   ({64{1'b1}})
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_param_bank
    logic enable;

    assign enable = param_clear || (issue_param && (issue_service[8] == bank));

    sram_sp_256x64 u_param_bank (
      .clk        (core_clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (param_clear || issue_kind[PARAM_WRITE]),
      .addr       (param_clear ? clear_addr : issue_service[7:0]),
      .write_data (param_clear ? 64'd0 : reg_op_wdata),
      .read_data  (param_rdata[bank])
    );
  end

  // stage r
  always_ff @(posedge core_clk) begin
    if (reset) begin
      r_kind <= '0;
    end else begin
      r_kind <= issue_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|issue_kind) begin
      r_service <= issue_service;
      r_payload <= issue_payload;
    end
  end

  assign r_bucket_word = bucket_rdata[r_service[8:7]];
  assign r_param_word = param_rdata[r_service[8]];
  assign debit_interval = r_param_word[63:48];
  assign param_read_valid = r_kind[PARAM_READ];
  assign desc_last = r_kind[DESC];
  assign param_read_data = r_param_word;

  // last update from the newest operation in flight
  assign r_hit_m1 = |(m1_kind & BUCKET_KINDS) && (m1_service == r_service);
  assign r_hit_m2 = |(m2_kind & BUCKET_KINDS) && (m2_service == r_service);
  assign r_hit_e = |(e_kind & BUCKET_KINDS) && (e_service == r_service);
  assign r_hit_wb = wb_forward && (wb_service == r_service);
  assign r_hit_hist = history_forward && (history_service == r_service);

  always_comb begin
    r_last = r_bucket_word[43:32];
    if (r_hit_m1) begin
      r_last = m1_new_last;
    end else if (r_hit_m2) begin
      r_last = m2_new_last;
    end else if (r_hit_e) begin
      r_last = e_new_last;
    end else if (r_hit_wb) begin
      r_last = wb_word[43:32];
    end else if (r_hit_hist) begin
      r_last = history_word[43:32];
    end
  end

  assign r_new_last = |(r_kind & STAMP_KINDS) ? time_now : r_last;

  // tokens and backlog written back in the last two cycles
  always_comb begin
    r_state = {r_bucket_word[63:44], r_bucket_word[31:0]};
    if (r_hit_wb) begin
      r_state = {wb_word[63:44], wb_word[31:0]};
    end else if (r_hit_hist) begin
      r_state = {history_word[63:44], history_word[31:0]};
    end
  end

  // stage m1
  always_ff @(posedge core_clk) begin
    if (reset) begin
      m1_kind <= '0;
    end else begin
      m1_kind <= r_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|r_kind) begin
      m1_service <= r_service;
      m1_payload <= r_payload;
      m1_drop <= debit_drop && r_kind[DEBIT];
      m1_state <= r_state;
      m1_new_last <= r_new_last;
    end
  end

  // the wrap term enters the product as bit 12 of now, so no third operand is needed
  always_ff @(posedge core_clk) begin
    if (r_kind[DESC] || r_kind[REFRESH]) begin
      m1_param <= r_param_word[47:0];
      m1_now <= {time_now < r_last, time_now};
      m1_last <= r_last;
    end
  end

  assign m1_state_forward = (wb_forward && (wb_service == m1_service)) ? {wb_word[63:44], wb_word[31:0]} : m1_state;

  pol_refill u_committed_refill (
    .core_clk          (core_clk),
    .advance           (m1_kind[DESC] || m1_kind[REFRESH]),
    .rate              (m1_param[15:0]),
    .burst_code        (m1_param[39:32]),
    .length            (m1_payload[13:0]),
    .now_unwrapped     (m1_now),
    .last              (m1_last),
    .fill              (committed_fill),
    .shortfall         (committed_shortfall),
    .saturation        (committed_saturation),
    .burst             (committed_burst),
    .burst_less_length (committed_burst_less_length),
    .length_fits       (committed_length_fits)
  );

  pol_refill u_excess_refill (
    .core_clk          (core_clk),
    .advance           (m1_kind[DESC] || m1_kind[REFRESH]),
    .rate              (m1_param[31:16]),
    .burst_code        (m1_param[47:40]),
    .length            (m1_payload[13:0]),
    .now_unwrapped     (m1_now),
    .last              (m1_last),
    .fill              (excess_fill),
    .shortfall         (excess_shortfall),
    .saturation        (excess_saturation),
    .burst             (excess_burst),
    .burst_less_length (excess_burst_less_length),
    .length_fits       (excess_length_fits)
  );

  // stage m2
  always_ff @(posedge core_clk) begin
    if (reset) begin
      m2_kind <= '0;
    end else begin
      m2_kind <= m1_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|m1_kind) begin
      m2_service <= m1_service;
      m2_payload <= m1_payload;
      m2_drop <= m1_drop;
      m2_state <= m1_state_forward;
      m2_new_last <= m1_new_last;
    end
  end

  assign m2_state_forward = (wb_forward && (wb_service == m2_service)) ? {wb_word[63:44], wb_word[31:0]} : m2_state;

  // stage e
  always_ff @(posedge core_clk) begin
    if (reset) begin
      e_kind <= '0;
    end else begin
      e_kind <= m2_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|m2_kind) begin
      e_service <= m2_service;
      e_payload <= m2_payload;
      e_drop <= m2_drop;
      e_state <= m2_state_forward;
      e_new_last <= m2_new_last;
    end
  end

  // the operation in e now sits in the write-back register when this one reaches e
  always_ff @(posedge core_clk) begin
    if (reset) begin
      e_hit <= 1'b0;
    end else begin
      e_hit <= |(e_kind & BUCKET_KINDS) && |(m2_kind & BUCKET_KINDS) && (e_service == m2_service);
    end
  end

  always_ff @(posedge core_clk) begin
    if (m2_kind[DESC] || m2_kind[REFRESH]) begin
      e_committed_fill <= committed_fill;
      e_committed_shortfall <= committed_shortfall;
      e_committed_saturation <= committed_saturation;
      e_committed_burst_mantissa <= committed_burst[14:11];
      e_committed_burst_less_length <= committed_burst_less_length;
      e_committed_length_fits <= committed_length_fits;
      e_excess_fill <= excess_fill;
      e_excess_shortfall <= excess_shortfall;
      e_excess_saturation <= excess_saturation;
      e_excess_burst_mantissa <= excess_burst[14:11];
      e_excess_burst_less_length <= excess_burst_less_length;
      e_excess_length_fits <= excess_length_fits;
    end
  end

  assign e_debit_live = e_kind[DEBIT] && !e_drop;

  // both sources are decided in parallel and the write-back register wins at the end,
  // which keeps the one-cycle loop down to one adder and the final multiplexer
  assign decide_state[0] = {wb_word[63:44], wb_word[31:0]};
  assign decide_state[1] = e_state;

  // a burst is the refill's {1, mantissa, 11 zeros}: only the mantissa is held, so that the register and the
  // constant bits are the same in the RTL and the netlist
  assign e_committed_burst = {1'b1, e_committed_burst_mantissa, 11'd0};
  assign e_excess_burst = {1'b1, e_excess_burst_mantissa, 11'd0};

  for (genvar i = 0; i < 2; i++) begin : g_source
    pol_bucket_decide u_decide (
      .committed                   (decide_state[i][15:0]),
      .excess                      (decide_state[i][31:16]),
      .backlog                     (decide_state[i][51:32]),
      .desc                        (e_kind[DESC]),
      .refill                      (e_kind[DESC] || e_kind[REFRESH]),
      .bucket_write                (e_kind[BUCKET_WRITE]),
      .debit                       (e_debit_live),
      .payload                     (e_payload[31:0]),
      .block_bytes                 (block_bytes),
      .committed_fill              (e_committed_fill),
      .committed_shortfall         (e_committed_shortfall),
      .committed_saturation        (e_committed_saturation),
      .committed_burst             (e_committed_burst),
      .committed_burst_less_length (e_committed_burst_less_length),
      .committed_length_fits       (e_committed_length_fits),
      .excess_fill                 (e_excess_fill),
      .excess_shortfall            (e_excess_shortfall),
      .excess_saturation           (e_excess_saturation),
      .excess_burst                (e_excess_burst),
      .excess_burst_less_length    (e_excess_burst_less_length),
      .excess_length_fits          (e_excess_length_fits),
      .committed_next              (decided_committed[i]),
      .excess_next                 (decided_excess[i]),
      .backlog_next                (decided_backlog[i]),
      .color                       (decided_color[i]),
      .accept                      (decided_accept[i]),
      .backlog_empty               (decided_empty[i]),
      .amount                      (decided_amount[i])
    );
  end

  assign e_accept = e_hit ? decided_accept[0] : decided_accept[1];
  assign e_empty = e_hit ? decided_empty[0] : decided_empty[1];
  assign e_source = e_hit ? decide_state[0] : decide_state[1];
  assign reg_op_done = |(e_kind & REGISTER_KINDS);
  assign bucket_read_data = {e_source[51:32], e_new_last, e_source[31:0]};

  // write-back register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      wb_forward <= 1'b0;
      wb_write <= 1'b0;
    end else begin
      wb_forward <= |(e_kind & BUCKET_KINDS);
      wb_write <= e_kind[DESC] || e_kind[REFRESH] || e_kind[BUCKET_WRITE] || e_debit_live;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|(e_kind & BUCKET_KINDS)) begin
      wb_service <= e_service;
      wb_word[15:0] <= e_hit ? decided_committed[0] : decided_committed[1];
      wb_word[31:16] <= e_hit ? decided_excess[0] : decided_excess[1];
      wb_word[43:32] <= e_new_last;
      wb_word[63:44] <= e_hit ? decided_backlog[0] : decided_backlog[1];
    end
  end

  // grants and events
  always_ff @(posedge core_clk) begin
    if (reset) begin
      grant_write <= 1'b0;
      empty_debit <= 1'b0;
      event_accept <= 1'b0;
    end else begin
      grant_write <= e_debit_live && !e_empty;
      empty_debit <= e_debit_live && e_empty;
      event_accept <= e_kind[DESC] && e_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (e_kind[DEBIT]) begin
      wb_slot <= e_payload[9:0];
      grant_bytes <= e_hit ? decided_amount[0] : decided_amount[1];
    end
  end

  assign grant_service = wb_service;
  assign grant_slot = wb_slot;
  assign event_valid = event_accept || empty_debit;
  assign event_service = wb_service;
  assign event_empty = empty_debit;

  // color port register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= e_kind[DESC];
    end
  end

  always_ff @(posedge core_clk) begin
    if (e_kind[DESC]) begin
      color_data <= {e_payload[35:16], e_hit ? decided_color[0] : decided_color[1]};
    end
  end

  // history, one result behind the write-back register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      history_forward <= 1'b0;
    end else begin
      history_forward <= wb_forward;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wb_forward) begin
      history_service <= wb_service;
      history_word <= wb_word;
    end
  end

endmodule
