module pol_calendar (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        pulse_take,
  output logic        debit_request,
  output logic [8:0]  debit_service,
  output logic [9:0]  debit_slot,
  output logic        debit_drop,
  input  logic [15:0] debit_interval,
  output logic        visit_no_grant,
  input  logic        event_valid,
  input  logic [8:0]  event_service,
  input  logic        event_accept,
  input  logic        event_empty,
  input  logic        clear_active,
  input  logic [6:0]  clear_addr
);

  logic [9:0]    next_slot;
  logic [5:0]    revolution;
  logic [1023:0] occupancy;
  logic [63:0]   bank0_data;
  logic [63:0]   bank1_data;

  logic          window_valid;
  logic [9:0]    visit_slot;
  logic          select_valid;
  logic [9:0]    select_slot;
  logic [2:0]    select_offset;
  logic [8:0]    select_service;
  logic          select_parked;
  logic [5:0]    select_value;

  logic [2:0]    visit_offset;
  logic          visit_parked;
  logic [5:0]    visit_value;
  logic [9:0]    visit_displacement;
  logic          visit_drop;

  logic          due_v3;
  logic [10:0]   nominal_offset;
  logic [10:0]   nominal_offset_next;
  logic [6:0]    nominal_offset_low;
  logic [6:0]    nominal_offset_next_low;
  logic [9:0]    nominal_slot;
  logic [9:0]    nominal_slot_next;
  logic [15:0]   dither;
  logic [26:0]   interval_scaled;
  logic          interval_below_one;
  logic          interval_above_max;
  logic [15:0]   step_floor;
  logic          step_round;
  logic [16:0]   distance_floor;
  logic [16:0]   distance_ceil;
  logic [9:0]    start_floor;
  logic [9:0]    start_ceil;
  logic          reschedule_v3;
  logic          late_v3;
  logic [9:0]    start_v3;

  logic          reschedule_v4;
  logic [16:0]   distance;
  logic          late;
  logic [9:0]    reschedule_start;
  logic [9:0]    search_base;
  logic [5:0]    target_turns;
  logic [10:0]   room;
  logic [9:0]    lateness;

  logic          reschedule_v5;
  logic [5:0]    target_revolution;
  logic          park_all;
  logic [10:0]   park_room;
  logic [9:0]    extra_displacement;

  logic [511:0]  pending;
  logic          pick_valid;
  logic [8:0]    pick_service;
  logic          new_start;
  logic [8:0]    new_service;
  logic          search_start;
  logic          place_valid;
  logic [7:0]    place_word;
  logic [1:0]    place_lane;
  logic          place_wrapped;
  logic [9:0]    place_slot;
  logic [15:0]   lane_entry [4];
  logic [15:0]   place_entry;

  logic          held_valid;
  logic          held_clear;
  logic [9:0]    held_slot;
  logic [15:0]   held_entry;
  logic [6:0]    held_clear_addr;
  logic          bank0_write;
  logic          bank1_write;
  logic [6:0]    write_addr;
  logic [63:0]   write_data;
  logic [63:0]   write_mask;

  logic [31:0]   set_high;
  logic [31:0]   set_low;
  logic [31:0]   clear_high;
  logic [31:0]   clear_low;
  logic [1023:0] flag_set;
  logic [1023:0] flag_clear;
  logic [9:0]    served_slot;

  function automatic logic [9:0] displacement_slots(input logic [5:0] code);
    return {4'd0, code};
  endfunction

  // exact to 63 slots, and a larger displacement is held at 63. coarser codes rounded up moved a late service's
  // nominal slot earlier at every reschedule, so it ran ahead of its rate without bound
  function automatic logic [5:0] displacement_code(input logic [10:0] slots);
    if (slots >= 11'd63) begin
      return 6'd63;
    end else begin
      return slots[5:0];
    end
  endfunction

  // pointer and revolution
  always_ff @(posedge core_clk) begin
    if (reset) begin
      next_slot <= 10'd0;
      revolution <= 6'd63;
    end else if (pulse_take) begin
      next_slot <= next_slot + 10'd1;
      if (next_slot == 10'd0) begin
        revolution <= revolution + 6'd1;
      end
    end
  end

  // wheel write, one cycle after the placement
  // the lane choice and entry settle late in the search's second cycle, too late for the macro's input setup, so
  // the write is held in a register and the visit patches the held write as well as the new one
  assign place_slot = {place_word, place_lane};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_clear <= 1'b0;
    end else begin
      held_valid <= place_valid && !clear_active;
      held_clear <= clear_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (place_valid) begin
      held_slot <= place_slot;
      held_entry <= place_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear_active) begin
      held_clear_addr <= clear_addr;
    end
  end

  // wheel banks, even words in bank 0
  assign bank0_write = held_clear || (held_valid && !held_slot[2]);
  assign bank1_write = held_clear || (held_valid && held_slot[2]);
  assign write_addr = held_clear ? held_clear_addr : held_slot[9:3];
  assign write_data = held_clear ? 64'd0 : {4{held_entry}};
  assign write_mask = held_clear ? {64{1'b1}} : (64'hffff << {held_slot[1:0], 4'b0000});

  sram_1r1w_128x64 u_wheel_bank0 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .read_enable  (pulse_take),
    .read_addr    (next_slot[9:3] + {6'd0, next_slot[2]}),
    .read_data    (bank0_data),
    .write_enable (bank0_write),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  sram_1r1w_128x64 u_wheel_bank1 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .read_enable  (pulse_take),
    .read_addr    (next_slot[9:3]),
    .read_data    (bank1_data),
    .write_enable (bank1_write),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // v0 and v1
  pol_wheel_visit u_visit (
    .core_clk       (core_clk),
    .reset          (reset),
    .visit_start    (pulse_take),
    .next_slot      (next_slot),
    .occupancy      (occupancy),
    .wheel_write    (place_valid),
    .write_slot     (place_slot),
    .held_write     (held_valid),
    .held_slot      (held_slot),
    .held_entry     (held_entry),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .revolution     (revolution),
    .window_valid   (window_valid),
    .visit_slot     (visit_slot),
    .select_valid   (select_valid),
    .select_slot    (select_slot),
    .select_offset  (select_offset),
    .select_service (select_service),
    .select_parked  (select_parked),
    .select_value   (select_value)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      debit_request <= 1'b0;
      visit_no_grant <= 1'b0;
    end else begin
      debit_request <= select_valid;
      visit_no_grant <= (window_valid && !select_valid) || visit_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_valid) begin
      debit_service <= select_service;
      visit_offset <= select_offset;
      visit_parked <= select_parked;
      visit_value <= select_value;
    end
  end

  assign debit_slot = visit_slot;

  // v2 drop check and nominal slot
  pol_service_state u_state (
    .core_clk      (core_clk),
    .reset         (reset),
    .event_valid   (event_valid),
    .event_service (event_service),
    .event_accept  (event_accept),
    .event_empty   (event_empty),
    .visit_valid   (debit_request),
    .visit_service (debit_service),
    .visit_drop    (visit_drop),
    .place_valid   (new_start),
    .place_service (pick_service),
    .pending       (pending)
  );

  assign visit_displacement = visit_parked ? 10'd0 : displacement_slots(visit_value);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      due_v3 <= 1'b0;
      debit_drop <= 1'b0;
    end else begin
      due_v3 <= debit_request;
      debit_drop <= visit_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (debit_request) begin
      nominal_offset_low <= {4'd0, visit_offset} - visit_displacement[6:0];
      nominal_offset_next_low <= {4'd0, visit_offset} + 7'd1 - visit_displacement[6:0];
      nominal_slot <= visit_slot + {7'd0, visit_offset} - visit_displacement;
      nominal_slot_next <= visit_slot + {7'd0, visit_offset} + 10'd1 - visit_displacement;
    end
  end

  // the displacement is at most 63 slots and the offset at most 7, so both offsets lie in -63 to 8 and bits 10 to
  // 6 are copies of the sign; only bits 6 to 0 are held, since synthesis merges the copies into one register
  assign nominal_offset = {{4{nominal_offset_low[6]}}, nominal_offset_low};
  assign nominal_offset_next = {{4{nominal_offset_next_low[6]}}, nominal_offset_next_low};

  // v3 step from the interval, dithered over the fraction
  // the sums are formed for both roundings, because the dither compare settles last
  assign interval_scaled = {15'd0, debit_interval[11:0]} << debit_interval[15:12];
  assign interval_below_one = interval_scaled[26:8] == 19'd0;
  assign interval_above_max = (interval_scaled[26:8] > 19'd64512)
                              || ((interval_scaled[26:8] == 19'd64512) && (interval_scaled[7:0] != 8'd0));
  assign step_floor = interval_below_one ? 16'd0 : interval_above_max ? 16'd64512 : interval_scaled[23:8];
  assign step_round = interval_below_one || (!interval_above_max && (interval_scaled[7:0] > dither[15:8]));
  assign distance_floor = {{6{nominal_offset[10]}}, nominal_offset} + {1'b0, step_floor};
  assign distance_ceil = {{6{nominal_offset_next[10]}}, nominal_offset_next} + {1'b0, step_floor};
  assign start_floor = nominal_slot + step_floor[9:0];
  assign start_ceil = nominal_slot_next + step_floor[9:0];
  assign late_v3 = step_round ? (distance_ceil[16] || (distance_ceil == 17'd0))
                              : (distance_floor[16] || (distance_floor == 17'd0));
  assign start_v3 = late_v3 ? visit_slot + 10'd1 : step_round ? start_ceil : start_floor;
  assign reschedule_v3 = due_v3 && !debit_drop;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reschedule_v4 <= 1'b0;
    end else begin
      reschedule_v4 <= reschedule_v3;
    end
  end

  // dither from a free-running lfsr, x^16 + x^14 + x^13 + x^11 + 1
  // a shared counter stepped per reschedule biases services whose visits interleave
  always_ff @(posedge core_clk) begin
    if (reset) begin
      dither <= 16'hace1;
    end else begin
      dither <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (reschedule_v3) begin
      distance <= step_round ? distance_ceil : distance_floor;
      late <= late_v3;
      reschedule_start <= start_v3;
    end
  end

  // v4 search and entry terms
  assign target_turns = distance[15:10] + {5'd0, distance[9:0] > ~visit_slot};
  assign room = 11'd1024 - distance[10:0];
  assign lateness = 10'd1 - distance[9:0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reschedule_v5 <= 1'b0;
    end else begin
      reschedule_v5 <= reschedule_v4;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reschedule_v4) begin
      target_revolution <= revolution + target_turns;
      park_all <= !distance[16] && (distance[15:0] > 16'd1024);
      park_room <= room;
      extra_displacement <= late ? lateness : 10'd0;
    end
  end

  // new entries in the cycles that the reschedule leaves free
  pol_pending_pick u_pick (
    .core_clk     (core_clk),
    .reset        (reset),
    .pending      (pending),
    .take         (new_start),
    .pick_valid   (pick_valid),
    .pick_service (pick_service)
  );

  // start of a search in the next cycle, held in a register to keep the select off the search path
  always_ff @(posedge core_clk) begin
    if (reset) begin
      search_base <= 10'd0;
    end else if (reschedule_v3) begin
      search_base <= start_v3;
    end else if (pulse_take) begin
      search_base <= next_slot + 10'd1;
    end else begin
      search_base <= next_slot;
    end
  end

  assign new_start = pick_valid && !place_valid && !reschedule_v3 && !reschedule_v4;
  assign search_start = reschedule_v4 || new_start;

  always_ff @(posedge core_clk) begin
    if (new_start) begin
      new_service <= pick_service;
    end
  end

  pol_wheel_search u_search (
    .core_clk      (core_clk),
    .reset         (reset),
    .occupancy     (occupancy),
    .start_valid   (search_start),
    .start_slot    (search_base),
    .skip_start    (!reschedule_v4 && pulse_take),
    .place_valid   (place_valid),
    .place_word    (place_word),
    .place_lane    (place_lane),
    .place_wrapped (place_wrapped)
  );

  // v5 entry for each lane of the found word
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [9:0] found_distance;
    logic       parked;
    logic [5:0] code;

    assign found_distance = {place_word, 2'(i)} - reschedule_start;
    assign parked = park_all || ({1'b0, found_distance} > park_room);
    assign code = displacement_code({1'b0, found_distance} + {1'b0, extra_displacement});
    assign lane_entry[i] = {parked ? target_revolution + {5'd0, place_wrapped} : code, parked, debit_service};
  end

  assign place_entry = reschedule_v5 ? lane_entry[place_lane] : {7'd0, new_service};

  // served slot freed in v2
  // the decode into 1,024 flags does not fit behind the v1 selection, and the slot may stay occupied one more
  // cycle because no search can place into it and no visit reads it before the next pulse. The served slot is
  // valid when the debit request is, which is the one register of that function
  always_ff @(posedge core_clk) begin
    if (select_valid) begin
      served_slot <= select_slot;
    end
  end

  // occupancy flags
  // reset drives every clear line and blocks every set line, so the flags need no reset gate of their own
  for (genvar h = 0; h < 32; h++) begin : g_flag_decode
    assign set_high[h] = !reset && place_valid && (place_slot[9:5] == 5'(h));
    assign set_low[h] = place_slot[4:0] == 5'(h);
    assign clear_high[h] = reset || (debit_request && (served_slot[9:5] == 5'(h)));
    assign clear_low[h] = reset || (served_slot[4:0] == 5'(h));
  end

  for (genvar s = 0; s < 1024; s++) begin : g_flag
    assign flag_set[s] = set_high[s / 32] && set_low[s % 32];
    assign flag_clear[s] = clear_high[s / 32] && clear_low[s % 32];
  end

  always_ff @(posedge core_clk) begin
    occupancy <= flag_set | (occupancy & ~flag_clear);
  end

endmodule
