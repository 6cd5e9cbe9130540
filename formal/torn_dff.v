module torn_dff (CLK, D, Q, TORN);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;

  input CLK;
  input [WIDTH-1:0] D;
  input TORN;
  output reg [WIDTH-1:0] Q;

  reg [WIDTH-1:0] before;
  wire [WIDTH-1:0] late;
  wire [WIDTH-1:0] chosen;

  // at the first edge after the other domain's reset fell, each bit loads its input from just before the fall or
  // its input now, as the solver chooses
  assign late = $anyseq;
  assign chosen = TORN ? ((late & before) | (~late & D)) : D;

  always @($global_clock) begin
    before <= TORN ? before : D;
  end

  always @(posedge CLK) begin
    Q <= chosen;
  end
endmodule
