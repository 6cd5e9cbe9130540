module pol_refill (
  input  logic        core_clk,
  input  logic        advance,
  input  logic [15:0] rate,
  input  logic [7:0]  burst_code,
  input  logic [13:0] length,
  input  logic [12:0] now_unwrapped,
  input  logic [11:0] last,
  output logic [15:0] fill,
  output logic [16:0] shortfall,
  output logic [15:0] saturation,
  output logic [15:0] burst,
  output logic [15:0] burst_less_length,
  output logic        length_fits
);

  logic [24:0] product_now;
  logic [23:0] product_last;
  logic [28:0] length_scaled;
  logic        length_round;
  logic [15:0] length_tokens;
  logic        length_large;

  logic [24:0] m2_product_now;
  logic [23:0] m2_product_last;
  logic [3:0]  m2_exponent;
  logic [3:0]  m2_burst_mantissa;
  logic [15:0] m2_length;
  logic        m2_length_large;

  logic [39:0] shifted_now;
  logic [38:0] shifted_last;
  logic [27:0] floor_now;
  logic [26:0] floor_last;
  logic [28:0] headroom;
  logic [16:0] burst_margin;

  // products, the wrap folded in as bit 12 of now
  assign product_now = {13'd0, rate[11:0]} * {12'd0, now_unwrapped};
  assign product_last = {12'd0, rate[11:0]} * {12'd0, last};

  // length in tokens of 2^(b-11) bytes, rounded up
  assign length_scaled = {length, 15'd0} >> burst_code[7:4];
  assign length_round = |length_scaled[3:0];
  assign length_tokens = length_scaled[19:4] + {15'd0, length_round};
  assign length_large = |length_scaled[28:20];

  always_ff @(posedge core_clk) begin
    if (advance) begin
      m2_product_now <= product_now;
      m2_product_last <= product_last;
      m2_exponent <= rate[15:12];
      m2_burst_mantissa <= burst_code[3:0];
      m2_length <= length_tokens;
      m2_length_large <= length_large;
    end
  end

  // difference of floors
  assign shifted_now = {15'd0, m2_product_now} << m2_exponent;
  assign shifted_last = {15'd0, m2_product_last} << m2_exponent;
  assign floor_now = shifted_now[39:12];
  assign floor_last = shifted_last[38:12];
  assign fill = floor_now[15:0] - floor_last[15:0];

  // terms that let e compare the tokens against registered values only
  assign burst = {1'b1, m2_burst_mantissa, 11'd0};
  assign shortfall = {1'b0, m2_length} + floor_last[16:0] - floor_now[16:0];
  assign headroom = {13'd0, burst} + {2'd0, floor_last} - {1'b0, floor_now};
  assign saturation = headroom[28] ? 16'd0 : headroom[15:0];
  assign burst_margin = {1'b0, burst} - {1'b0, m2_length};
  assign burst_less_length = burst_margin[15:0];
  assign length_fits = !m2_length_large && !burst_margin[16];

endmodule
