module pol_bucket_decide (
  input  logic [15:0] committed,
  input  logic [15:0] excess,
  input  logic [19:0] backlog,
  input  logic        desc,
  input  logic        refill,
  input  logic        bucket_write,
  input  logic        debit,
  input  logic [31:0] payload,
  input  logic [9:0]  block_bytes,
  input  logic [15:0] committed_fill,
  input  logic [16:0] committed_shortfall,
  input  logic [15:0] committed_saturation,
  input  logic [15:0] committed_burst,
  input  logic [15:0] committed_burst_less_length,
  input  logic        committed_length_fits,
  input  logic [15:0] excess_fill,
  input  logic [16:0] excess_shortfall,
  input  logic [15:0] excess_saturation,
  input  logic [15:0] excess_burst,
  input  logic [15:0] excess_burst_less_length,
  input  logic        excess_length_fits,
  output logic [15:0] committed_next,
  output logic [15:0] excess_next,
  output logic [19:0] backlog_next,
  output logic [1:0]  color,
  output logic        accept,
  output logic        backlog_empty,
  output logic [9:0]  amount
);

  logic [13:0] length;
  logic [1:0]  precolor;
  logic        malformed;

  logic        committed_full;
  logic [15:0] committed_sum;
  logic [17:0] committed_remain;
  logic [15:0] committed_refilled;
  logic [15:0] committed_taken;
  logic        committed_fits;

  logic        excess_full;
  logic [15:0] excess_sum;
  logic [17:0] excess_remain;
  logic [15:0] excess_refilled;
  logic [15:0] excess_taken;
  logic        excess_fits;

  logic [19:0] backlog_sum;
  logic        overflow;
  logic [20:0] backlog_rest;
  logic        green;
  logic        take_green;
  logic        take_yellow;

  assign length = payload[13:0];
  assign precolor = payload[15:14];
  assign malformed = (precolor == 2'd3) || (length == 14'd0);

  // one add or compare of the tokens per term
  assign committed_full = committed >= committed_saturation;
  assign committed_sum = committed + committed_fill;
  assign committed_remain = {2'd0, committed} - {committed_shortfall[16], committed_shortfall};
  assign committed_refilled = committed_full ? committed_burst : committed_sum;
  assign committed_taken = committed_full ? committed_burst_less_length : committed_remain[15:0];
  assign committed_fits = committed_length_fits && (committed_full || !committed_remain[17]);

  assign excess_full = excess >= excess_saturation;
  assign excess_sum = excess + excess_fill;
  assign excess_remain = {2'd0, excess} - {excess_shortfall[16], excess_shortfall};
  assign excess_refilled = excess_full ? excess_burst : excess_sum;
  assign excess_taken = excess_full ? excess_burst_less_length : excess_remain[15:0];
  assign excess_fits = excess_length_fits && (excess_full || !excess_remain[17]);

  // a length below 2^14 can carry out of 20 bits only when the top six backlog bits are ones
  assign backlog_sum = backlog + {6'd0, length};
  assign overflow = (&backlog[19:14]) && (backlog[13:0] > ~length);

  // color-aware decision, red on backlog overflow
  assign green = !malformed && (precolor == 2'd0) && committed_fits;
  assign take_green = green && !overflow;
  assign take_yellow = !green && !malformed && !precolor[1] && excess_fits && !overflow;
  assign accept = desc && (take_green || take_yellow);
  assign color = {!take_green && !take_yellow, take_yellow};

  // debit
  assign backlog_rest = {1'b0, backlog} - {11'd0, block_bytes};
  assign backlog_empty = (backlog == 20'd0);
  assign amount = backlog_rest[20] ? backlog[9:0] : block_bytes;

  // next state
  always_comb begin
    committed_next = committed;
    excess_next = excess;
    backlog_next = backlog;
    if (bucket_write) begin
      committed_next = payload[15:0];
      excess_next = payload[31:16];
    end else if (refill) begin
      committed_next = committed_refilled;
      excess_next = excess_refilled;
      if (desc && take_green) begin
        committed_next = committed_taken;
      end
      if (desc && take_yellow) begin
        excess_next = excess_taken;
      end
    end
    if (accept) begin
      backlog_next = backlog_sum;
    end else if (debit) begin
      backlog_next = backlog_rest[20] ? 20'd0 : backlog_rest[19:0];
    end
  end

endmodule
