module pol_wheel_visit (
  input  logic          core_clk,
  input  logic          reset,
  input  logic          visit_start,
  input  logic [9:0]    next_slot,
  input  logic [1023:0] occupancy,
  input  logic          wheel_write,
  input  logic [9:0]    write_slot,
  input  logic          held_write,
  input  logic [9:0]    held_slot,
  input  logic [15:0]   held_entry,
  input  logic [63:0]   bank0_data,
  input  logic [63:0]   bank1_data,
  input  logic [5:0]    revolution,
  output logic          window_valid,
  output logic [9:0]    visit_slot,
  output logic          select_valid,
  output logic [9:0]    select_slot,
  output logic [2:0]    select_offset,
  output logic [8:0]    select_service,
  output logic          select_parked,
  output logic [5:0]    select_value
);

  logic [127:0][3:0] even_flags;
  logic [127:0][3:0] odd_flags;
  logic [7:0]   next_word;
  logic [6:0]   even_index;
  logic [7:0]   window_flags;
  logic [7:0]   write_lanes;
  logic [7:0]   held_lanes;
  logic [7:0]   bypass_lanes;
  logic [7:0]   held_bypass_lanes;
  logic [15:0]  held_bypass_entry;
  logic [7:0]   word_a;
  logic [7:0]   word_b;
  logic [63:0]  data_a;
  logic [63:0]  data_b;
  logic [15:0]  lane_entry [8];
  logic [7:0]   lane_flag;
  logic [7:0]   lane_due;
  logic [5:0]   revolution_a;
  logic [5:0]   revolution_b;
  logic [3:0]   window_open;
  logic [7:0]   due_first;
  logic [7:0]   due_below;
  logic [7:0]   due_upto;
  logic [2:0]   select_lane;

  // v0 window flags, split into even and odd words like the banks
  for (genvar w = 0; w < 128; w++) begin : g_split
    assign even_flags[w] = occupancy[8 * w +: 4];
    assign odd_flags[w] = occupancy[8 * w + 4 +: 4];
  end

  assign next_word = next_slot[9:2];
  assign even_index = next_word[7:1] + {6'd0, next_word[0]};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= visit_start;
    end
  end

  // the window words' revolutions are formed at the read, which keeps the increment off the v1 select path
  // the count itself steps at this same edge when next_slot is 0
  always_ff @(posedge core_clk) begin
    if (visit_start) begin
      visit_slot <= next_slot;
      word_b <= next_word + 8'd1;
      revolution_a <= revolution + {5'd0, next_slot == 10'd0};
      revolution_b <= revolution + {5'd0, next_slot == 10'd0} + {5'd0, next_word == 8'd255};
      if (next_word[0]) begin
        window_flags <= {even_flags[even_index], odd_flags[next_word[7:1]]};
      end else begin
        window_flags <= {odd_flags[next_word[7:1]], even_flags[even_index]};
      end
    end
  end

  // v0 writes, patched into the v1 words because the macro returns the old word
  // the held write lands in the macro at the same edge as the read and the new one a cycle later, so both are
  // patched, the new one first. The window lane is found at the write, which keeps the compare out of v1.
  function automatic logic [7:0] window_lanes(input logic [9:0] slot, input logic [7:0] word);
    logic [7:0] lanes;
    lanes[3:0] = (slot[9:2] == word) ? (4'b0001 << slot[1:0]) : 4'b0000;
    lanes[7:4] = (slot[9:2] == word + 8'd1) ? (4'b0001 << slot[1:0]) : 4'b0000;
    return lanes;
  endfunction

  assign write_lanes = wheel_write ? window_lanes(write_slot, next_word) : 8'd0;
  assign held_lanes = held_write ? window_lanes(held_slot, next_word) : 8'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bypass_lanes <= 8'd0;
      held_bypass_lanes <= 8'd0;
    end else begin
      bypass_lanes <= write_lanes;
      held_bypass_lanes <= held_lanes & ~write_lanes;
    end
  end

  always_ff @(posedge core_clk) begin
    if (held_write) begin
      held_bypass_entry <= held_entry;
    end
  end

  // v1 window, lanes 0 to 3 from word a and 4 to 7 from word b
  assign word_a = visit_slot[9:2];
  assign data_a = visit_slot[2] ? bank1_data : bank0_data;
  assign data_b = visit_slot[2] ? bank0_data : bank1_data;
  assign window_open = 4'b1111 << visit_slot[1:0];

  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic        patch;
    logic [15:0] memory_entry;
    logic [5:0]  lane_revolution;
    logic        in_window;

    if (j < 4) begin : g_a
      assign memory_entry = data_a[16 * j +: 16];
      assign lane_revolution = revolution_a;
      assign in_window = window_open[j];
    end else begin : g_b
      assign memory_entry = data_b[16 * (j - 4) +: 16];
      assign lane_revolution = revolution_b;
      assign in_window = 1'b1;
    end

    assign patch = bypass_lanes[j] || held_bypass_lanes[j];
    // a new write's entry is the calendar's held entry by the time it is patched
    assign lane_entry[j] = ({16{bypass_lanes[j]}} & held_entry)
                           | ({16{held_bypass_lanes[j]}} & held_bypass_entry)
                           | ({16{!patch}} & memory_entry);
    assign lane_flag[j] = window_flags[j] || patch;
    assign lane_due[j] = lane_flag[j] && in_window && (!lane_entry[j][9] || (lane_entry[j][15:10] == lane_revolution));
  end

  // slot cur first, else the first due slot after it
  always_comb begin
    due_upto = lane_due;
    due_upto = due_upto | {due_upto[6:0], 1'b0};
    due_upto = due_upto | {due_upto[5:0], 2'b00};
    due_upto = due_upto | {due_upto[3:0], 4'b0000};
  end

  assign due_below = {due_upto[6:0], 1'b0};
  assign due_first = lane_due & ~due_below;

  always_comb begin
    select_lane = 3'd0;
    select_service = 9'd0;
    select_parked = 1'b0;
    select_value = 6'd0;
    for (int j = 0; j < 8; j++) begin
      select_lane = select_lane | ({3{due_first[j]}} & 3'(j));
      select_service = select_service | ({9{due_first[j]}} & lane_entry[j][8:0]);
      select_parked = select_parked | (due_first[j] && lane_entry[j][9]);
      select_value = select_value | ({6{due_first[j]}} & lane_entry[j][15:10]);
    end
  end

  assign select_valid = window_valid && (|lane_due);
  assign select_offset = select_lane - {1'b0, visit_slot[1:0]};
  assign select_slot = {select_lane[2] ? word_b : word_a, select_lane[1:0]};

endmodule
