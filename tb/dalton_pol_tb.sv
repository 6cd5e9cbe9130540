`timescale 1ns / 1ps

module dalton_pol_tb;

  import pol_model::*;

`ifdef DALTON_POL_NUM_SLICES
  localparam int BUILT_SLICES = `DALTON_POL_NUM_SLICES;
`else
  localparam int BUILT_SLICES = 6;
`endif

  // pins

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [7:0] desc_valid;
  logic [383:0] desc_data;
  logic [7:0] desc_ready;
  logic [7:0] color_valid;
  logic [175:0] color_data;
  logic [7:0] grant_valid;
  logic [255:0] grant_data;
  logic [7:0] grant_ready;
  logic [7:0] slot_pulse;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [31:0] time_value;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  dalton_pol dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .color_valid    (color_valid),
    .color_data     (color_data),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .grant_ready    (grant_ready),
    .slot_pulse     (slot_pulse),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .time_value     (time_value),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  pol_scoreboard model;
  string test_name;
  int seed;
  int num_slices;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  longint watchdog_cycles;
  bit finished;
  bit trace;
  int trace_slice;

  // clocks

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    #1;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  int ring_offset_ps;

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("ring_offset_ps=%d", ring_offset_ps)) ring_offset_ps = 1000 + $urandom_range(8999);
    #(ring_offset_ps * 1ps);
    forever begin
      #5ns ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
    end
  end

  // reset edges seen by each domain

  int core_reset_edges;
  int ring_reset_edges;
  longint core_release_cycle;
  longint core_assert_cycle;
  longint ring_release_rcycle;
  longint ring_assert_rcycle;
  int ring_release_ps;
  bit core_reset_noted;
  bit ring_reset_noted;
  bit ready_seen;
  longint ready_cycle;
  bit pulse_at_ready;
  bit core_judging;
  bit ring_judging;
  int core_epoch;

  always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  always @(posedge ring_clk) ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;

  // stimulus state, core side

  longint cycle;
  event step_done;
  logic [47:0] port_queue[8][$];
  bit port_busy[8];
  logic [47:0] port_word[8];
  int port_seq[8];

  int gen_load[8];
  int gen_home[8];
  int gen_home_percent;
  int gen_hot_percent;
  int gen_len_max;
  int gen_pre[4];
  int gen_zero_percent;
  int gen_absent_percent;
  int gen_slices;
  int hot[8][$];

  int feed_slice[$];
  int feed_service[$];
  int feed_port[$];
  int feed_length[$];
  int feed_level[$];
  bit feed_on;

  int pulse_period[8];
  int pulse_jitter[8];
  longint pulse_next[8];
  longint pulse_last[8];
  int pulse_once[8];
  longint pulses_sent[8];
  int ready_percent[8];
  bit held[8];
  logic [31:0] held_data[8];

  logic [31:0] tv_prev;
  longint tv_change;
  bit tv_counting;

  // ring side

  longint rcycle;
  event ring_step_done;
  logic [16:0] tx_line[$];
  int tx_mark[$];
  logic [127:0] foreign_flits[int];
  int foreign_length[int];
  longint last_response_start;
  bit out_was_valid;
  int forwarded;
  int discarded;
  longint foreign_start[int];
  longint forwarded_first[$];
  int foreign_id;
  longint expect_start[$];
  int expect_id[$];
  longint drop_start[$];
  logic [15:0] rx_flits[$];
  longint rx_first;
  longint rx_first_cycle;
  bit rx_loose;
  bit req_waiting;
  bit req_truncated;
  int truncated;

  bit req_active;
  bit req_lost;
  bit req_done;
  logic [7:0] req_tag;
  logic [7:0] tag_next;
  logic [15:0] req_address;
  logic [1:0] resp_kind;
  logic [63:0] resp_data;
  longint req_last_cycle;
  longint req_last_rcycle;
  longint resp_cycle;
  longint resp_rcycle;
  int mark_request_last;
  bit ring_chatter;
  int chatter_percent;
  int requests;
  int retries;
  longint top_latency;

  // descriptors

  function automatic logic [47:0] make_desc(int port, int slice, int service, int length, int pre);
    logic [47:0] word;
    word[47:45] = 3'(port);
    word[44:28] = 17'(port_seq[port]);
    word[27:26] = 2'(pre);
    word[25:12] = 14'(length);
    word[11:9] = 3'(slice);
    word[8:0] = 9'(service);
    port_seq[port] = (port_seq[port] + 1) % 131072;
    return word;
  endfunction

  function automatic void send(int port, int slice, int service, int length, int pre);
    port_queue[port].push_back(make_desc(port, slice, service, length, pre));
  endfunction

  function automatic int random_length();
    int pick;
    int length;
    pick = $urandom_range(99);
    if (pick < 35) length = 64;
    else if (pick < 55) length = $urandom_range(1518, 65);
    else if (pick < 75) length = 1518;
    else if (pick < 85) length = $urandom_range(63, 1);
    else if (pick < 93) length = $urandom_range(9000, 1519);
    else if (pick < 97) length = 9000;
    else length = 16383;
    if (length > gen_len_max) length = $urandom_range(gen_len_max, 1);
    return length;
  endfunction

  function automatic int weighted(int weights[4]);
    int total;
    int pick;
    total = weights[0] + weights[1] + weights[2] + weights[3];
    pick = $urandom_range(total - 1);
    for (int i = 0; i < 4; i++) begin
      if (pick < weights[i]) return i;
      pick -= weights[i];
    end
    return 0;
  endfunction

  function automatic logic [47:0] generate_desc(int port);
    int slice;
    int service;
    int length;
    int pre;
    if (gen_home[port] >= 0 && $urandom_range(99) < gen_home_percent) slice = gen_home[port];
    else slice = $urandom_range(gen_slices - 1);
    if (gen_absent_percent > 0 && $urandom_range(99) < gen_absent_percent) slice = $urandom_range(7, gen_slices);
    if (hot[slice].size() > 0 && $urandom_range(99) < gen_hot_percent) service = hot[slice][$urandom_range(hot[slice].size() - 1)];
    else service = $urandom_range(511);
    length = random_length();
    if (gen_zero_percent > 0 && $urandom_range(99) < gen_zero_percent) length = 0;
    pre = weighted(gen_pre);
    return make_desc(port, slice, service, length, pre);
  endfunction

  function automatic longint queued_bytes(int port, int slice, int service);
    longint total;
    total = 0;
    foreach (port_queue[port][i])
      if (port_queue[port][i][11:9] == 3'(slice) && port_queue[port][i][8:0] == 9'(service)) total += port_queue[port][i][25:12];
    if (port_busy[port] && port_word[port][11:9] == 3'(slice) && port_word[port][8:0] == 9'(service)) total += port_word[port][25:12];
    foreach (model.outstanding[port][i])
      if (model.outstanding[port][i].slice == slice && model.outstanding[port][i].service == service) total += model.outstanding[port][i].length;
    return total;
  endfunction

  function automatic void feed(int slice, int service, int port, int length, int level);
    feed_slice.push_back(slice);
    feed_service.push_back(service);
    feed_port.push_back(port);
    feed_length.push_back(length);
    feed_level.push_back(level);
  endfunction

  // one core cycle, stepped at the falling edge: outputs and inputs as the next rising edge samples them

  function automatic void step();
    bit acted;
    bit settled;
    logic [31:0] word;
    cycle++;
    acted = (core_reset_edges >= 1);
    settled = (core_reset_edges >= 2);
    model.set_tick(cycle, longint'(time_value));
    if (!core_judging && acted) core_judging = 1'b1;

    // time base
    if (!core_judging) begin
    end else if (acted) begin
      if (settled && time_value !== 32'd0) model.fail($sformatf("time_value %0d while core reset is asserted", time_value));
      tv_counting = 1'b0;
      tv_prev = 32'd0;
    end else if (core_release_cycle >= 0) begin
      if (time_value !== tv_prev) begin
        if (time_value !== tv_prev + 32'd1)
          model.fail($sformatf("time_value stepped from %0d to %0d", tv_prev, time_value));
        else if (tv_counting && cycle - tv_change != 32)
          model.fail($sformatf("time_value advanced after %0d cycles, expected 32", cycle - tv_change));
        tv_counting = 1'b1;
        tv_change = cycle;
        tv_prev = time_value;
      end
    end

    // outputs held in reset
    if (acted && core_judging) begin
      if (settled && color_valid !== 8'h00) model.fail($sformatf("color_valid %02h during core reset", color_valid));
      if (settled && grant_valid !== 8'h00) model.fail($sformatf("grant_valid %02h during core reset", grant_valid));
      if (desc_ready !== 8'h00) model.fail($sformatf("desc_ready %02h during core reset", desc_ready));
      for (int j = 0; j < 8; j++) held[j] = 1'b0;
    end
    if (!acted && core_judging && core_release_cycle >= 0 && !ready_seen) begin
      if (desc_ready === 8'hff) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
        if (pulse_at_ready) begin
          for (int j = 0; j < num_slices; j++) pulse_once[j] = 1;
          pulse_at_ready = 1'b0;
        end
      end else if (cycle > core_release_cycle + 300)
        model.fail($sformatf("desc_ready %02h 300 cycles after core reset release", desc_ready));
    end

    // colors
    if (!acted && core_judging)
      for (int j = 0; j < 8; j++)
        if (color_valid[j] === 1'b1) begin
          if (j == trace_slice)
            $display("%0d color %0d: tag %05h %s", cycle, j, color_data[22 * j + 2 +: 20], color_name(int'(color_data[22 * j +: 2])));
          void'(model.color(j, color_data[22 * j +: 22], cycle, model.slack(j, cycle)));
        end
        else if (color_valid[j] !== 1'b0) model.fail($sformatf("color_valid[%0d] unknown", j));

    // grants: ready for this edge, then the transfer
    for (int j = 0; j < 8; j++) begin
      word = grant_data[32 * j +: 32];
      if (!acted && held[j] && (grant_valid[j] !== 1'b1 || word !== held_data[j]))
        model.fail($sformatf("grant port %0d: held grant %08h changed to valid %b data %08h while grant_ready was low",
                             j, held_data[j], grant_valid[j], word));
      grant_ready[j] = ($urandom_range(99) < ready_percent[j]);
      held[j] = 1'b0;
      if (acted || !core_judging) continue;
      if (grant_valid[j] === 1'b1) begin
        if (grant_ready[j]) begin
          model.grant(j, word, cycle);
          if (j == trace_slice)
            $display("%0d grant %0d: slot %0d service %03h bytes %0d, visit %0d, backlog now %0d", cycle, j, word[31:22], word[11:0],
                     word[21:12], model.visit_prev[j], model.svc[j][word[8:0]].backlog());
        end
        else begin
          held[j] = 1'b1;
          held_data[j] = word;
          model.hold(j, cycle);
        end
      end else if (grant_valid[j] !== 1'b0) model.fail($sformatf("grant_valid[%0d] unknown", j));
    end

    // descriptor ports
    for (int p = 0; p < 8; p++) begin
      if (!port_busy[p]) begin
        if (port_queue[p].size() > 0) begin
          port_word[p] = port_queue[p].pop_front();
          port_busy[p] = 1'b1;
        end else if (gen_load[p] > 0 && $urandom_range(99) < gen_load[p]) begin
          port_word[p] = generate_desc(p);
          port_busy[p] = 1'b1;
        end
      end
      desc_valid[p] = port_busy[p];
      desc_data[48 * p +: 48] = port_busy[p] ? port_word[p] : 48'(0);
      if (port_busy[p] && desc_ready[p] === 1'b1 && !acted && core_judging) begin
        model.accept(p, port_word[p], cycle);
        if (int'(port_word[p][11:9]) == trace_slice)
          $display("%0d accept port %0d: service %03h length %0d pre %0d tag %05h", cycle, p, port_word[p][11:0], port_word[p][25:12],
                   port_word[p][27:26], port_word[p][47:28]);
        port_busy[p] = 1'b0;
      end
    end

    // keep the fed services backlogged
    if (feed_on && cycle % 8 == 0)
      foreach (feed_slice[i])
        if (model.svc[feed_slice[i]][feed_service[i]].backlog() + queued_bytes(feed_port[i], feed_slice[i], feed_service[i]) < feed_level[i])
          send(feed_port[i], feed_slice[i], feed_service[i], feed_length[i], 0);

    // slot pulses, never closer than six cycles
    for (int j = 0; j < 8; j++) begin
      slot_pulse[j] = 1'b0;
      // no pulse between a core reset and the end of the memory clear, where the documents leave its effect open
      if (cycle - pulse_last[j] < 6 || acted || !core_rst_n || !core_judging || !ready_seen) continue;
      if (pulse_once[j] > 0 || (pulse_period[j] > 0 && cycle >= pulse_next[j])) begin
        slot_pulse[j] = 1'b1;
        pulse_last[j] = cycle;
        pulses_sent[j]++;
        model.pulse(j, cycle);
        if (j == trace_slice) $display("%0d pulse %0d: number %0d", cycle, j, pulses_sent[j]);
        if (pulse_once[j] > 0) pulse_once[j]--;
        else pulse_next[j] = cycle + pulse_period[j] + ((pulse_jitter[j] > 0) ? $urandom_range(pulse_jitter[j]) : 0);
      end
    end

    // a reset seen now takes every transfer of this cycle with it
    if (!core_rst_n && !core_reset_noted) begin
      core_reset_noted = 1'b1;
      model.core_reset(cycle);
      core_assert_cycle = cycle;
      core_epoch++;
      for (int j = 0; j < 8; j++) pulses_sent[j] = 0;
      ready_seen = 1'b0;
    end
    if (core_rst_n && core_reset_noted) begin
      core_reset_noted = 1'b0;
      core_release_cycle = cycle;
    end

    if (cycle > watchdog_cycles && !finished) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish in %0d cycles", cycle, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (model.errors > 40 && !finished) begin
      $display("ERROR: too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(negedge core_clk) begin
    step();
    ->step_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  // ring master and monitor

  localparam int ACCEPTED = 0;
  localparam int REFUSED = 1;
  localparam int LOST = 2;
  localparam int SILENT = 3;

  function automatic void push_message(logic [15:0] flits[6], int length, int mark);
    for (int i = 0; i < length; i++) begin
      tx_line.push_back({1'b1, flits[i % 6]});
      tx_mark.push_back(i == 0 ? mark : (i == length - 1 ? -2 - mark : -1));
    end
    tx_line.push_back(17'd0);
    tx_mark.push_back(-1);
  endfunction

  function automatic void push_idle(int count);
    repeat (count) begin
      tx_line.push_back(17'd0);
      tx_mark.push_back(-1);
    end
  endfunction

  // a message for another block, or a response, forwarded whatever its length
  function automatic void foreign_message(int length = 6);
    int kind;
    int block;
    logic [127:0] packed_flits;
    kind = $urandom_range(3);
    block = $urandom_range(63);
    if (kind < 2 && block == RING_ID) block = RING_ID + 1;
    // responses that carry the block's own number use tags that the bench never gives its requests
    packed_flits = {$urandom, $urandom, $urandom, $urandom};
    packed_flits[127:112] = {2'(kind), 6'(block), (kind >= 2 && block == RING_ID) ? 8'(128 + $urandom_range(127)) : 8'($urandom)};
    foreign_id++;
    foreign_flits[foreign_id] = packed_flits;
    foreign_length[foreign_id] = length;
    for (int i = 0; i < length; i++) begin
      tx_line.push_back({1'b1, packed_flits[127 - 16 * i -: 16]});
      tx_mark.push_back(i == 0 ? 1000 + foreign_id : -1);
    end
    tx_line.push_back(17'd0);
    tx_mark.push_back(-1);
  endfunction

  function automatic bit ring_reset_near(longint at_rcycle);
    return (ring_assert_rcycle >= 0 && at_rcycle >= ring_assert_rcycle - 8 && at_rcycle <= ring_release_rcycle + 3)
           || ring_reset_edges > 0 || !ring_rst_n;
  endfunction

  function automatic bit core_reset_during(longint from_cycle);
    return (core_assert_cycle >= from_cycle) || !core_rst_n || core_reset_edges > 0;
  endfunction

  function automatic longint last_forwarded_start();
    return (forwarded_first.size() > 0) ? forwarded_first[forwarded_first.size() - 1] : -1;
  endfunction

  function automatic void finish_run(longint at_rcycle);
    logic [1:0] kind;
    logic [5:0] block;
    foreach (forwarded_first[i])
      if (forwarded_first[i] == rx_first) begin
        rx_flits.delete();
        return;
      end
    if (rx_flits.size() != 6) begin
      if (req_active && core_reset_during(rx_first_cycle - 12)) begin
        // a core reset cut the response short; the master retries
        req_truncated = 1'b1;
        truncated++;
      end else if (!ring_reset_near(at_rcycle) && !rx_loose) begin
        model.fail($sformatf("ring_out: a run of %0d valid flits, not a six-flit message", rx_flits.size()));
      end
      rx_flits.delete();
      return;
    end
    kind = rx_flits[0][15:14];
    block = rx_flits[0][13:8];
    if (kind >= 2 && block == 6'(RING_ID) && req_active && rx_flits[0][7:0] == req_tag) begin
      if (rx_flits[1] !== req_address)
        model.fail($sformatf("ring response tag %02h carries address %04h, request was %04h", req_tag, rx_flits[1], req_address));
      if (req_lost)
        model.fail($sformatf("ring response tag %02h after a ring reset lost its request", req_tag));
      resp_kind = kind;
      resp_data = {rx_flits[2], rx_flits[3], rx_flits[4], rx_flits[5]};
      resp_rcycle = rx_first;
      resp_cycle = rx_first_cycle;
      req_done = 1'b1;
      req_active = 1'b0;
    end else if (kind >= 2 && block == 6'(RING_ID)) begin
      model.fail($sformatf("ring response %04h %04h with no request of that tag outstanding", rx_flits[0], rx_flits[1]));
    end
    rx_flits.delete();
  endfunction

  function automatic void ring_step();
    bit acted;
    int mark;
    logic [16:0] entry;
    rcycle++;
    acted = (ring_reset_edges >= 1);
    if (!ring_judging && acted) ring_judging = 1'b1;

    // output side
    if (acted && ring_judging && ring_out_valid !== 1'b0) model.fail("ring_out_valid high during ring reset");
    if (!acted && ring_judging) begin
      // a forwarded message appears two cycles after it arrived, unless it would leave during flits 2 to 6 of a
      // response or in the idle cycle after it
      while (expect_start.size() > 0 && expect_start[0] + 2 <= rcycle) begin
        int id;
        bit must_drop;
        id = expect_id[0];
        must_drop = (last_response_start >= 0 && rcycle - last_response_start >= 1 && rcycle - last_response_start <= 6);
        if (expect_start[0] + 2 == rcycle && !ring_reset_near(rcycle)) begin
          if (ring_out_valid === 1'b1 && ring_out_data === foreign_flits[id][127:112] && !must_drop) begin
            foreign_start[id] = rcycle;
            forwarded++;
            forwarded_first.push_back(rcycle);
            if (forwarded_first.size() > 16) void'(forwarded_first.pop_front());
          end else if (!must_drop) begin
            model.fail($sformatf("ring: a message for another block that arrived at ring cycle %0d was not forwarded", expect_start[0]));
          end else if (ring_out_valid === 1'b1 && ring_out_data === foreign_flits[id][127:112] && rcycle - last_response_start == 6) begin
            model.fail("ring: a message forwarded in the idle cycle after a response, where it must be discarded");
          end else begin
            discarded++;
          end
        end
        void'(expect_start.pop_front());
        void'(expect_id.pop_front());
      end
      begin
        int done_ids[$];
        foreach (foreign_start[id]) begin
          longint offset;
          logic [15:0] flit;
          offset = rcycle - foreign_start[id];
          if (offset >= 1 && offset <= foreign_length[id] && !ring_reset_near(rcycle)) begin
            flit = foreign_flits[id][127 - 16 * offset -: 16];
            if (offset < foreign_length[id] && (ring_out_valid !== 1'b1 || ring_out_data !== flit))
              model.fail($sformatf("ring_out: forwarded message flit %0d reads %b %04h, arrived as %04h", offset, ring_out_valid, ring_out_data, flit));
            if (offset == foreign_length[id] && ring_out_valid !== 1'b0)
              model.fail($sformatf("ring_out: a forwarded run of %0d flits went on for longer", foreign_length[id]));
          end
          if (offset > foreign_length[id]) done_ids.push_back(id);
        end
        foreach (done_ids[i]) begin
          foreign_start.delete(done_ids[i]);
          foreign_flits.delete(done_ids[i]);
          foreign_length.delete(done_ids[i]);
        end
      end

      if (ring_out_valid === 1'b1) begin
        if (rx_flits.size() == 0) begin
          rx_first = rcycle;
          rx_first_cycle = cycle;
          // a run that is not a forwarded message is the block's own response
          if (forwarded_first.size() == 0 || forwarded_first[forwarded_first.size() - 1] != rcycle) begin
            last_response_start = rcycle;
            if (out_was_valid) model.fail("ring_out: a response started without an idle cycle before it");
          end
        end
        rx_flits.push_back(ring_out_data);
        if (rx_flits.size() > 6 && !ring_reset_near(rcycle) && !rx_loose && rx_first != last_forwarded_start()) begin
          model.fail("ring_out: a run of more than six valid flits");
          rx_loose = 1'b1;
        end
      end else if (ring_out_valid === 1'b0) begin
        if (rx_flits.size() > 0) finish_run(rcycle);
        rx_loose = 1'b0;
      end else model.fail("ring_out_valid unknown");
      out_was_valid = (ring_out_valid === 1'b1);
    end else begin
      rx_flits.delete();
    end

    // input side
    if (ring_chatter && tx_line.size() == 0 && !req_waiting && $urandom_range(999) < chatter_percent) begin
      push_idle($urandom_range(3));
      foreign_message();
    end
    if (tx_line.size() > 0) begin
      entry = tx_line.pop_front();
      mark = tx_mark.pop_front();
    end else begin
      entry = 17'd0;
      mark = -1;
    end
    ring_in_valid = entry[16];
    ring_in_data = entry[16] ? entry[15:0] : 16'($urandom);
    if (mark >= 1000 && ring_rst_n && ring_reset_edges == 0 && !(ring_release_rcycle >= 0 && rcycle < ring_release_rcycle + 3)) begin
      expect_start.push_back(rcycle);
      expect_id.push_back(mark - 1000);
    end
    if (mark == -2 - mark_request_last && mark_request_last > 0) begin
      req_last_rcycle = rcycle;
      req_last_cycle = cycle;
    end

    // a ring reset loses the request and any response
    if (!ring_rst_n && !ring_reset_noted) begin
      ring_reset_noted = 1'b1;
      ring_assert_rcycle = rcycle;
      if (req_active) req_lost = 1'b1;
    end
    if (ring_rst_n && ring_reset_noted) begin
      ring_reset_noted = 1'b0;
      ring_release_rcycle = rcycle;
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_step();
    ->ring_step_done;
  end

  task automatic wait_ring(int count);
    repeat (count) @(ring_step_done);
  endtask

  // a core reset at least 5 ring cycles before a response's first flit left ring_out, which the monitor samples half
  // a ring cycle later
  function automatic bit reset_before_response(longint assert_cycle, longint response_cycle);
    return real'(response_cycle - assert_cycle) * period_ns >= 55.0;
  endfunction

  // one request on the ring and what became of it
  task automatic ring_attempt(input bit write, input logic [15:0] address, input logic [63:0] value,
                              output int outcome, output logic [63:0] data);
    logic [15:0] flits[6];
    longint started;
    int epoch;
    bit begun;
    req_waiting = 1'b1;
    while (!ring_rst_n || ring_reset_edges > 0 || (ring_release_rcycle >= 0 && rcycle < ring_release_rcycle + 2) || tx_line.size() > 0)
      wait_ring(1);
    req_waiting = 1'b0;
    epoch = core_epoch;
    tag_next = (tag_next + 8'd1) % 8'd128;
    req_tag = tag_next;
    req_address = address;
    flits[0] = {write ? 2'd1 : 2'd0, 6'(RING_ID), req_tag};
    flits[1] = address;
    flits[2] = write ? value[63:48] : 16'(0);
    flits[3] = write ? value[47:32] : 16'(0);
    flits[4] = write ? value[31:16] : 16'(0);
    flits[5] = write ? value[15:0] : 16'(0);
    mark_request_last++;
    req_done = 1'b0;
    req_lost = 1'b0;
    req_truncated = 1'b0;
    req_last_rcycle = -1;
    push_message(flits, 6, mark_request_last);
    req_active = 1'b1;
    requests++;
    started = rcycle;
    begun = 1'b0;
    while (!req_done && !req_lost && !req_truncated && rcycle - started < 3000) begin
      wait_ring(1);
      if (write && !begun && req_last_rcycle >= 0) begin
        model.write_begin(address, value, req_last_cycle + 2);
        begun = 1'b1;
      end
    end
    data = resp_data;
    if (req_lost || req_truncated) begin
      req_active = 1'b0;
      outcome = LOST;
    end else if (!req_done) begin
      req_active = 1'b0;
      outcome = SILENT;
    end else if (resp_kind == 2'd3) begin
      if (resp_data !== 64'd0) model.fail($sformatf("ring: not-accepted response carries data %016h", resp_data));
      outcome = REFUSED;
    end else begin
      outcome = ACCEPTED;
      if (core_epoch != epoch || !core_rst_n) begin
        // only a response that began to leave less than 5 ring cycles after the core reset came may say accepted;
        // its effect is gone
        if (reset_before_response(core_assert_cycle, resp_cycle))
          model.fail($sformatf("ring access %04h accepted although a core reset began %0d cycles before its response",
                               address, resp_cycle - core_assert_cycle));
        outcome = LOST;
      end else if (!ready_seen || ready_cycle > req_last_cycle + 12) begin
        model.fail($sformatf("ring access %04h accepted while the core was in reset or clearing its memories", address));
      end
    end
    if (begun) model.write_end(address, req_done ? resp_cycle : cycle, (outcome == ACCEPTED) ? 0 : ((outcome == REFUSED) ? 1 : 2));
    if (trace)
      $display("ring %04h: outcome %0d, last flit in core cycle %0d, response from core cycle %0d, now %0d",
               address, outcome, req_last_cycle, resp_cycle, cycle);
  endtask

  // one register access with retries; the model sees it once it is accepted
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] value,
                             output logic [63:0] data);
    int outcome;
    int attempts;
    int forwarded_before;
    attempts = 0;
    outcome = REFUSED;
    data = 64'd0;
    forwarded_before = 0;
    while (outcome != ACCEPTED) begin
      forwarded_before = forwarded;
      attempts++;
      if (attempts > 300) begin
        model.fail($sformatf("ring access %04h never accepted", address));
        return;
      end
      ring_attempt(write, address, value, outcome, data);
      if (outcome == SILENT) begin
        model.fail($sformatf("ring access %04h tag %02h: no response in 3000 ring cycles", address, req_tag));
        return;
      end
      if (outcome == REFUSED) begin
        retries++;
        wait_ring($urandom_range(12, 2));
      end
      if (outcome == LOST) retries++;
    end
    if (write && data !== 64'd0) model.fail($sformatf("ring: write response carries data %016h", data));
    if (!write) void'(model.reg_read(address, data, req_last_cycle + 2, resp_cycle));

    // a slice answers within 40 cycles, so its response trails a top register's by little more than that
    if (int'(address[15:12]) < num_slices && top_latency > 0 && !ring_chatter && forwarded == forwarded_before
        && resp_cycle - req_last_cycle > top_latency + 60)
      model.fail($sformatf("ring access %04h answered %0d core cycles after its last flit, a top register takes %0d",
                           address, resp_cycle - req_last_cycle, top_latency));
  endtask

  task automatic reg_write(logic [15:0] address, logic [63:0] value);
    logic [63:0] unused;
    ring_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [63:0] data);
    ring_access(1'b0, address, 64'd0, data);
  endtask

  // parameter fields

  function automatic logic [15:0] rate_field(real gbps, int b);
    real r;
    int e;
    int m;
    r = gbps * 1.0e9 / 8.0 * 32.0 / 900.0e6 * 4096.0 / (2.0 ** (b - 11));
    e = 0;
    while (r / (2.0 ** e) > 4095.0 && e < 15) e++;
    m = $rtoi(r / (2.0 ** e) + 0.5);
    if (m > 4095) m = 4095;
    return {4'(e), 12'(m)};
  endfunction

  function automatic logic [15:0] interval_field(real slots);
    longint value;
    int k;
    value = longint'($floor(slots * 256.0));
    k = 0;
    while ((value >> k) > 4095) k++;
    return {4'(k), 12'(value >> k)};
  endfunction

  function automatic logic [63:0] param_word(logic [15:0] committed, logic [15:0] excess, logic [7:0] committed_burst,
                                             logic [7:0] excess_burst, logic [15:0] interval);
    return {interval, excess_burst, committed_burst, excess, committed};
  endfunction

  task automatic configure(int slice, int service, logic [63:0] word);
    reg_write(16'(slice * 4096 + service), word);
  endtask

  // resets

  // a point in the clock period at least guard_ps away from the rising edge, measured from a falling edge
  function automatic int off_edge(int low_ps, int period_ps, int guard_ps);
    int offset;
    offset = $urandom_range(period_ps - guard_ps, guard_ps);
    if (offset > low_ps - guard_ps && offset < low_ps + guard_ps) offset = low_ps - guard_ps;
    return offset;
  endfunction

  // asserted anywhere in a cycle but on an edge, released after exactly the given number of rising edges
  task automatic core_reset(int cycles, int phase_ps = -1);
    int offset;
    if (phase_ps >= 0) #(phase_ps * 1ps);
    @(negedge core_clk);
    offset = off_edge(core_low_ps, core_low_ps + core_high_ps, 5);
    #(offset * 1ps);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(($urandom_range(core_high_ps - 5, 5)) * 1ps);
    core_rst_n = 1'b1;
  endtask

  // asserted now, held for three rising edges of ring_clk, released anywhere in the high phase after the third
  task automatic ring_reset_hold();
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_release_ps = $urandom_range(4900, 100);
    #(ring_release_ps * 1ps);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int phase_ps = -1);
    int offset;
    if (phase_ps >= 0) #(phase_ps * 1ps);
    @(negedge ring_clk);
    offset = off_edge(5000, 10000, 100);
    #(offset * 1ps);
    ring_reset_hold();
  endtask

  // asserted at once (off a rising edge of ring_clk), released as ring_reset releases it
  task automatic ring_reset_now();
    int phase;
    phase = int'(longint'($realtime * 1000.0) - longint'(ring_offset_ps)) % 10000;
    if (phase > 4800 && phase < 5200) #((5300 - phase) * 1ps);
    ring_reset_hold();
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!ready_seen || core_rst_n !== 1'b1) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) begin
        model.fail("core never left reset");
        return;
      end
    end
  endtask

  // traffic control

  function automatic void traffic_off();
    for (int p = 0; p < 8; p++) gen_load[p] = 0;
    feed_on = 1'b0;
  endfunction

  function automatic void pulses(int slice, int period, int jitter = 0);
    pulse_period[slice] = period;
    pulse_jitter[slice] = jitter;
    pulse_next[slice] = cycle + 1;
  endfunction

  function automatic void pulses_all(int period, int jitter = 0);
    for (int j = 0; j < 8; j++) pulses(j, period, jitter);
  endfunction

  // every queued descriptor accepted and every accepted one colored
  task automatic settle_ports();
    int waited;
    bit idle;
    waited = 0;
    idle = 1'b0;
    while (!idle && waited < 20000) begin
      idle = (model.pending_total() == 0);
      for (int p = 0; p < 8; p++) if (port_queue[p].size() > 0 || port_busy[p]) idle = 1'b0;
      wait_cycles(1);
      waited++;
    end
    if (!idle)
      for (int p = 0; p < 8; p++)
        foreach (model.outstanding[p][i])
          model.fail($sformatf("descriptor from port %0d for service %03h accepted in cycle %0d was never colored",
                               p, model.outstanding[p][i].slice * 512 + model.outstanding[p][i].service, model.outstanding[p][i].cycle));
    wait_cycles(20);
  endtask

  // stop traffic, keep the slot pulses, wait for every accepted byte to be granted
  task automatic drain(longint limit_cycles);
    longint started;
    traffic_off();
    settle_ports();
    for (int j = 0; j < 8; j++) begin
      ready_percent[j] = 100;
      if (pulse_period[j] == 0) pulses(j, 6);
    end
    started = cycle;
    while (model.backlog_all() != 0 && cycle - started < limit_cycles) wait_cycles(64);
    wait_cycles(200);
    model.check_drained();
  endtask

  // grant rate of a service over a visit window, against its interval

  function automatic void check_rate(string label, int slice, int service, longint first, longint last, real interval, real jitter);
    int count;
    real mean;
    real allowed;
    mean = model.mean_interval(slice, service, first, last, count);
    // a pseudo-random dither leaves the mean within 2/sqrt(n) slots, plus the displacement of the window's ends
    allowed = 2.0 / $sqrt(real'(count > 1 ? count : 1)) + jitter / real'(count > 1 ? count - 1 : 1);
    $display("rate %s: slice %0d service %03h, %0d grants over visits %0d to %0d, mean interval %0.4f slots, set %0.4f (%0.2f Gb/s at 6-cycle slots)",
             label, slice, slice * 512 + service, count, first, last, mean, interval,
             real'(model.block_now[slice]) * 8.0 * 0.15 / (mean > 0.0 ? mean : 1.0));
    if (count < 3) model.fail($sformatf("rate %s: only %0d grants in the window", label, count));
    else if (mean < interval - allowed || mean > interval + allowed)
      model.fail($sformatf("rate %s: mean interval %0.4f slots, expected %0.4f within %0.4f", label, mean, interval, allowed));
  endfunction

  // nominal slots of an integer interval: how far the k-th grant lies from first + k x interval
  function automatic void check_drift(string label, int slice, int service, longint interval, longint from_visit,
                                      longint early, longint late, longint final_bound);
    service_state s;
    longint first;
    longint deviation;
    longint worst_late;
    longint worst_early;
    int k;
    s = model.svc[slice][service];
    first = -1;
    k = 0;
    worst_late = 0;
    worst_early = 0;
    deviation = 0;
    foreach (s.visits[i]) begin
      if (s.visits[i] < from_visit) continue;
      if (first < 0) first = s.visits[i];
      deviation = s.visits[i] - (first + k * interval);
      if (deviation > worst_late) worst_late = deviation;
      if (deviation < worst_early) worst_early = deviation;
      k++;
    end
    $display("drift %s: slice %0d service %03h, %0d grants at interval %0d, deviation from nominal %0d to %0d, last %0d",
             label, slice, slice * 512 + service, k, interval, worst_early, worst_late, deviation);
    if (k < 3) model.fail($sformatf("drift %s: only %0d grants", label, k));
    if (worst_late > late || worst_early < -early)
      model.fail($sformatf("drift %s: grants between %0d and %0d slots off their nominal slots, allowed %0d to %0d", label, worst_early, worst_late, -early, late));
    // a negative bound stands for the specification's loss rule: displacement beyond 63 slots is lost once
    if (final_bound < 0) final_bound = (worst_late > 63 ? worst_late - 63 : 0) - final_bound;
    if (deviation > final_bound || deviation < -final_bound - early)
      model.fail($sformatf("drift %s: last grant %0d slots off its nominal slot", label, deviation));
  endfunction

  function automatic longint visits_of(int slice);
    return model.visit_prev[slice];
  endfunction

  task automatic test_workload();
    logic [63:0] word;
    longint colors_start[8];
    longint bytes_start[8];
    longint window;
    longint rate_window;
    real lowest_rate;
    real lowest_gbps;

    // four services of interval 4 per slice
    word = param_word(rate_field(32.0, 8), rate_field(32.0, 8), 8'h80, 8'h80, interval_field(4.0));
    for (int j = 0; j < num_slices; j++)
      for (int k = 0; k < 4; k++) begin
        hot[j].push_back(k * 128 + j * 5 + 3);
        configure(j, k * 128 + j * 5 + 3, word);
      end
    wait_cycles(1500);

    for (int p = 0; p < 8; p++) begin
      gen_home[p] = p % num_slices;
      gen_load[p] = 100;
    end
    gen_home_percent = 75;
    gen_hot_percent = 50;
    gen_pre = '{80, 15, 5, 0};
    pulses_all(6);
    wait_cycles(1500);

    window = 6000;
    for (int j = 0; j < 8; j++) begin
      colors_start[j] = model.colors[j];
      bytes_start[j] = model.granted_bytes[j];
    end
    wait_cycles(window);
    lowest_gbps = 1.0e9;
    for (int j = 0; j < num_slices; j++) begin
      real rate;
      real gbps;
      rate = real'(model.colors[j] - colors_start[j]) * 900.0 / real'(window);
      gbps = real'(model.granted_bytes[j] - bytes_start[j]) * 8.0 * 0.9 / real'(window);
      $display("mixed traffic, slice %0d: %0.1f M descriptors/s, %0.1f Gb/s granted", j, rate, gbps);
      if (gbps < lowest_gbps) lowest_gbps = gbps;
    end

    // every port on its own slice at full load, slot pulses every 6, 7 and 9 cycles, then a random mix of 6 and
    // 7 (the mapper's pattern at 200 Gb/s); a slice must take one descriptor every two cycles at each
    // The count at the pins is exact to two descriptors, since a window's ends can split an input buffer's two
    // entries or a debit's one-cycle delay, so the rate is given to the whole M/s.
    gen_home_percent = 100;
    gen_len_max = 78;
    rate_window = 10000;
    lowest_rate = 1.0e9;
    for (int spacing = 0; spacing < 4; spacing++) begin
      int period;
      int jitter;
      longint accepted_start[8];
      period = (spacing == 3) ? 6 : (spacing == 2) ? 9 : 6 + spacing;
      jitter = (spacing == 3) ? 1 : 0;
      pulses_all(period, jitter);
      wait_cycles(1000);

      for (int j = 0; j < num_slices; j++) accepted_start[j] = model.accepted[j];
      wait_cycles(rate_window);
      for (int j = 0; j < num_slices; j++) begin
        longint taken;
        real rate;
        taken = model.accepted[j] - accepted_start[j];
        rate = real'(taken) * 900.0 / real'(rate_window);
        $display("slot pulses every %0d to %0d cycles, slice %0d: %0d descriptors taken in %0d cycles, %0.2f M/s",
                 period, period + jitter, j, taken, rate_window, rate);
        if (taken < rate_window / 2 - 2)
          model.fail($sformatf("workload: slice %0d took %0d descriptors in %0d cycles at slot pulses every %0d to %0d cycles, expected one every two cycles",
                               j, taken, rate_window, period, period + jitter));
        if (rate < lowest_rate) lowest_rate = rate;
      end
    end
    $display("FIGURE desc_rate_mps %0.0f", lowest_rate);
    $display("FIGURE grant_gbps %0.1f", lowest_gbps);
    gen_len_max = 16383;
    drain(60000);
  endtask

  task automatic test_latency();
    int gaps[8];
    int sent;
    gaps = '{2, 3, 4, 5, 9, 12, 13, 20};
    sent = 0;
    // lone descriptors to every slice, following the previous one by even and odd gaps
    for (int round = 0; round < 4; round++)
      for (int j = 0; j < num_slices; j++) begin
        int slice;
        slice = (round % 2 == 0) ? j : num_slices - 1 - j;
        for (int g = 0; g < 8; g++) begin
          send((slice + round + g) % 8, slice, $urandom_range(511), $urandom_range(1518, 1), $urandom_range(2));
          sent++;
          wait_cycles(gaps[(g + round) % 8]);
        end
        wait_cycles(15);
      end
    // one on every slice in the same cycle, each from its own port
    for (int round = 0; round < 6; round++) begin
      for (int j = 0; j < num_slices; j++) send((j + round) % 8, j, $urandom_range(511), 64, 0);
      sent += num_slices;
      wait_cycles(20 + round);
    end
    // one port to two slices in back-to-back cycles
    for (int round = 0; round < 8; round++) begin
      send(round, round % num_slices, 5, 100, 0);
      wait_cycles(1);
      send(round, (round + 3) % num_slices, 6, 100, 0);
      sent += 2;
      wait_cycles(15 + (round % 2));
    end
    settle_ports();
    if (model.latency_count != sent)
      model.fail($sformatf("latency: %0d of %0d lone descriptors met the uncontended rule", model.latency_count, sent));
    $display("FIGURE color_latency_cycles %0d", model.latency_max);
    revolution_all();
    revolution_parity();
  endtask

  // every slice: a parked entry placed and found an odd number of cycles apart (1,031 slots at 7 cycles). The
  // interval-one service is fed so that it is due in every slot and the window rule never serves the entry early.
  task automatic revolution_parity();
    longint first;
    int service[8];

    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    for (int j = 0; j < num_slices; j++) begin
      service[j] = 150 + 7 * j;
      configure(j, service[j], param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, interval_field(1031.0)));
      feed(j, 100 + 37 * j, j, 1500, 6000);
    end
    feed_on = 1'b1;
    wait_cycles(200);
    for (int j = 0; j < num_slices; j++) send(j, j, service[j], 384, 0);
    wait_cycles(40);
    first = pulses_sent[0];
    pulses_all(7);
    while (pulses_sent[0] < first + 1050) wait_cycles(70);
    wait_cycles(40);

    for (int j = 0; j < num_slices; j++) begin
      service_state s;
      s = model.svc[j][service[j]];
      if (s.visits.size() != 2)
        model.fail($sformatf("revolution parity: slice %0d service %03h granted %0d times in 1,050 slots, expected 2", j, j * 512 + service[j], s.visits.size()));
      else if (s.visits[1] - s.visits[0] != 1031)
        model.fail($sformatf("revolution parity: slice %0d service %03h granted %0d slots apart, expected 1031", j, j * 512 + service[j], s.visits[1] - s.visits[0]));
    end
    $display("revolution parity: parked entries found at 7-cycle slot pulses on every slice");
    drain(20000);
  endtask

  // every slice: a parked entry in word 0 found from word 255, an interval-one service in every slot of a
  // revolution, then held grant ports
  task automatic revolution_all();
    logic [63:0] data;
    longint first[8];
    longint skipped_before[8];
    longint last_visit[8];
    int held_grants[8];
    int service[8];

    // placed in slot 0 before the first visit, so its second nominal slot is slot 0 two revolutions on and the
    // window of the visit of slot 1020 in revolution 1 reaches it four slots early
    for (int j = 0; j < num_slices; j++) configure(j, 200 + 29 * j, param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, interval_field(2048.0)));
    wait_cycles(100);
    for (int j = 0; j < num_slices; j++) send(j, j, 200 + 29 * j, 384, 0);
    wait_cycles(100);
    if (pulses_sent[0] != 0) model.fail("revolution: slot pulses were sent before the parked entry was placed");
    pulses_all(6);
    while (pulses_sent[0] < 2060) wait_cycles(60);
    for (int j = 0; j < num_slices; j++) begin
      service_state s;
      s = model.svc[j][200 + 29 * j];
      if (s.visits.size() != 2) model.fail($sformatf("revolution: slice %0d parked service granted %0d times by visit 2060, expected 2", j, s.visits.size()));
      else if (s.visits[0] != 0 || s.visits[1] != 2044)
        model.fail($sformatf("revolution: slice %0d parked service granted at visits %0d and %0d, expected 0 and 2044", j, s.visits[0], s.visits[1]));
    end

    for (int j = 0; j < num_slices; j++) begin
      // not service 0, whose number every cleared wheel word holds
      service[j] = 100 + 37 * j;
      configure(j, service[j], param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, 16'h0100));
      feed(j, service[j], j, 1500, 6000);
    end
    feed_on = 1'b1;
    wait_cycles(200);
    pulses_all(6);
    wait_cycles(300);
    for (int j = 0; j < num_slices; j++) first[j] = pulses_sent[j];
    while (pulses_sent[0] < first[0] + 1100) wait_cycles(60);
    wait_cycles(60);
    for (int j = 0; j < num_slices; j++) begin
      int count;
      real mean;
      mean = model.mean_interval(j, service[j], first[j], first[j] + 1100, count);
      if (count != 1100)
        model.fail($sformatf("revolution: slice %0d service %03h granted in %0d of 1100 consecutive slots", j, j * 512 + service[j], count));
    end
    $display("revolution: interval-one services granted in every slot of visits %0d to %0d", first[0], first[0] + 1099);

    // every grant FIFO filled and drained, with descriptors still arriving behind the held grants
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 8; j++) pulse_period[j] = 0;
      wait_cycles(60);
      for (int j = 0; j < num_slices; j++) begin
        reg_read(16'(j * 4096 + 12'h401), data);
        skipped_before[j] = longint'(data[31:0]);
        last_visit[j] = model.visit_prev[j];
        held_grants[j] = model.grants[j];
        ready_percent[j] = 0;
        pulse_once[j] = 10 + round;
      end
      wait_cycles(6 * 12 + 60);
      for (int j = 0; j < num_slices; j++) begin
        reg_read(16'(j * 4096 + 12'h401), data);
        model.skip_known[j] = longint'(data[31:0]);
        if (model.grants[j] != held_grants[j])
          model.fail($sformatf("held grants: slice %0d passed a grant while grant_ready was low", j));
        // the held grants leave against a port that is ready half the time, so that a grant sent in the cycle
        // after another meets a stalled port and waits in the grant path's skid register
        ready_percent[j] = 50;
        wait_cycles(120);
        ready_percent[j] = 100;
        wait_cycles(20);
        held_grants[j] = model.grants[j] - held_grants[j];
        if (held_grants[j] < 5 || held_grants[j] > 6)
          model.fail($sformatf("held grants: slice %0d let %0d grants wait, expected 5 or 6", j, held_grants[j]));
        if (longint'(data[31:0]) - skipped_before[j] != 10 + round - held_grants[j])
          model.fail($sformatf("held grants: slice %0d SKIPPED_SLOTS rose by %0d over %0d pulses with %0d grants waiting",
                               j, longint'(data[31:0]) - skipped_before[j], 10 + round, held_grants[j]));
        if (model.visit_prev[j] != last_visit[j] + held_grants[j])
          model.fail($sformatf("held grants: slice %0d took visits up to %0d, expected %0d", j, model.visit_prev[j], last_visit[j] + held_grants[j]));
      end
      pulses_all(6);
      wait_cycles(200);
    end
    drain(20000);
  endtask

  task automatic test_policer();
    logic [63:0] data;
    logic [7:0] bursts[5];

    // long lengths against every token unit
    bursts = '{8'h40, 8'hA0, 8'hBF, 8'hC3, 8'hFF};
    for (int i = 0; i < 5; i++) begin
      configure(2, 16 + i, param_word(rate_field(20.0 + 30.0 * i, int'(bursts[i][7:4])), rate_field(10.0, int'(bursts[i][7:4])),
                                      bursts[i], bursts[i], interval_field(3.0 + i)));
      configure(0, 16 + i, param_word(rate_field(5.0 + 10.0 * i, int'(bursts[i][7:4])), rate_field(30.0, int'(bursts[i][7:4])),
                                      bursts[i], bursts[i], interval_field(2.0 + i)));
    end
    // exact bucket state for the model
    wait_cycles(100);
    for (int i = 0; i < 5; i++) begin
      reg_read(16'h0210 + 16'(i), data);
      reg_read(16'h2210 + 16'(i), data);
    end
    pulses(0, 6);
    pulses(2, 6);
    for (int n = 0; n < 400; n++) begin
      int length;
      case (n % 4)
        0: length = 9000;
        1: length = 16383;
        2: length = $urandom_range(1518, 1);
        default: length = $urandom_range(64, 0);
      endcase
      send($urandom_range(7), (n % 2) * 2, 16 + $urandom_range(4), length, $urandom_range(3));
      wait_cycles($urandom_range(24, 1));
    end
    settle_ports();
    for (int i = 0; i < 5; i++) reg_read(16'h2210 + 16'(i), data);

    // burst to backlog saturation on every slice, with no slot pulses to take bytes away
    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    for (int j = 0; j < num_slices; j++) configure(j, 7, param_word(16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, 16'h0100));
    wait_cycles(100);
    for (int n = 0; n < 66; n++) begin
      for (int j = 0; j < num_slices; j++) send((n + j) % 8, j, 7, 16383, 0);
      wait_cycles(3);
    end
    settle_ports();
    for (int j = 0; j < num_slices; j++) begin
      send(j, j, 7, 64, 0);
      send(j, j, 7, 63, 0);
      send(j, j, 7, 1, 0);
      send(j, j, 7, 1, 1);
    end
    settle_ports();
    for (int j = 0; j < num_slices; j++) begin
      if (model.svc[j][7].backlog() != BACKLOG_LIMIT)
        model.fail($sformatf("policer: saturation burst left slice %0d a backlog of %0d, expected %0d", j, model.svc[j][7].backlog(), BACKLOG_LIMIT));
      reg_read(16'(j * 4096 + 12'h207), data);
      $display("policer: slice %0d saturated backlog reads %0d bytes", j, data[63:44]);
      reg_write(16'(j * 4096 + 12'h400), 64'd1023);
    end

    // a backlog just under the limit, then a descriptor of one block against the debit of a slot pulse in every
    // relative cycle, so that one of them takes the backlog forwarded from the debit; none may overflow
    for (int j = 0; j < num_slices; j++) pulse_once[j] = 8;
    wait_cycles(100);
    for (int offset = 0; offset < 24; offset++) begin
      for (int j = 0; j < num_slices; j++) pulse_once[j] = 1;
      wait_cycles(offset + 1);
      for (int j = 0; j < num_slices; j++) send(j, j, 7, 1023, 0);
      wait_cycles(30);
    end
    pulses_all(6);
    drain(20000);
    smallest_units();
    write_against_stream();
  endtask

  // every slice: lengths from 4,096 and 8,192 bytes are over 65,535 tokens at burst exponents 0 and 1
  task automatic smallest_units();
    int lengths[6];

    lengths = '{4096, 4127, 8192, 8255, 31, 62};
    for (int j = 0; j < num_slices; j++) begin
      configure(j, 24, param_word(16'hFFFF, 16'hFFFF, 8'h0F, 8'h1F, 16'h0100));
      configure(j, 25, param_word(16'hFFFF, 16'hFFFF, 8'h1F, 8'h0F, 16'h0100));
    end
    wait_cycles(100);
    foreach (lengths[n])
      for (int pre = 0; pre < 2; pre++)
        for (int k = 0; k < 2; k++) begin
          for (int j = 0; j < num_slices; j++) send(j, j, 24 + k, lengths[n], pre);
          wait_cycles(4);
        end
    settle_ports();
    drain(20000);
  endtask

  // every slice: a BUCKET write gives an idle service of zero rate the tokens of exactly one descriptor, while all
  // eight ports keep the slice's FIFO full of descriptors for it. Those issue every second cycle, so the write takes
  // the cycle between two of them and the first descriptor after it must take its tokens from the write-back forward.
  // Its bytes are granted only if it also set the service's backlog flag.
  task automatic write_against_stream();
    int service;
    bit feeding;
    bit watching;
    longint color_cycle[$];
    int color_code[$];
    int greens;

    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    wait_cycles(20);
    for (int j = 0; j < num_slices; j++) begin
      // nothing earlier in the run touches the service, so its parameters and tokens are still zero from the clear
      service = 300 + j;
      color_cycle.delete();
      color_code.delete();
      feeding = 1'b1;
      watching = 1'b1;
      fork
        begin
          wait_cycles(40);
          reg_write(16'(j * 4096 + 12'h200 + service), 64'd16384);
          wait_cycles(20);
          feeding = 1'b0;
          settle_ports();
          watching = 1'b0;
        end
        while (feeding) begin
          for (int p = 0; p < 8; p++)
            if (port_queue[p].size() < 2) send(p, j, service, 8, 0);
          wait_cycles(1);
        end
        while (watching) begin
          wait_cycles(1);
          if (color_valid[j] === 1'b1) begin
            color_cycle.push_back(cycle);
            color_code.push_back(int'(color_data[22 * j +: 2]));
          end
        end
      join

      // one green, decided two cycles after a red one
      greens = 0;
      foreach (color_code[i]) begin
        if (color_code[i] == RED) continue;
        greens++;
        if (i == 0 || color_code[i - 1] != RED || color_cycle[i] - color_cycle[i - 1] != 2)
          model.fail($sformatf("write against a stream: slice %0d service %03h colored %s %0d cycles after the color before it, so the write was not one cycle ahead",
                               j, j * 512 + service, color_name(color_code[i]), (i == 0) ? -1 : color_cycle[i] - color_cycle[i - 1]));
      end
      if (greens != 1)
        model.fail($sformatf("write against a stream: slice %0d service %03h had %0d of %0d descriptors accepted, expected 1",
                             j, j * 512 + service, greens, color_code.size()));
      $display("write against a stream: slice %0d service %03h, %0d descriptors, %0d accepted", j, j * 512 + service,
               color_code.size(), greens);
    end
    drain(20000);
  endtask

  // tokens gained between two reads
  function automatic longint read_tick(longint at_cycle, logic [11:0] last);
    return model.tick_at(at_cycle) - ((model.tick_at(at_cycle) - longint'(last)) % 4096 + 4096) % 4096;
  endfunction

  function automatic void check_bucket_rate(string label, logic [63:0] first, logic [63:0] last, longint first_cycle,
                                            longint used, bit excess, longint rate, int unit_exp, real gbps, real step);
    longint tick0;
    longint tick1;
    longint gained;
    real measured;
    real quantum;
    tick0 = read_tick(first_cycle, first[43:32]);
    tick1 = read_tick(cycle, last[43:32]);
    if (excess) gained = used + longint'(last[31:16]) - longint'(first[31:16]);
    else gained = used + longint'(last[15:0]) - longint'(first[15:0]);
    measured = real'(gained) * (2.0 ** (unit_exp - 11)) * 8.0 / (real'(tick1 - tick0) * 32.0 / 0.9);
    quantum = 1.0 / real'((gained > 0) ? gained : 1);
    $display("policer %s: %0d tokens over ticks %0d to %0d, %0.6f Gb/s, set %0.6f Gb/s, step %0.2f%%",
             label, gained, tick0, tick1, measured, gbps, step * 100.0);
    if (gained != refill(rate, tick0, tick1))
      model.fail($sformatf("policer %s: bucket gained %0d tokens, expected floor(R x t / 4096) difference %0d",
                           label, gained, refill(rate, tick0, tick1)));
    if (measured < gbps * (1.0 - step - quantum) || measured > gbps * (1.0 + step + quantum))
      model.fail($sformatf("policer %s: measured %0.6f Gb/s, set %0.6f Gb/s", label, measured, gbps));
  endfunction

  task automatic test_calendar_rates();
    logic [63:0] fast;
    logic [63:0] data;
    logic [63:0] first[3];
    logic [63:0] refreshed;
    longint used[4];
    longint first_cycle;
    longint woken_at;
    longint restart;
    longint window_start[8];
    real intervals[8][2];
    int services[8][2];
    int ports[8][2];
    bit measuring;

    fast = param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, 16'h0000);
    pulses_all(6);

    // the slowest interval that fits the run, and the clamp
    configure(1, 10, {16'hAEA6, fast[47:0]});
    configure(1, 11, {16'hFFFF, fast[47:0]});
    send(7, 1, 10, 384, 0);
    send(7, 1, 11, 192, 0);

    // fastest, paired and fractional services
    services = '{'{0, -1}, '{-1, -1}, '{4, 9}, '{0, 1}, '{20, 21}, '{30, 31}, '{-1, -1}, '{-1, -1}};
    ports = '{'{0, 0}, '{0, 0}, '{1, 2}, '{0, 1}, '{3, 4}, '{5, 0}, '{0, 0}, '{0, 0}};
    intervals = '{'{1.0, 0.0}, '{0.0, 0.0}, '{2.30078125, 3.453125}, '{4.60546875, 4.60546875}, '{1.76953125, 3.2890625},
                  '{2.5, 7.296875}, '{0.0, 0.0}, '{0.0, 0.0}};
    foreach (services[j, k]) begin
      if (services[j][k] < 0 || j == 3 || j >= num_slices) continue;
      configure(j, services[j][k], {interval_field(intervals[j][k]), fast[47:0]});
      feed(j, services[j][k], ports[j][k], 1500, 6000);
    end
    feed_on = 1'b1;
    // slice 1: slow buckets, measured across the ring's busy time and a wrap of the 12-bit tick
    configure(1, 1, param_word(rate_field(0.0031, 0), rate_field(100.0, 10), 8'h0F, 8'hA0, 16'h0100));
    configure(1, 2, param_word(16'h0071, 16'h0000, 8'hA0, 8'h00, 16'h0100));
    configure(1, 3, param_word(16'h0004, 16'h0000, 8'hFF, 8'h00, 16'h0100));
    send(6, 1, 1, 16383, 1);
    wait_cycles(60);
    reg_read(16'h1201, first[0]);
    reg_read(16'h1202, first[1]);
    reg_read(16'h1203, first[2]);
    used[0] = model.svc[1][1].used_c;
    used[1] = model.svc[1][1].used_e;
    used[2] = model.svc[1][2].used_c;
    used[3] = model.svc[1][3].used_c;
    first_cycle = cycle;
    measuring = 1'b1;

    for (int j = 0; j < 8; j++) window_start[j] = visits_of(j) + 20;

    fork
      begin
        while (measuring) begin
          if (cycle % 30 == 0) send(6, 1, 1, 1, 0);
          if (cycle % 90 == 45) send(6, 1, 1, 1500, 0);
          if (cycle % 64 == 7) send(7, 1, 2, 1, 0);
          if (cycle % 64 == 39) send(7, 1, 3, 1, 0);
          wait_cycles(1);
        end
      end
      begin
        if (num_slices > 3) begin
          // slice 3: three fast services, 300 slow ones whose intervals spread their parked entries, 209 of interval 600
          for (int s = 0; s < 512; s++) begin
            if (s < 3) configure(3, s, {interval_field(4.60546875), fast[47:0]});
            else if (s < 303) configure(3, s, {interval_field(20000.0 + 4.0 * (s - 3)), fast[47:0]});
            else configure(3, s, {interval_field(600.0), fast[47:0]});
          end
          wait_cycles(200);

          // well past 1,100 ticks, where only the refresh keeps an untouched service's last update recent
          for (int j = 0; j < num_slices; j++) reg_read(16'(j * 4096 + 12'h200 + 500 - j), refreshed);
          $display("refresh: bucket states read at tick %0d", model.tick_at(cycle));

          // all 512 woken at line rate: no entry is lost and the slice keeps granting
          for (int s = 0; s < 512; s++) send(s % 6, 3, s, (s < 3) ? 1500 : 100, 0);
          begin
            int woken;
            longint previous;
            int longest;
            woken = 0;
            previous = -1;
            longest = 0;
            while (woken < 512 && cycle < 400000) begin
              wait_cycles(6);
              if (previous >= 0 && model.visit_prev[3] - previous > longest && model.backlog_slice(3) > 0)
                longest = int'(model.visit_prev[3] - previous);
              previous = model.visit_prev[3];
              woken = 0;
              for (int s = 0; s < 512; s++) if (model.svc[3][s].visits.size() > 0) woken++;
            end
            woken_at = pulses_sent[3] - 1;
            $display("slice 3: %0d of 512 woken services granted by visit %0d", woken, woken_at);
            if (woken < 512) model.fail($sformatf("slice 3: only %0d of 512 woken services were granted", woken));
          end

          // once the services of interval 600 have left, the fast ones restart beside the 300 parked slow ones
          while (pulses_sent[3] - 1 < woken_at + 1300) wait_cycles(60);
          restart = pulses_sent[3] - 1;
          for (int s = 0; s < 3; s++) feed(3, s, s, 1500, 6000);
          while (pulses_sent[3] - 1 < restart + 1700) wait_cycles(60);
        end
        while (model.tick_at(cycle) < 4120) wait_cycles(60);
        measuring = 1'b0;
      end
    join

    // measured rates
    begin
      int count;
      real mean;
      mean = model.mean_interval(0, 0, window_start[0], window_start[0] + 3000, count);
      $display("rate interval one: %0d grants in 3000 slots", count);
      if (count != 3000) model.fail($sformatf("interval-one service granted %0d times in 3000 slots", count));
    end
    for (int j = 2; j < num_slices; j++)
      for (int k = 0; k < 2; k++)
        if (services[j][k] >= 0 && j != 3)
          check_rate($sformatf("slice %0d", j), j, services[j][k], window_start[j], window_start[j] + 6000, intervals[j][k], 8.0);
    if (num_slices > 3)
      for (int s = 0; s < 3; s++)
        check_rate("fast beside 300 parked slow services", 3, s, restart + 100, restart + 1600, intervals[3][0], 12.0);

    traffic_off();
    settle_ports();
    reg_read(16'h1201, data);
    check_bucket_rate("3.1 Mb/s committed, 2^-11-byte unit", first[0], data, first_cycle, model.svc[1][1].used_c - used[0], 1'b0,
                      rate_of(rate_field(0.0031, 0)), 0, 0.0031, 0.0001);
    check_bucket_rate("100 Gb/s excess, same service", first[0], data, first_cycle, model.svc[1][1].used_e - used[1], 1'b1,
                      3641344, 10, 100.0, 0.0005);
    reg_read(16'h1202, data);
    check_bucket_rate("3.1 Mb/s committed, 16 KB burst, R = 113", first[1], data, first_cycle, model.svc[1][2].used_c - used[2], 1'b0,
                      113, 10, 0.0031, 0.009);
    reg_read(16'h1203, data);
    check_bucket_rate("3.1 Mb/s committed, 1 MB burst, R = 4", first[2], data, first_cycle, model.svc[1][3].used_c - used[3], 1'b0,
                      4, 15, 0.0031, 0.29);

    // the slowest service comes back 15,000 slots after its first grant, the clamped one not within the run
    begin
      service_state s;
      s = model.svc[1][10];
      if (s.visits.size() != 2) model.fail($sformatf("slowest service: %0d grants, expected 2", s.visits.size()));
      else begin
        $display("rate slowest: second grant %0d slots after the first, interval 15000", s.visits[1] - s.visits[0]);
        if (s.visits[1] - s.visits[0] > 15000 || s.visits[1] - s.visits[0] < 15000 - 7)
          model.fail($sformatf("slowest service: grants %0d slots apart, expected 15000 (up to 7 early)", s.visits[1] - s.visits[0]));
      end
      if (model.svc[1][11].visits.size() != 1)
        model.fail($sformatf("service with interval word FFFF: %0d grants within %0d slots", model.svc[1][11].visits.size(), pulses_sent[1]));
    end
    drain(30000);
  endtask

  task automatic test_calendar_hazards();
    logic [63:0] fast;
    logic [63:0] data;
    longint skipped_before;
    int held_grants;
    longint last_visit;

    fast = param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, 16'h0000);

    // slice 2: a lone interval of 1,020 slots, served early by the window rule
    configure(2, 5, {16'h6FF0, fast[47:0]});
    send(2, 2, 5, 6 * 192, 0);
    pulses(2, 6);

    // slice 3: 100 blockers of interval 500 and a service of interval 5
    if (num_slices > 3) begin
      for (int b = 0; b < 100; b++) configure(3, 100 + b, {16'h5FA0, fast[47:0]});
      configure(3, 50, {16'h0500, fast[47:0]});
    end
    // slice 0: one service of interval 1 and one of 3 under descriptors in every cycle against the debits
    configure(0, 0, {16'h0100, fast[47:0]});
    configure(0, 1, {16'h0300, fast[47:0]});
    // slice 1: blockers of interval 1,024 and a service of interval 2
    for (int b = 0; b < 5; b++) configure(1, 10 + b, {16'h7800, fast[47:0]});
    configure(1, 20, {16'h0200, fast[47:0]});
    // slice 4: held grants and skipped slots
    configure(4, 8, {16'h0100, fast[47:0]});

    pulses(0, 6, 3);
    pulses(1, 6);
    pulses(3, 6);
    pulses(4, 6);
    feed(4, 8, 4, 1500, 8000);
    feed_on = 1'b1;

    fork
      begin
        for (int n = 0; n < 1200; n++) begin
          send($urandom_range(7), 0, $urandom_range(1), $urandom_range(400, 1), 0);
          wait_cycles($urandom_range(20));
        end
      end
      begin
        // stop with the pointer on slot 99, place the blockers on 100 to 104, come back a revolution later
        while (pulses_sent[1] < 100) wait_cycles(1);
        pulse_period[1] = 0;
        wait_cycles(20);
        for (int b = 0; b < 5; b++) send(b, 1, 10 + b, 384, 0);
        wait_cycles(300);
        pulses(1, 6);
        while (pulses_sent[1] < 1024 + 40) wait_cycles(1);
        feed(1, 20, 7, 1500, 6000);
        while (pulses_sent[1] < 2100) wait_cycles(6);
      end
      begin
        // stop with the pointer on slot 499, place 100 blockers on 500 to 599, then the service of interval 5
        if (num_slices > 3) begin
          while (pulses_sent[3] < 500) wait_cycles(1);
          pulse_period[3] = 0;
          wait_cycles(20);
          for (int b = 0; b < 100; b++) send(b % 8, 3, 100 + b, 192, 0);
          wait_cycles(600);
          pulses(3, 6);
          while (pulses_sent[3] < 700) wait_cycles(1);
          feed(3, 50, 6, 1500, 6000);
          while (pulses_sent[3] < 1400) wait_cycles(6);
        end
      end
      begin
        // hold the grant port while slot pulses keep coming
        wait_cycles(1000);
        for (int round = 0; round < 3; round++) begin
          pulse_period[4] = 0;
          wait_cycles(60);
          reg_read(16'h4401, data);
          skipped_before = longint'(data[31:0]);
          last_visit = model.visit_prev[4];
          ready_percent[4] = 0;
          pulse_once[4] = 12 + round;
          while (pulse_once[4] > 0) wait_cycles(1);
          wait_cycles(60);
          reg_read(16'h4401, data);
          model.skip_known[4] = longint'(data[31:0]);
          held_grants = model.grants[4];
          ready_percent[4] = 100;
          wait_cycles(60);
          held_grants = model.grants[4] - held_grants;
          $display("held grant port: %0d of %0d pulses skipped, %0d grants waited", longint'(data[31:0]) - skipped_before, 12 + round, held_grants);
          if (held_grants < 5 || held_grants > 6) model.fail($sformatf("%0d grants waited behind a held grant port, expected 5 or 6", held_grants));
          if (longint'(data[31:0]) - skipped_before != 12 + round - held_grants)
            model.fail($sformatf("SKIPPED_SLOTS rose by %0d over %0d pulses with %0d grants waiting",
                                 longint'(data[31:0]) - skipped_before, 12 + round, held_grants));
          if (model.visit_prev[4] != last_visit + held_grants)
            model.fail($sformatf("held grants took visits up to %0d, expected %0d to %0d", model.visit_prev[4], last_visit + 1, last_visit + held_grants));
          pulses(4, 6);
          wait_cycles(300);
        end
        ready_percent[4] = 60;
        wait_cycles(2000);
        ready_percent[4] = 100;
      end
    join

    while (model.svc[2][5].visits.size() < 6 && cycle < 80000) wait_cycles(100);
    check_drift("interval 1020 served early", 2, 5, 1020, 0, 7, 0, 0);
    check_drift("interval 2 behind slots 100-104", 1, 20, 2, 0, 7, 16, 2);
    for (int b = 0; b < 5; b++) begin
      service_state s;
      s = model.svc[1][10 + b];
      if (s.visits.size() != 2) model.fail($sformatf("blocker %0d: %0d grants, expected 2", b, s.visits.size()));
      else if (s.visits[1] - s.visits[0] > 1024 || s.visits[1] - s.visits[0] < 1024 - 7)
        model.fail($sformatf("blocker %0d: grants %0d slots apart, expected 1024", b, s.visits[1] - s.visits[0]));
    end
    // the blockers are themselves displaced when they come round, so the run ahead of the service can exceed 100
    if (num_slices > 3) check_drift("interval 5 displaced past 63 slots", 3, 50, 5, 0, 16 + 7, 200, -16);
    drain(30000);
    wheel_wrap(2);
    pick_order();
  endtask

  // new entries fill slots 1004 to 127 behind a pointer on slot 1003, so the reschedules of the first visits
  // search past slot 1023 and find their free slot in word 32. One slice only, for the run time.
  task automatic wheel_wrap(int slice);
    logic [63:0] word;
    word = param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, interval_field(10.0));
    pulse_period[slice] = 0;
    wait_cycles(20);
    pulse_once[slice] = int'((1004 - pulses_sent[slice] % 1024 + 1024) % 1024);
    for (int n = 0; n < 148; n++) configure(slice, 300 + n, word);
    while (pulse_once[slice] > 0) wait_cycles(6);
    wait_cycles(30);
    for (int n = 0; n < 148; n++) send(n % 8, slice, 300 + n, 100, 0);
    settle_ports();
    wait_cycles(100);
    pulses(slice, 6);
    drain(20000);
    $display("wheel wrap: slice %0d, %0d services granted from a pointer on slot 1003", slice, 148);
  endtask

  // every slice, from an empty wheel: six fillers, services 2 and 3 of each group but 15, then 242, 243 and 249 wake
  // at line rate under 6-cycle slot pulses. Each visit reschedules and holds the search, so waiting services pile up,
  // and group 15 comes last, behind the round robin, which has to wrap to it.
  task automatic pick_order();
    logic [63:0] word;
    int services[$];
    bit granted;

    traffic_off();
    settle_ports();
    for (int j = 0; j < 8; j++) begin
      pulse_period[j] = 0;
      ready_percent[j] = 100;
    end
    feed_slice.delete();
    feed_service.delete();
    feed_port.delete();
    feed_length.delete();
    feed_level.delete();

    // a core reset empties the wheel, so new entries fill consecutive slots and the first grants give their order
    core_reset(32);
    for (int p = 0; p < 8; p++) port_queue[p].delete();
    wait_core_ready();

    for (int g = 26; g < 32; g++) services.push_back(16 * g + 8);
    for (int g = 0; g < 32; g++)
      if (g != 15) begin
        services.push_back(16 * g + 2);
        services.push_back(16 * g + 3);
      end
    services.push_back(16 * 15 + 2);
    services.push_back(16 * 15 + 3);
    services.push_back(16 * 15 + 9);

    // an interval of 2,048 slots puts each rescheduled entry back on the slot just served, behind the pointer
    word = param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, interval_field(2048.0));
    foreach (services[i])
      for (int j = 0; j < num_slices; j++) configure(j, services[i], word);
    wait_cycles(200);
    pulses_all(6);
    wait_cycles(30);
    foreach (services[i])
      for (int j = 0; j < num_slices; j++) send(j, j, services[i], 64, 0);

    for (int waited = 0; waited < 3000; waited += 60) begin
      wait_cycles(60);
      granted = 1'b1;
      for (int j = 0; j < num_slices; j++)
        foreach (services[i])
          if (model.svc[j][services[i]].visits.size() == 0) granted = 1'b0;
      if (granted) break;
    end
    for (int j = 0; j < num_slices; j++) model.check_pick_order(j, services);
    drain(20000);
  endtask

  task automatic test_registers();
    logic [63:0] data;
    logic [15:0] addresses[$];

    // listed and unlisted addresses
    reg_read(16'h8000, data);
    addresses = '{16'h8002, 16'h80FF, 16'h9000, 16'hF123, 16'h0402, 16'h0600, 16'h0FFF, 16'h7500};
    foreach (addresses[i]) begin
      reg_write(addresses[i], 64'hDEAD_BEEF_0123_4567);
      reg_read(addresses[i], data);
    end
    for (int j = 0; j < 8; j++) begin
      reg_write(16'(j * 4096 + 17 * j), {$urandom, $urandom});
      reg_read(16'(j * 4096 + 17 * j), data);
      reg_read(16'(j * 4096 + 12'h400), data);
      reg_read(16'(j * 4096 + 12'h401), data);
      if (data != 0) model.fail($sformatf("SKIPPED_SLOTS of slice %0d reads %0d with no held grant", j, data));
    end
    reg_read(16'h01FF, data);
    reg_read(16'h03FF, data);

    // idle bucket state
    for (int n = 0; n < 4; n++) begin
      reg_write(16'h0210 + 16'(n), {20'hFFFFF, 12'hABC, 16'($urandom), 16'($urandom)});
      reg_read(16'h0210 + 16'(n), data);
    end

    // block bytes
    configure(5, 1, param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, 16'h0100));
    reg_write(16'h5400, 64'hFFFF_FFFF_FFFF_FC40);
    reg_read(16'h5400, data);
    send(0, 5, 1, 600, 0);
    pulses(5, 6);
    wait_cycles(200);
    reg_write(16'h5400, 64'd0);
    send(0, 5, 1, 7, 0);
    wait_cycles(120);
    reg_read(16'h5400, data);
    reg_write(16'h5400, 64'd192);

    // bucket state under traffic
    configure(2, 33, param_word(rate_field(30.0, 6), rate_field(20.0, 6), 8'h6F, 8'h6F, 16'h0200));
    pulses(2, 6);
    fork
      begin
        for (int n = 0; n < 1200; n++) begin
          send(n % 8, 2, 33, $urandom_range(256, 16), $urandom_range(1));
          wait_cycles($urandom_range(10, 2));
        end
      end
      begin
        wait_cycles(600);
        for (int n = 0; n < 6; n++) begin
          reg_write(16'h2221, (n % 2 == 0) ? 64'd0 : {32'd0, 16'd60000, 16'd60000});
          wait_cycles($urandom_range(200, 20));
          reg_read(16'h2221, data);
        end
        reg_write(16'h2021, param_word(rate_field(30.0, 6), rate_field(20.0, 6), 8'h6F, 8'h6F, 16'h0400));
      end
    join
    drain(30000);
    reg_read(16'h2221, data);
    reg_read(16'h2021, data);
    service_groups();
  endtask

  // one service in every group of 16 on every slice goes through ACTIVE, IDLE and the drop; on slice 0 two more
  // in each group keep their backlog across the empty debits of their neighbours
  task automatic service_groups();
    logic [63:0] fast;
    int short_low;

    fast = param_word(16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, 16'h0000);
    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    for (int j = 0; j < num_slices; j++)
      for (int g = 0; g < 32; g++) begin
        short_low = (g + 3 * j) % 16;
        if (j == 0 && (short_low == 10 || short_low == 14)) short_low = 3;
        configure(j, 16 * g + short_low, {interval_field(100.0), fast[47:0]});
        if (j == 0) begin
          configure(j, 16 * g + 10, {interval_field(200.0), fast[47:0]});
          configure(j, 16 * g + 14, {interval_field(200.0), fast[47:0]});
        end
      end
    wait_cycles(100);

    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 32; g++)
        for (int j = 0; j < num_slices; j++) begin
          short_low = (g + 3 * j) % 16;
          if (j == 0 && (short_low == 10 || short_low == 14)) short_low = 3;
          send((g + j) % 8, j, 16 * g + short_low, 100, 0);
          if (j == 0) begin
            send((g + 1) % 8, 0, 16 * g + 10, 700, 0);
            send((g + 2) % 8, 0, 16 * g + 14, 700, 1);
          end
        end
      pulses_all(6);
      drain(20000);
      // every short service has met its empty debit and left the wheel before the second pass
      wait_cycles(6 * 300);
    end
    $display("service groups: %0d grants on slice 0", model.grants[0]);
    service_partners();
  endtask

  // every slice: one service in each of the 32 groups of 16, with the same low bits. The groups of even parity
  // empty while their neighbours one group bit away still hold backlog, then the other way round.
  task automatic service_partners();
    logic [63:0] word;

    word = param_word(16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, interval_field(40.0));
    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    for (int j = 0; j < num_slices; j++)
      for (int group = 0; group < 32; group++) configure(j, 16 * group + 5 + j, word);
    wait_cycles(100);

    for (int parity = 0; parity < 2; parity++) begin
      for (int j = 0; j < num_slices; j++)
        for (int group = 0; group < 32; group++)
          send((j + group) % 8, j, 16 * group + 5 + j, ($countones(group) % 2 == parity) ? 100 : 1200, 0);
      pulses_all(6);
      drain(20000);
      wait_cycles(6 * 100);
    end
    $display("service partners: %0d grants on slice 0", model.grants[0]);
  endtask

  task automatic test_malformed();
    logic [63:0] data;
    for (int j = 0; j < num_slices; j++) begin
      configure(j, 40, param_word(rate_field(50.0, 10), rate_field(50.0, 10), 8'hA0, 8'hA0, 16'h0300));
      hot[j].push_back(40);
    end
    wait_cycles(2500);
    pulses_all(6);
    gen_slices = num_slices;
    gen_hot_percent = 70;
    gen_pre = '{50, 20, 10, 20};
    gen_zero_percent = 10;
    gen_absent_percent = (num_slices < 8) ? 15 : 0;
    for (int p = 0; p < 8; p++) gen_load[p] = 40;
    wait_cycles(3000);
    traffic_off();
    settle_ports();
    reg_read(16'h8000, data);
    if (model.absent_accepted == 0)
      $display("malformed: ERROR_COUNT %0d, no descriptor for an absent slice", data[31:0]);
    else
      $display("malformed: ERROR_COUNT %0d, %0d descriptors for absent slices colored %0d to %0d cycles after they were sampled",
               data[31:0], model.absent_accepted, model.absent_latency_min, model.absent_latency_max);
    if (num_slices < 8 && data[31:0] == 0) model.fail("ERROR_COUNT stayed zero with descriptors for absent slices");
    reg_write(16'h8000, 64'd1);
    reg_read(16'h8000, data);
    for (int p = 0; p < 8; p++) gen_load[p] = 60;
    wait_cycles(1500);
    traffic_off();
    settle_ports();
    reg_read(16'h8000, data);
    for (int j = num_slices; j < 8; j++) begin
      reg_read(16'(j * 4096 + 12'h040), data);
      reg_read(16'(j * 4096 + 12'h400), data);
    end
    drain(30000);
  endtask

  task automatic test_contention();
    logic [63:0] word;
    longint colors_before;
    int latency_of[24];
    int slow;
    int busy;
    int quiet;

    busy = 3 % num_slices;
    quiet = 5 % num_slices;
    word = param_word(rate_field(10.0, 8), rate_field(10.0, 8), 8'h80, 8'h80, 16'h0300);
    for (int k = 0; k < 6; k++) begin
      configure(busy, k * 83, word);
      configure(quiet, k * 83 + 1, word);
      hot[busy].push_back(k * 83);
      hot[quiet].push_back(k * 83 + 1);
    end
    wait_cycles(3000);

    // every port to one slice
    for (int p = 0; p < 8; p++) begin
      gen_home[p] = busy;
      gen_load[p] = 100;
    end
    gen_home_percent = 100;
    gen_hot_percent = 100;
    gen_pre = '{70, 20, 10, 0};
    wait_cycles(100);
    model.rr_mask[busy] = 8'hFF;
    model.rr_last[busy] = -1;
    colors_before = model.colors[busy];
    wait_cycles(2000);
    if (model.colors[busy] - colors_before < 2000 / 2 - 2)
      model.fail($sformatf("slice took %0d descriptors in 2000 cycles of overload, expected 1000", model.colors[busy] - colors_before));
    traffic_off();
    settle_ports();
    model.rr_mask[busy] = 8'h00;

    // three ports to another slice
    for (int p = 0; p < 8; p++) begin
      gen_home[p] = quiet;
      gen_load[p] = (p == 1 || p == 4 || p == 6) ? 100 : 0;
    end
    wait_cycles(100);
    model.rr_mask[quiet] = 8'h52;
    model.rr_last[quiet] = -1;
    wait_cycles(1200);
    traffic_off();
    settle_ports();
    model.rr_mask[quiet] = 8'h00;

    // every port to every slice
    for (int p = 0; p < 8; p++) begin
      gen_home[p] = -1;
      gen_load[p] = 100;
    end
    gen_hot_percent = 50;
    pulses_all(7, 4);
    for (int j = 0; j < 8; j++) ready_percent[j] = 80;
    fork
      wait_cycles(3000);
      // register accesses against a full descriptor FIFO on every slice
      for (int round = 0; round < 2; round++)
        for (int j = 0; j < num_slices; j++) begin
          logic [63:0] data;
          reg_read(16'(j * 4096 + 7 + j + round), data);
        end
    join
    traffic_off();
    settle_ports();
    for (int j = 0; j < 8; j++) begin
      ready_percent[j] = 100;
      pulse_period[j] = 0;
    end
    drain(30000);

    // a lone descriptor against the debit of a slot pulse, in every relative cycle
    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    configure(2 % num_slices, 100, param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, 16'h0100));
    send(0, 2 % num_slices, 100, 16000, 0);
    wait_cycles(50);
    for (int offset = 0; offset < 24; offset++) begin
      longint accepted;
      pulse_once[2 % num_slices] = 1;
      wait_cycles(offset + 1);
      send(1, 2 % num_slices, 200, 64, 2);
      wait_cycles(1);
      accepted = cycle;
      wait_cycles(30);
      latency_of[offset] = -1;
      foreach (model.port_cycle[1][i]) if (model.port_cycle[1][i] == accepted) latency_of[offset] = model.port_raw[1][i];
    end
    slow = 0;
    for (int offset = 0; offset < 24; offset++) begin
      if (latency_of[offset] == 10) slow++;
      else if (latency_of[offset] != 9)
        model.fail($sformatf("descriptor %0d cycles after a slot pulse took %0d cycles, expected 9, or 10 behind the debit", offset + 1, latency_of[offset]));
    end
    $display("contention: %0d of 24 pulse offsets delayed a lone descriptor behind the debit", slow);
    if (slow != 1) model.fail($sformatf("a debit delayed lone descriptors at %0d pulse offsets, expected exactly one", slow));
    drain(30000);
    idle_boundary();
  endtask

  // every slice: a descriptor for an IDLE service at each lead before the slot pulse of its next visit. A pulse
  // sampled in cycle P is taken in V0 = P + 3 and a color in cycle c left E in c - 2. The entry stays when the
  // descriptor left E by V1 of the visit, else the service is dropped and granted from a new entry one visit later.
  task automatic idle_boundary();
    int service[8];
    int kept[8];
    int granted[8];
    longint pulse_cycle[8];

    for (int j = 0; j < 8; j++) pulse_period[j] = 0;
    for (int j = 0; j < num_slices; j++) begin
      service[j] = 240 + 13 * j;
      kept[j] = 0;
      configure(j, service[j], param_word(16'hFFFF, 16'h0000, 8'hFF, 8'h00, 16'h0100));
    end
    wait_cycles(100);

    for (int lead = -1; lead <= 6; lead++) begin
      // one grant, then a debit that finds no backlog, leaves the service IDLE with its entry in the next slot
      for (int j = 0; j < num_slices; j++) begin
        granted[j] = model.svc[j][service[j]].visits.size();
        send(j, j, service[j], 100, 0);
      end
      wait_cycles(40);
      for (int j = 0; j < num_slices; j++) pulse_once[j] = 2;
      wait_cycles(60);
      for (int j = 0; j < num_slices; j++)
        if (model.svc[j][service[j]].visits.size() != granted[j] + 1)
          model.fail($sformatf("idle boundary: slice %0d service %03h not granted at the first visit of its new entry", j, j * 512 + service[j]));

      // the descriptor, then the pulse
      if (lead >= 0) begin
        for (int j = 0; j < num_slices; j++) send(j, j, service[j], 100, 0);
        wait_cycles(lead);
        for (int j = 0; j < num_slices; j++) pulse_once[j] = 1;
      end else begin
        for (int j = 0; j < num_slices; j++) pulse_once[j] = 1;
        wait_cycles(-lead);
        for (int j = 0; j < num_slices; j++) send(j, j, service[j], 100, 0);
      end
      wait_cycles(30);
      for (int j = 0; j < num_slices; j++) pulse_cycle[j] = pulse_last[j];
      for (int j = 0; j < num_slices; j++) pulse_once[j] = 3;
      wait_cycles(60);

      for (int j = 0; j < num_slices; j++) begin
        service_state s;
        longint accepted;
        longint colored;
        longint expected;
        bit stays;
        string outcome;
        s = model.svc[j][service[j]];
        accepted = model.port_cycle[j][model.port_cycle[j].size() - 1];
        colored = accepted + model.port_raw[j][model.port_raw[j].size() - 1];
        stays = (colored - 2 <= pulse_cycle[j] + 4);
        outcome = stays ? "the entry stays" : "a drop and a new entry";
        if (stays) kept[j]++;
        if (accepted - pulse_cycle[j] != -lead)
          model.fail($sformatf("idle boundary: slice %0d descriptor sampled %0d cycles before the pulse, expected %0d",
                               j, pulse_cycle[j] - accepted, lead));
        if (s.visits.size() != granted[j] + 2) begin
          model.fail($sformatf("idle boundary: slice %0d service %03h granted %0d times for a descriptor %0d cycles ahead of the pulse, expected once",
                               j, j * 512 + service[j], s.visits.size() - granted[j] - 1, lead));
          continue;
        end
        expected = s.visits[granted[j]] + (stays ? 2 : 3);
        if (s.visits[granted[j] + 1] != expected)
          model.fail($sformatf("idle boundary: slice %0d service %03h, descriptor %0d cycles ahead of the pulse left E in cycle %0d, V1 of the visit in cycle %0d: granted at visit %0d, expected %0d (%s)",
                               j, j * 512 + service[j], lead, colored - 2, pulse_cycle[j] + 4, s.visits[granted[j] + 1], expected, outcome));
      end
    end

    $display("idle boundary: the entry stayed at %0d of 8 leads on slice 0", kept[0]);
    for (int j = 0; j < num_slices; j++)
      if (kept[j] == 0 || kept[j] == 8)
        model.fail($sformatf("idle boundary: slice %0d kept the entry at %0d of 8 leads, so the sweep missed the drop check", j, kept[j]));
    drain(20000);
  endtask

  // reset runs

  task automatic background(int load);
    for (int p = 0; p < 8; p++) begin
      gen_home[p] = -1;
      gen_load[p] = load;
    end
    gen_hot_percent = 50;
    gen_pre = '{70, 20, 10, 0};
    pulses_all(7, 5);
    for (int j = 0; j < 8; j++) ready_percent[j] = 90;
    ring_chatter = 1'b1;
    chatter_percent = 60;
  endtask

  task automatic configure_background();
    logic [63:0] word;
    // a 256-byte committed bucket that refills within two ticks keeps the model exact through the traffic
    word = param_word(16'hFFFF, 16'h0000, 8'h40, 8'h00, 16'h0100);
    for (int j = 0; j < num_slices; j++) begin
      hot[j].delete();
      hot[j].push_back(60 + j);
      configure(j, 60 + j, word);
    end
  endtask

  // a reset placed in every core cycle of one register request, from its last flit to its response
  task automatic crossing_sweep(bit do_core, bit do_ring, int span);
    logic [63:0] data;
    int outcome;
    int outcomes[4];
    int offset;
    outcomes = '{0, 0, 0, 0};
    offset = 0;
    while (offset <= span) begin
      longint assert_cycle;
      longint last_cycle;
      fork
        ring_attempt(1'b0, 16'h8001, 64'd0, outcome, data);
        begin
          while (req_last_rcycle < 0) @(posedge core_clk);
          last_cycle = req_last_cycle;
          repeat (offset) @(posedge core_clk);
          fork
            if (do_core) core_reset(32, $urandom_range(core_high_ps + core_low_ps - 10, 5));
            if (do_ring) ring_reset($urandom_range(core_high_ps + core_low_ps - 10, 5));
          join
        end
      join
      outcomes[outcome]++;
      if (outcome == SILENT) model.fail($sformatf("reset %0d cycles into a register request: no response and no retry point", offset));
      if (do_ring && !do_core && outcome == REFUSED)
        model.fail($sformatf("ring reset %0d cycles into a register request: answered as not accepted", offset));
      if (do_core && !do_ring && outcome == ACCEPTED && reset_before_response(core_assert_cycle, resp_cycle))
        model.fail($sformatf("core reset %0d cycles into a register request: answered as accepted", offset));
      wait_core_ready();
      wait_ring(2);
      // every cycle where the request or its response crosses the clocks, every fourth one in between
      if (offset < 16 || offset >= span - 32) offset++;
      else offset += 4;
    end
    $display("reset sweep over %0d cycles: %0d accepted, %0d not accepted, %0d lost (%0d responses cut short by the core reset), %0d silent",
             span, outcomes[ACCEPTED], outcomes[REFUSED], outcomes[LOST], truncated, outcomes[SILENT]);
  endtask

  // A ring reset into a slice register read, then a core reset before the slice answers. The ring reset marks the
  // read's answer to be dropped; the core reset ends the read, so the first access after both resets, a top register
  // read, must be answered. The ring reset is asserted in every core cycle from the read's last flit to its response,
  // measured here on a read without reset, and the core reset one to three cycles after it.
  task automatic ring_then_core_sweep();
    logic [63:0] data;
    int outcome;
    int outcomes[4];
    int silent;
    int span;
    outcomes = '{0, 0, 0, 0};
    silent = 0;
    ring_attempt(1'b0, 16'h0010, 64'd0, outcome, data);
    if (outcome != ACCEPTED) model.fail($sformatf("slice register read before the sweep: outcome %0d", outcome));
    span = int'(resp_cycle - req_last_cycle);
    $display("reset sweep: %0d core cycles from a slice read's last flit to its response", span);
    for (int offset = 0; offset <= span; offset++) begin
      fork
        ring_attempt(1'b0, 16'(((offset % num_slices) * 4096) + 12'h010 + offset), 64'd0, outcome, data);
        begin
          while (req_last_rcycle < 0) @(posedge core_clk);
          repeat (offset) @(posedge core_clk);
          fork
            ring_reset_now();
            begin
              repeat (1 + offset % 3) @(posedge core_clk);
              core_reset(32);
            end
          join
        end
      join
      if (outcome == SILENT) model.fail($sformatf("ring reset %0d cycles into a slice register read: no response and no retry point", offset));
      wait_core_ready();
      wait_ring(2);
      ring_attempt(1'b0, 16'h8001, 64'd0, outcome, data);
      outcomes[outcome]++;
      if (outcome == SILENT) begin
        silent++;
        model.fail($sformatf("ring reset %0d cycles into a slice register read, then a core reset: the next access, a top register read, has no response",
                             offset));
      end else if (outcome != ACCEPTED) begin
        model.fail($sformatf("ring reset %0d cycles into a slice register read, then a core reset: the next access, a top register read, was not accepted (outcome %0d)",
                             offset, outcome));
      end else if (data !== 64'((RING_ID << 8) | BUILT_SLICES)) begin
        model.fail($sformatf("ring reset %0d cycles into a slice register read, then a core reset: BUILD reads %016h", offset, data));
      end
      // a top register read without an answer leaves the ring controller waiting: end the sweep there
      if (silent > 0) break;
    end
    $display("reset sweep, ring then core reset into a slice read over %0d cycles: the next top read %0d accepted, %0d not accepted, %0d lost, %0d silent",
             span, outcomes[ACCEPTED], outcomes[REFUSED], outcomes[LOST], outcomes[SILENT]);
  endtask

  task automatic ring_edge_messages();
    logic [15:0] flits[6];
    longint released;
    ring_chatter = 1'b0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      int start;
      start = 2 + attempt % 3;
      while (tx_line.size() > 0) @(ring_step_done);
      released = ring_release_rcycle;
      ring_reset($urandom_range(9000));
      while (ring_release_rcycle == released) @(ring_step_done);
      // the first flit goes out in the next step, at the start-th rising edge after the release
      while (rcycle < ring_release_rcycle + start - 2) @(ring_step_done);
      flits[0] = {2'd0, 6'(RING_ID), 8'hE0 + 8'(start)};
      flits[1] = 16'h8001;
      for (int i = 2; i < 6; i++) flits[i] = 16'd0;
      req_tag = flits[0][7:0];
      req_address = 16'h8001;
      req_done = 1'b0;
      req_lost = 1'b0;
      req_active = 1'b1;
      push_message(flits, 6, 5);
      wait_ring(40);
      if (start <= 2 && req_done)
        model.fail($sformatf("ring: a request whose flit 0 was sampled at edge %0d after ring reset release (released %0d ps after an edge) was answered",
                             start, ring_release_ps));
      if (start >= 4 && !req_done)
        model.fail($sformatf("ring: a request whose flit 0 was sampled at edge %0d after ring reset release (released %0d ps after an edge) was not answered",
                             start, ring_release_ps));
      req_active = 1'b0;
      req_done = 1'b0;
      wait_ring(4);
    end
  endtask

  task automatic test_reset(bit do_core, bit do_ring);
    int span;
    logic [63:0] data;
    configure_background();
    background(30);
    wait_cycles(800);

    // mid-traffic resets
    for (int n = 0; n < 2; n++) begin
      fork
        reg_read(16'(((n % num_slices) * 4096) + 12'h060 + (n % num_slices)), data);
        begin
          wait_ring($urandom_range(12, 2));
          fork
            if (do_core) core_reset(32, $urandom_range(1100));
            if (do_ring) ring_reset($urandom_range(9999));
          join
        end
      join
      wait_core_ready();
      if (do_core) configure_background();
      wait_cycles(600);
    end

    $display("reset run: mid-traffic resets done by cycle %0d", cycle);

    // resets across a register transfer
    ring_chatter = 1'b0;
    wait_ring(20);
    reg_read(16'h8001, data);
    span = int'(resp_cycle - req_last_cycle) + 10;
    $display("reset sweep: %0d core cycles from a request's last flit to its response", span - 10);
    crossing_sweep(do_core, do_ring, span);
    if (do_core && do_ring) ring_then_core_sweep();
    ring_chatter = 1'b1;
    $display("reset run: sweep done by cycle %0d", cycle);

    // accesses in the first cycle after the reset
    pulse_at_ready = do_core;
    for (int p = 0; p < 8; p++) send(p, p % num_slices, 60 + (p % num_slices), 64, 0);
    fork
      if (do_core) core_reset(32, $urandom_range(900));
      if (do_ring) ring_reset($urandom_range(9000));
    join
    reg_read(16'h8001, data);
    if (do_ring && !do_core) ring_edge_messages();
    wait_core_ready();
    if (do_core) configure_background();
    wait_cycles(1000);
    ring_chatter = 1'b0;
    $display("reset run: first accesses done by cycle %0d", cycle);
    if (do_core) stale_after_reset();
    if (do_core && !do_ring) occupied_wheel_reset();
    drain(30000);
  endtask

  // a core reset right behind traffic on service 0 of every slice: the refresh round robin starts again at
  // service 0, and both it and the reads after the reset must find the cleared state
  task automatic stale_after_reset();
    logic [63:0] data;
    bit sending;
    traffic_off();
    settle_ports();
    for (int j = 0; j < num_slices; j++) begin
      configure(j, 0, param_word(16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, 16'h0100));
      reg_write(16'(j * 4096 + 12'h200), {32'd0, 16'd50000, 16'd50000});
    end
    wait_cycles(100);
    sending = 1'b1;
    fork
      while (sending) begin
        for (int j = 0; j < num_slices; j++) send(j, j, 0, 64, 2);
        wait_cycles(4);
      end
      begin
        wait_cycles(300);
        core_reset(32);
        sending = 1'b0;
      end
    join
    for (int p = 0; p < 8; p++) port_queue[p].delete();
    wait_core_ready();
    wait_cycles(100);
    for (int j = 0; j < num_slices; j++) begin
      reg_read(16'(j * 4096 + 12'h200), data);
      send(j, j, 0, 1, 0);
    end
    settle_ports();
  endtask

  // a core reset over a wheel with one entry in every group of 32 slots, then service 0 alone from slot 0. An
  // occupancy flag that outlives the reset lies over a cleared word, which reads as a due entry of service 0, so
  // service 0 would gain a grant there in the first revolution. One slice only, for the run time.
  task automatic occupied_wheel_reset();
    logic [63:0] fast;
    logic [63:0] data;
    int slice;
    longint first_visit;

    slice = 1;
    fast = param_word(16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, 16'h0000);
    traffic_off();
    settle_ports();
    for (int j = 0; j < 8; j++) begin
      pulse_period[j] = 0;
      ready_percent[j] = 100;
    end
    feed_slice.delete();
    feed_service.delete();
    feed_port.delete();
    feed_length.delete();
    feed_level.delete();

    // one parked entry per group
    for (int k = 0; k < 32; k++) configure(slice, 16 * k + 3, {interval_field(2048.0), fast[47:0]});
    wait_cycles(50);
    for (int k = 0; k < 32; k++) begin
      send(k % 8, slice, 16 * k + 3, 1000, 0);
      wait_cycles(40);
      pulse_once[slice] = 32;
      while (pulse_once[slice] > 0) wait_cycles(6);
    end
    wait_cycles(40);

    first_visit = -1;
    for (int k = 0; k < 32; k++) begin
      service_state s;
      s = model.svc[slice][16 * k + 3];
      if (s.visits.size() != 1) begin
        model.fail($sformatf("occupied wheel: service %03h granted %0d times before the reset, expected once", slice * 512 + 16 * k + 3,
                             s.visits.size()));
        continue;
      end
      if (first_visit < 0) first_visit = s.visits[0];
      if (s.visits[0] != first_visit + 32 * k)
        model.fail($sformatf("occupied wheel: service %03h granted at visit %0d, expected %0d", slice * 512 + 16 * k + 3, s.visits[0],
                             first_visit + 32 * k));
    end
    reg_read(16'(slice * 4096 + 12'h200 + 3), data);
    if (data[63:44] == 20'd0 || data[31:0] == 32'd0)
      model.fail($sformatf("occupied wheel: bucket %03h reads %016h before the reset, expected backlog and tokens", slice * 512 + 3, data));

    core_reset(32);
    for (int p = 0; p < 8; p++) port_queue[p].delete();
    wait_core_ready();

    configure(slice, 0, {interval_field(64.0), fast[47:0]});
    feed(slice, 0, 0, 1500, 3000);
    feed_on = 1'b1;
    wait_cycles(200);
    pulses(slice, 6);

    // cleared words, both parameter banks and all bucket banks
    for (int k = 0; k < 32; k += 5) begin
      reg_read(16'(slice * 4096 + 16 * k + 3), data);
      reg_read(16'(slice * 4096 + 12'h200 + 16 * k + 3), data);
    end

    while (pulses_sent[slice] < 1024 + 64) wait_cycles(6);
    feed_on = 1'b0;
    check_drift("interval 64 after a reset over a full wheel", slice, 0, 64, 0, 7, 0, 0);
  endtask

  task automatic test_ring();
    logic [63:0] data;
    logic [15:0] flits[6];
    ring_chatter = 1'b1;
    chatter_percent = 400;
    for (int n = 0; n < 16; n++) begin
      reg_read(16'h8001, data);
      reg_write(16'(($urandom_range(num_slices - 1)) * 4096 + $urandom_range(511)), {$urandom, $urandom});
    end
    ring_chatter = 1'b0;
    wait_ring(20);

    // truncated and overlong runs addressed to the block are discarded
    flits[0] = {2'd0, 6'(RING_ID), 8'hA1};
    flits[1] = 16'h8001;
    for (int i = 2; i < 6; i++) flits[i] = 16'd0;
    req_tag = 8'hA1;
    req_address = 16'h8001;
    req_active = 1'b1;
    req_done = 1'b0;
    push_message(flits, 3, 4);
    wait_ring(60);
    if (req_done) model.fail("ring: a three-flit request was answered");
    push_message(flits, 7, 4);
    wait_ring(60);
    if (req_done) model.fail("ring: a seven-flit request was answered");
    req_active = 1'b0;

    // a second request while one is in progress is discarded
    fork
      reg_read(16'h8001, data);
      begin
        while (req_last_rcycle < 0) wait_ring(1);
        wait_ring(3);
        flits[0] = {2'd0, 6'(RING_ID), 8'hB7};
        push_message(flits, 6, 4);
      end
    join
    wait_ring(80);

    // foreign messages of any length, back to back, and during a response
    for (int n = 0; n < 12; n++) begin
      foreign_message((n % 4 == 1) ? 3 : ((n % 4 == 2) ? 8 : 6));
      if (n % 3 == 0) begin
        fork
          reg_read(16'h8001, data);
          begin
            wait_ring($urandom_range(30, 5));
            foreign_message();
            foreign_message();
          end
        join
      end
    end
    wait_ring(80);
    $display("ring: %0d foreign messages forwarded, %0d discarded beside a response", forwarded, discarded);
    if (discarded == 0) model.fail("ring: no foreign message met a response, the discard rule went untested");
  endtask

  // One register request whose response waits behind a forwarded message that starts on ring_in extra_idle cycles
  // after the request's idle cycle, and a core reset about reset_cycle ring cycles after the request's first flit
  // (none if negative). Gives the response's kind, its start in ring cycles after the first flit, and how long before
  // the response's first flit left ring_out the reset was asserted.
  task automatic held_attempt(input bit write, input logic [15:0] address, input int extra_idle, input int length,
                              input int reset_cycle, input int phase_ps, output int kind, output int start_cycle,
                              output real lead_ns);
    logic [63:0] data;
    int outcome;
    longint first_rcycle;
    real asserted_ns;
    real start_ns;
    asserted_ns = -1.0;
    resp_kind = 2'd0;
    fork
      ring_attempt(write, address, 64'd700, outcome, data);
      begin
        while (tx_line.size() == 0) wait_ring(1);
        push_idle(extra_idle);
        foreign_message(length);
        while (req_last_rcycle < 0) wait_ring(1);
        first_rcycle = req_last_rcycle - 5;
        if (reset_cycle >= 0) begin
          while (rcycle < first_rcycle + reset_cycle) wait_ring(1);
          fork
            core_reset(32, phase_ps);
            begin
              @(negedge core_rst_n);
              asserted_ns = $realtime;
            end
          join
        end
      end
    join
    kind = req_done ? int'(resp_kind) : -1;
    start_cycle = int'(resp_rcycle - first_rcycle);
    // the monitor samples ring_out at the falling edge of ring_clk, half a cycle after the flit left
    start_ns = real'(ring_offset_ps) / 1000.0 + 10.0 * real'(resp_rcycle) - 5.0;
    lead_ns = (req_done && reset_cycle >= 0) ? start_ns - asserted_ns : -1.0;
    if (kind == 3 && data !== 64'd0) model.fail($sformatf("held response %04h: not accepted with data %016h", address, data));
    wait_core_ready();
    wait_ring(4);
  endtask

  // Responses held behind forwarded messages across a core reset. A reset asserted after the core answered and well
  // before the response leaves undoes the access, so the response says not accepted and BLOCK_BYTES reads 192
  // after it. Then the core reset is moved towards the response's start to find where it stops doing so.
  task automatic test_held_response();
    logic [63:0] data;
    int kind;
    int start_cycle;
    int reference_start;
    real lead_ns;
    real accepted_most;
    real refused_least;
    int refused;
    ring_chatter = 1'b0;
    refused = 0;
    for (int trial = 0; trial < 24; trial++) begin
      bit write;
      logic [15:0] address;
      int length;
      write = (trial >= 12);
      address = 16'((trial % num_slices) * 4096 + 12'h400);
      reg_write(address, 64'd500);
      length = $urandom_range(80, 30);
      held_attempt(write, address, $urandom_range(3, 1), length, $urandom_range(21, 12), $urandom_range(9999), kind,
                   start_cycle, lead_ns);
      if (kind == 3) refused++;
      else model.fail($sformatf("held %s of %04h behind %0d forwarded flits, core reset %0.1f ns before the response left: kind %0d",
                                write ? "write" : "read", address, length, lead_ns, kind));
      reg_read(address, data);
      if (data !== 64'd192) model.fail($sformatf("BLOCK_BYTES %04h reads %0d after a core reset", address, data));
    end
    $display("held responses across a core reset: %0d of 24 not accepted", refused);

    // the window: resets from about half a ring cycle after to seven ring cycles before the response leaves
    held_attempt(1'b0, 16'h0400, 1, 40, -1, 0, kind, reference_start, lead_ns);
    accepted_most = -1.0e9;
    refused_least = 1.0e9;
    for (int step = 0; step < 28; step++) begin
      held_attempt(1'b0, 16'h0400, 1, 40, reference_start - 1 - step / 4, 2500 * (step % 4) + 500, kind, start_cycle,
                   lead_ns);
      $display("held response, core reset %0.2f ring cycles before it left: kind %0d", lead_ns / 10.0, kind);
      if (kind == 2 && lead_ns > accepted_most) accepted_most = lead_ns;
      if (kind == 3 && lead_ns < refused_least) refused_least = lead_ns;
      if (kind != 2 && kind != 3) model.fail($sformatf("held response, core reset %0.1f ns before it: kind %0d", lead_ns, kind));
    end
    $display("held response window: accepted with a core reset up to %0.2f ring cycles before it left, not accepted from %0.2f",
             accepted_most / 10.0, refused_least / 10.0);
    if (accepted_most >= 50.0)
      model.fail($sformatf("held response accepted with a core reset %0.2f ring cycles before it left", accepted_most / 10.0));
  endtask

  initial begin
    logic [63:0] build;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_slice=%d", trace_slice)) trace_slice = -1;
    finished = 1'b0;
    cycle = 0;
    rcycle = 0;
    num_slices = BUILT_SLICES;
    model = new(num_slices);
    watchdog_cycles = 600000;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    desc_valid = 8'h00;
    desc_data = '0;
    grant_ready = 8'hFF;
    slot_pulse = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_reset_noted = 1'b0;
    ring_reset_noted = 1'b0;
    core_release_cycle = -1;
    core_assert_cycle = -1;
    ring_release_ps = 0;
    ring_release_rcycle = -1;
    ring_assert_rcycle = -1;
    ready_seen = 1'b0;
    ready_cycle = -1;
    pulse_at_ready = 1'b0;
    core_judging = 1'b0;
    ring_judging = 1'b0;
    core_epoch = 0;
    tv_prev = 32'd0;
    tv_change = 0;
    tv_counting = 1'b0;
    feed_on = 1'b0;
    gen_home_percent = 0;
    gen_hot_percent = 0;
    gen_len_max = 16383;
    gen_pre = '{80, 15, 5, 0};
    gen_zero_percent = 0;
    gen_absent_percent = 0;
    gen_slices = num_slices;
    for (int p = 0; p < 8; p++) begin
      port_busy[p] = 1'b0;
      port_word[p] = '0;
      port_seq[p] = 0;
      gen_load[p] = 0;
      gen_home[p] = -1;
    end
    for (int j = 0; j < 8; j++) begin
      pulse_period[j] = 0;
      pulse_jitter[j] = 0;
      pulse_next[j] = 0;
      pulse_last[j] = -100;
      pulse_once[j] = 0;
      pulses_sent[j] = 0;
      ready_percent[j] = 100;
      held[j] = 1'b0;
      held_data[j] = '0;
    end
    foreign_id = 0;
    rx_first = 0;
    rx_loose = 1'b0;
    req_active = 1'b0;
    req_lost = 1'b0;
    req_done = 1'b0;
    req_waiting = 1'b0;
    req_truncated = 1'b0;
    truncated = 0;
    rx_first_cycle = 0;
    last_response_start = -100;
    forwarded = 0;
    discarded = 0;
    out_was_valid = 1'b0;
    req_tag = 8'h00;
    tag_next = 8'h00;
    req_address = 16'h0000;
    req_last_cycle = -1;
    req_last_rcycle = -1;
    resp_cycle = 0;
    resp_rcycle = 0;
    mark_request_last = 0;
    ring_chatter = 1'b0;
    chatter_percent = 0;
    requests = 0;
    retries = 0;
    top_latency = 0;

    if (test_name == "reset_both") begin
      // from a random start: no reset until random traffic has run, then both at their minimum length together
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_reset_edges = 0;
      ring_reset_edges = 0;
      for (int p = 0; p < 8; p++) gen_load[p] = 50;
      repeat (60) @(negedge core_clk);
      for (int p = 0; p < 8; p++) gen_load[p] = 0;
      fork
        core_reset(32, $urandom_range(1000));
        ring_reset($urandom_range(1000));
      join
    end else begin
      // assert with a falling edge before the first clock edge, because from a random start the reset
      // synchronizers clear only on one, as a pin held low clears them in silicon
      #100ps;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      wait_cycles(40);
      fork
        begin
          #(($urandom_range(9000, 100)) * 1ps);
          ring_rst_n = 1'b1;
        end
        begin
          #(($urandom_range(900, 100)) * 1ps);
          core_rst_n = 1'b1;
        end
      join
    end
    wait_core_ready();
    wait_ring(4);
    reg_read(16'h8001, build);
    top_latency = resp_cycle - req_last_cycle;
    $display("build: %0d slices, ring id %0d, ring clock offset %0d ps", build[3:0], build[13:8], ring_offset_ps);
    if (int'(build[3:0]) != BUILT_SLICES)
      model.fail($sformatf("BUILD reads %0d slices, the build was made with %0d", build[3:0], BUILT_SLICES));

    case (test_name)
      "workload": begin
        watchdog_cycles = 160000;
        test_workload();
      end
      "latency": begin
        watchdog_cycles = 70000;
        test_latency();
      end
      "policer": begin
        watchdog_cycles = 100000;
        test_policer();
      end
      "calendar_rates": begin
        watchdog_cycles = 220000;
        test_calendar_rates();
      end
      "calendar_hazards": begin
        watchdog_cycles = 220000;
        test_calendar_hazards();
      end
      "registers": begin
        watchdog_cycles = 180000;
        test_registers();
      end
      "malformed": begin
        watchdog_cycles = 60000;
        test_malformed();
      end
      "contention": begin
        watchdog_cycles = 100000;
        test_contention();
      end
      "reset_core": begin
        watchdog_cycles = 220000;
        test_reset(1'b1, 1'b0);
        test_held_response();
      end
      "reset_ring": begin
        watchdog_cycles = 100000;
        test_reset(1'b0, 1'b1);
      end
      "reset_both": begin
        watchdog_cycles = 150000;
        test_reset(1'b1, 1'b1);
      end
      "ring": begin
        watchdog_cycles = 60000;
        test_ring();
      end
      "held_response": begin
        watchdog_cycles = 250000;
        test_held_response();
      end
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1'b1;
    $display("run %s: %0d cycles, %0d ring requests, %0d retries, %0d decisions checked, %0d of them only against bounds",
             test_name, cycle, requests, retries, model.checked_decisions, model.loose_decisions);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
