package pol_priority_pkg;

  // lowest set bit of 16, as {any, index}
  function automatic logic [4:0] first_set_16(input logic [15:0] bits);
    logic [7:0] half;
    logic [2:0] quarter;
    logic [3:0] index;
    index[3] = !(|bits[7:0]);
    half = index[3] ? bits[15:8] : bits[7:0];
    index[2] = !(|half[3:0]);
    quarter = index[2] ? half[6:4] : half[2:0];
    index[1] = !(|quarter[1:0]);
    index[0] = !(index[1] ? quarter[2] : quarter[0]);
    return {|half, index};
  endfunction

  // lowest set bit of 32, one-hot
  function automatic logic [31:0] first_one_32(input logic [31:0] bits);
    logic [31:0] below;
    below = {bits[30:0], 1'b0};
    below = below | {below[30:0], 1'b0};
    below = below | {below[29:0], 2'b00};
    below = below | {below[27:0], 4'h0};
    below = below | {below[23:0], 8'h00};
    below = below | {below[15:0], 16'h0000};
    return bits & ~below;
  endfunction

  // group number and index within the group, for a one-hot group choice
  function automatic logic [8:0] group_pick(input logic [31:0] one_hot, input logic [31:0][3:0] index);
    logic [8:0] pick;
    pick = 9'd0;
    for (int g = 0; g < 32; g++) begin
      pick = pick | ({9{one_hot[g]}} & {5'(g), index[g]});
    end
    return pick;
  endfunction

endpackage
