module pol_wheel_search
  import pol_priority_pkg::*;
(
  input  logic          core_clk,
  input  logic          reset,
  input  logic [1023:0] occupancy,
  input  logic          start_valid,
  input  logic [9:0]    start_slot,
  input  logic          skip_start,
  output logic          place_valid,
  output logic [7:0]    place_word,
  output logic [1:0]    place_lane,
  output logic          place_wrapped
);

  logic [255:0][3:0] occupancy_word;
  logic [15:0][15:0] free_group;
  logic [7:0]   read_word;
  logic [3:0]   read_flags;
  logic [3:0]   lane_open;
  logic         start_open;
  logic [15:0]  group_above;
  logic [15:0]  group_at;
  logic [15:0]  start_group_free;
  logic [15:0]  index_above;
  logic [15:0]  free_any;
  logic [15:0][3:0] free_index;
  logic [15:0]  above_any;
  logic [31:0]  above_first;
  logic [31:0]  free_first;
  logic [8:0]   above_pick;
  logic [8:0]   first_pick;
  logic         later_any;
  logic [3:0]   later_index;
  logic [7:0]   above_word;
  logic [7:0]   first_word;
  logic [7:0]   found_word;
  logic         found_wrapped;
  logic         start_hit;
  logic [2:0]   start_lanes;
  logic [2:0]   place_open;
  logic [2:0]   place_free;

  assign occupancy_word = occupancy;

  // one word read serves both cycles, since only one search runs at a time
  assign read_word = place_valid ? place_word : start_slot[9:2];
  assign read_flags = occupancy_word[read_word];

  // start word
  // skip_start arrives late, so it only reaches the final choice
  assign lane_open = (4'b1111 << start_slot[1:0]) & ~({3'b000, skip_start} << start_slot[1:0]);
  assign start_open = |(~read_flags & lane_open);

  // first free word of each group
  for (genvar g = 0; g < 16; g++) begin : g_group
    for (genvar i = 0; i < 16; i++) begin : g_word
      assign free_group[g][i] = !(&occupancy_word[16 * g + i]);
    end
    assign {free_any[g], free_index[g]} = first_set_16(free_group[g]);
  end

  // groups after the start group, and the first group of all for a wrap
  assign group_above = 16'hfffe << start_slot[9:6];
  assign above_any = free_any & group_above;
  assign above_first = first_one_32({16'd0, above_any});
  assign free_first = first_one_32({16'd0, free_any});
  assign above_pick = group_pick(above_first, {64'd0, free_index});
  assign first_pick = group_pick(free_first, {64'd0, free_index});
  assign above_word = above_pick[7:0];
  assign first_word = first_pick[7:0];

  // words after the start word in its group
  assign index_above = 16'hfffe << start_slot[5:2];
  assign group_at = 16'h0001 << start_slot[9:6];

  always_comb begin
    start_group_free = 16'd0;
    for (int g = 0; g < 16; g++) begin
      start_group_free = start_group_free | ({16{group_at[g]}} & free_group[g]);
    end
  end

  assign {later_any, later_index} = first_set_16(start_group_free & index_above);

  always_comb begin
    found_wrapped = 1'b0;
    if (start_open) begin
      found_word = start_slot[9:2];
    end else if (later_any) begin
      found_word = {start_slot[9:6], later_index};
    end else if (|above_any) begin
      found_word = above_word;
    end else begin
      found_word = first_word;
      found_wrapped = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= start_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_valid) begin
      place_word <= found_word;
      place_wrapped <= found_wrapped;
      start_hit <= start_open;
      start_lanes <= lane_open[2:0];
    end
  end

  // second cycle, first free lane
  assign place_open = start_hit ? start_lanes : 3'b111;
  assign place_free = ~read_flags[2:0] & place_open;
  assign place_lane = place_free[0] ? 2'd0 : place_free[1] ? 2'd1 : place_free[2] ? 2'd2 : 2'd3;

endmodule
