package pol_model;

  localparam int SLICES = 8;
  localparam int SERVICES = 512;
  localparam int PORTS = 8;
  localparam int RING_ID = 5;
  localparam longint BACKLOG_LIMIT = 64'd1048575;
  localparam int TICK_DEPTH = 16384;
  localparam int HYPOTHESES = 64;
  localparam int GREEN = 0;
  localparam int YELLOW = 1;
  localparam int RED = 2;
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  // Token counts and the last update are kept as ranges, because a parameter write lets a refresh at an
  // unknown tick fall before it. A register write that may have reached the slice before or after a
  // decision gives one state for each place, and each color seen at the pins removes the states that disagree.
  typedef struct packed {
    longint c_lo;
    longint c_hi;
    longint e_lo;
    longint e_hi;
    longint last_lo;
    longint last_hi;
    logic [63:0] param;
    logic waiting;
  } bucket_t;

  typedef struct packed {
    longint cycle;
    int port;
    int seq;
    int slice;
    int service;
    int pre;
    int length;
  } desc_t;

  // parameter fields

  function automatic longint rate_of(logic [15:0] field);
    return longint'(field[11:0]) << int'(field[15:12]);
  endfunction

  function automatic longint burst_tokens(logic [7:0] field);
    return longint'(16 + int'(field[3:0])) << 11;
  endfunction

  function automatic longint length_tokens(int length, logic [7:0] burst);
    int b;
    b = int'(burst[7:4]);
    if (b <= 11) return longint'(length) << (11 - b);
    return (longint'(length) + (longint'(1) << (b - 11)) - 1) >> (b - 11);
  endfunction

  function automatic longint refill(longint rate, longint from_tick, longint to_tick);
    if (to_tick <= from_tick) return 0;
    return (rate * to_tick) / 4096 - (rate * from_tick) / 4096;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic int classify(longint need, longint lo, longint hi);
    if (need > 65535 || need > hi) return NO;
    if (need <= lo) return YES;
    return MAYBE;
  endfunction

  function automatic string color_name(int color);
    case (color)
      GREEN: return "green";
      YELLOW: return "yellow";
      RED: return "red";
      default: return "code 3";
    endcase
  endfunction

  class service_state;
    bucket_t hyp[$];
    logic write_open;
    logic write_maybe;
    logic write_param;
    logic [63:0] write_value;
    longint write_lo;
    longint write_hi;
    longint last_e;
    longint added;
    longint granted;
    longint add_e[$];
    longint add_len[$];
    longint visits[$];
    longint grant_cycle[$];
    longint grant_bytes[$];
    bucket_t past[$];
    longint past_e[$];
    longint used_c;
    longint used_e;

    function new();
      clear();
    endfunction

    function void clear();
      bucket_t zero;
      zero = '0;
      hyp.delete();
      hyp.push_back(zero);
      write_open = 1'b0;
      write_maybe = 1'b0;
      last_e = -1000;
      added = 0;
      granted = 0;
      add_e.delete();
      add_len.delete();
      visits.delete();
      grant_cycle.delete();
      grant_bytes.delete();
      past.delete();
      past_e.delete();
      used_c = 0;
      used_e = 0;
    endfunction

    function longint backlog();
      return added - granted;
    endfunction
  endclass

  class pol_scoreboard;
    int errors;
    int num_slices;
    longint cycle;
    longint tick_hist[TICK_DEPTH];
    service_state svc[SLICES][SERVICES];

    desc_t outstanding[PORTS][$];
    desc_t lost[$];
    longint lost_until;
    longint last_reset_cycle;

    // per slice
    longint pulses[SLICES][$];
    longint skip_known[SLICES];
    longint visit_prev[SLICES];
    longint block_now[SLICES];
    longint block_raw[SLICES];
    longint block_raw_old[SLICES];
    longint block_old[SLICES];
    longint block_lo[SLICES];
    longint block_hi[SLICES];
    longint last_hold[SLICES];
    longint accept_cycles[SLICES][$];
    longint accepted[SLICES];
    longint last_color[SLICES];
    longint before_color[SLICES];
    longint colors[SLICES];
    longint granted_bytes[SLICES];
    longint grants[SLICES];

    // per port history for the latency rule
    longint port_seq[PORTS][$];
    longint port_cycle[PORTS][$];
    int port_latency[PORTS][$];
    int port_raw[PORTS][$];

    // crossbar round robin
    logic [7:0] rr_mask[SLICES];
    int rr_last[SLICES];

    // top registers
    longint absent_accepted;
    longint absent_colored;
    longint absent_base;
    int absent_latency_min;
    int absent_latency_max;

    // figures
    int latency_max;
    int latency_count;
    int loose_decisions;
    int checked_decisions;

    // outcome of the last decide()
    bucket_t outcome[3];
    bit outcome_ok[3];

    function new(int slices);
      num_slices = slices;
      errors = 0;
      cycle = 0;
      for (int j = 0; j < SLICES; j++)
        for (int s = 0; s < SERVICES; s++)
          svc[j][s] = new();
      for (int i = 0; i < TICK_DEPTH; i++) tick_hist[i] = 0;
      latency_max = 0;
      latency_count = 0;
      loose_decisions = 0;
      checked_decisions = 0;
      last_reset_cycle = -100000;
      core_reset(0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void core_reset(longint at_cycle);
      // only the descriptors of this reset may be matched by a late color
      lost.delete();
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][i]) lost.push_back(outstanding[p][i]);
        outstanding[p].delete();
        port_seq[p].delete();
        port_cycle[p].delete();
        port_latency[p].delete();
        port_raw[p].delete();
      end
      lost_until = at_cycle + 3;
      last_reset_cycle = at_cycle;
      for (int j = 0; j < SLICES; j++) begin
        for (int s = 0; s < SERVICES; s++) svc[j][s].clear();
        pulses[j].delete();
        skip_known[j] = 0;
        visit_prev[j] = -1;
        block_now[j] = 192;
        block_raw[j] = 192;
        block_raw_old[j] = 192;
        block_old[j] = 192;
        block_lo[j] = -1;
        block_hi[j] = -1;
        last_hold[j] = -100000;
        accept_cycles[j].delete();
        accepted[j] = 0;
        last_color[j] = -100000;
        before_color[j] = -100000;
        rr_mask[j] = 8'h00;
        rr_last[j] = -1;
      end
      absent_accepted = 0;
      absent_colored = 0;
      absent_base = 0;
      absent_latency_min = 1000000;
      absent_latency_max = 0;
    endfunction

    function void set_tick(longint at_cycle, longint tick);
      cycle = at_cycle;
      tick_hist[at_cycle % TICK_DEPTH] = tick;
    endfunction

    function longint tick_at(longint at_cycle);
      if (at_cycle < 0) return 0;
      return tick_hist[at_cycle % TICK_DEPTH];
    endfunction

    // descriptor acceptance at the pins

    function void accept(int port, logic [47:0] data, longint at_cycle);
      desc_t d;
      d.cycle = at_cycle;
      d.port = port;
      d.seq = int'(data[44:28]);
      d.slice = int'(data[11:9]);
      d.service = int'(data[8:0]);
      d.pre = int'(data[27:26]);
      d.length = int'(data[25:12]);
      outstanding[port].push_back(d);
      accept_cycles[d.slice].push_back(at_cycle);
      accepted[d.slice]++;
      if (accept_cycles[d.slice].size() > 64) void'(accept_cycles[d.slice].pop_front());
      port_seq[port].push_back(d.seq);
      port_cycle[port].push_back(at_cycle);
      port_latency[port].push_back(-1);
      port_raw[port].push_back(-1);
      if (port_seq[port].size() > 64) begin
        void'(port_seq[port].pop_front());
        void'(port_cycle[port].pop_front());
        void'(port_latency[port].pop_front());
        void'(port_raw[port].pop_front());
      end
      if (d.slice >= num_slices) absent_accepted++;
    endfunction

    function int pending_total();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) count += outstanding[p].size();
      return count;
    endfunction

    function bit pulse_near(int slice, longint from_cycle, longint to_cycle);
      for (int i = pulses[slice].size() - 1; i >= 0; i--) begin
        if (pulses[slice][i] < from_cycle) return 0;
        if (pulses[slice][i] <= to_cycle) return 1;
      end
      return 0;
    endfunction

    // the slice rules that make a descriptor uncontended
    function bit uncontended(desc_t d);
      longint k;
      int same;
      int previous;
      k = d.cycle;
      if (d.slice >= num_slices) return 0;
      if (k - last_reset_cycle < 400) return 0;
      same = 0;
      foreach (accept_cycles[d.slice][i]) begin
        if (accept_cycles[d.slice][i] == k - 1) return 0;
        if (accept_cycles[d.slice][i] == k) same++;
      end
      if (same > 1) return 0;
      for (int p = 0; p < PORTS; p++)
        foreach (outstanding[p][i])
          if (outstanding[p][i].slice == d.slice && outstanding[p][i].cycle < k) return 0;
      if (last_color[d.slice] > k + 7) return 0;
      if (pulse_near(d.slice, k - 12, k + 6)) return 0;
      previous = -1;
      foreach (port_seq[d.port][i])
        if (port_seq[d.port][i] == d.seq && port_cycle[d.port][i] == k) previous = i - 1;
      if (previous >= 0 && port_cycle[d.port][previous] >= k - 20 && port_latency[d.port][previous] != 9) return 0;
      return 1;
    endfunction

    // policer decision over one hypothesis, with unknown bounds

    function void decide(bucket_t h, int pre, int length, longint tick, longint backlog_lo, longint backlog_hi);
      longint rc;
      longint re;
      longint bc;
      longint be;
      longint lc;
      longint le;
      int fits_c;
      int fits_e;
      int sat;
      bit red_tokens;
      bit red_sat;
      bucket_t base;
      bucket_t next;
      for (int i = 0; i < 3; i++) outcome_ok[i] = 0;
      rc = rate_of(h.param[15:0]);
      re = rate_of(h.param[31:16]);
      bc = burst_tokens(h.param[39:32]);
      be = burst_tokens(h.param[47:40]);
      base = h;
      base.c_lo = min2(bc, h.c_lo + refill(rc, h.last_hi, tick));
      base.c_hi = min2(bc, h.c_hi + refill(rc, h.last_lo, tick));
      base.e_lo = min2(be, h.e_lo + refill(re, h.last_hi, tick));
      base.e_hi = min2(be, h.e_hi + refill(re, h.last_lo, tick));
      base.last_lo = tick;
      base.last_hi = tick;
      if (pre >= 2 || length == 0) begin
        outcome[RED] = base;
        outcome_ok[RED] = 1;
        return;
      end
      lc = length_tokens(length, h.param[39:32]);
      le = length_tokens(length, h.param[47:40]);
      fits_c = classify(lc, base.c_lo, base.c_hi);
      fits_e = classify(le, base.e_lo, base.e_hi);
      if (backlog_lo + length > BACKLOG_LIMIT) sat = YES;
      else if (backlog_hi + length > BACKLOG_LIMIT) sat = MAYBE;
      else sat = NO;
      if (pre == 0 && fits_c != NO && sat != YES) begin
        next = base;
        next.c_lo = max2(base.c_lo, lc) - lc;
        next.c_hi = base.c_hi - lc;
        outcome[GREEN] = next;
        outcome_ok[GREEN] = 1;
      end
      if ((pre == 1 || fits_c != YES) && fits_e != NO && sat != YES) begin
        next = base;
        if (pre == 0) next.c_hi = min2(base.c_hi, lc - 1);
        next.e_lo = max2(base.e_lo, le) - le;
        next.e_hi = base.e_hi - le;
        outcome[YELLOW] = next;
        outcome_ok[YELLOW] = 1;
      end
      if (pre == 0) red_tokens = (fits_c != YES && fits_e != YES);
      else red_tokens = (fits_e != YES);
      if (pre == 0) red_sat = (sat != NO && (fits_c != NO || fits_e != NO));
      else red_sat = (sat != NO && fits_e != NO);
      if (red_tokens || red_sat) begin
        next = base;
        if (!red_sat) begin
          if (pre == 0) next.c_hi = min2(next.c_hi, lc - 1);
          next.e_hi = min2(next.e_hi, le - 1);
        end
        outcome[RED] = next;
        outcome_ok[RED] = 1;
      end
    endfunction

    // register writes that are still to be placed among the decisions

    function bucket_t apply_write(service_state s, bucket_t h, longint from_e, longint to_e);
      bucket_t next;
      longint tick_hi;
      next = h;
      if (from_e > to_e) from_e = to_e;
      tick_hi = tick_at(to_e - 5);
      if (s.write_param && s.write_value[47:0] == h.param[47:0]) begin
        next.param = s.write_value;
      end else if (s.write_param) begin
        next.c_hi = max2(h.c_hi, min2(burst_tokens(h.param[39:32]), h.c_hi + refill(rate_of(h.param[15:0]), h.last_lo, tick_hi)));
        next.e_hi = max2(h.e_hi, min2(burst_tokens(h.param[47:40]), h.e_hi + refill(rate_of(h.param[31:16]), h.last_lo, tick_hi)));
        next.last_hi = max2(h.last_hi, tick_hi);
        next.param = s.write_value;
      end else begin
        next.c_lo = longint'(s.write_value[15:0]);
        next.c_hi = longint'(s.write_value[15:0]);
        next.e_lo = longint'(s.write_value[31:16]);
        next.e_hi = longint'(s.write_value[31:16]);
        next.last_lo = tick_at(from_e - 5);
        next.last_hi = tick_hi;
      end
      next.waiting = 1'b0;
      return next;
    endfunction

    function void dedupe(service_state s);
      bucket_t kept[$];
      bit seen;
      foreach (s.hyp[i]) begin
        seen = 0;
        foreach (kept[k]) if (kept[k] == s.hyp[i]) seen = 1;
        if (!seen) kept.push_back(s.hyp[i]);
      end
      s.hyp = kept;
      if (s.hyp.size() > HYPOTHESES) begin
        bucket_t wide;
        wide = s.hyp[0];
        foreach (s.hyp[i]) begin
          wide.c_lo = min2(wide.c_lo, s.hyp[i].c_lo);
          wide.c_hi = max2(wide.c_hi, s.hyp[i].c_hi);
          wide.e_lo = min2(wide.e_lo, s.hyp[i].e_lo);
          wide.e_hi = max2(wide.e_hi, s.hyp[i].e_hi);
          wide.last_lo = min2(wide.last_lo, s.hyp[i].last_lo);
          wide.last_hi = max2(wide.last_hi, s.hyp[i].last_hi);
        end
        s.hyp.delete();
        s.hyp.push_back(wide);
      end
    endfunction

    // place a register write that is due before an operation at E cycle e
    function void expand(service_state s, longint e);
      bucket_t grown[$];
      if (!s.write_open) return;
      foreach (s.hyp[i]) begin
        if (!s.hyp[i].waiting) begin
          grown.push_back(s.hyp[i]);
        end else if (e > s.write_hi) begin
          grown.push_back(apply_write(s, s.hyp[i], max2(s.write_lo, s.last_e + 1), s.write_hi));
          if (s.write_maybe) begin
            grown.push_back(s.hyp[i]);
            grown[grown.size() - 1].waiting = 1'b0;
          end
        end else if (e >= s.write_lo) begin
          grown.push_back(s.hyp[i]);
          if (max2(s.write_lo, s.last_e + 1) <= e - 1)
            grown.push_back(apply_write(s, s.hyp[i], max2(s.write_lo, s.last_e + 1), e - 1));
        end else begin
          grown.push_back(s.hyp[i]);
        end
      end
      s.hyp = grown;
      if (e > s.write_hi) s.write_open = 1'b0;
    endfunction

    function void settle(service_state s);
      if (!s.write_open) return;
      begin
        bucket_t grown[$];
        foreach (s.hyp[i]) begin
          if (s.hyp[i].waiting) begin
            grown.push_back(apply_write(s, s.hyp[i], max2(s.write_lo, s.last_e + 1), s.write_hi));
            if (s.write_maybe) begin
              grown.push_back(s.hyp[i]);
              grown[grown.size() - 1].waiting = 1'b0;
            end
          end else grown.push_back(s.hyp[i]);
        end
        s.hyp = grown;
      end
      s.write_open = 1'b0;
      s.write_maybe = 1'b0;
      dedupe(s);
    endfunction

    // color pulse at the pins; returns the descriptor's latency or -1
    function int color(int slice, logic [21:0] data, longint at_cycle, longint grant_slack);
      int port;
      int seq;
      int index;
      int observed;
      desc_t d;
      service_state s;
      longint e;
      longint tick;
      longint backlog_hi;
      longint backlog_lo;
      bucket_t grown[$];
      bit calm;
      int latency;

      port = int'(data[21:19]);
      seq = int'(data[18:2]);
      observed = int'(data[1:0]);
      index = -1;
      foreach (outstanding[port][i])
        if (index < 0 && outstanding[port][i].slice == slice) index = i;
      if (index < 0 || outstanding[port][index].seq != seq) begin
        foreach (lost[i])
          if (lost[i].port == port && lost[i].seq == seq && at_cycle <= lost_until) return -1;
        if (index < 0)
          fail($sformatf("color port %0d: tag %05h (input port %0d, number %0d) matches no descriptor waiting for slice %0d",
                         slice, data[21:2], port, seq, slice));
        else
          fail($sformatf("color port %0d: tag %05h (input port %0d, number %0d) out of order, number %0d from that port to this slice was accepted first",
                         slice, data[21:2], port, seq, outstanding[port][index].seq));
        return -1;
      end
      d = outstanding[port][index];
      calm = uncontended(d);
      outstanding[port].delete(index);
      latency = int'(at_cycle - d.cycle);
      foreach (port_seq[port][i])
        if (port_seq[port][i] == d.seq && port_cycle[port][i] == d.cycle) begin
          port_latency[port][i] = calm ? latency : -1;
          port_raw[port][i] = latency;
        end
      if (calm) begin
        if (latency != 9)
          fail($sformatf("color port %0d: uncontended descriptor (input port %0d, service %03h) accepted in cycle %0d colored after %0d cycles, expected 9",
                         slice, port, d.slice * 512 + d.service, d.cycle, latency));
        latency_count++;
        if (latency > latency_max) latency_max = latency;
      end
      // one decision every two cycles, or two in a row behind a descriptor that a grant debit delayed, the second
      // in the 13th cycle after the slot pulse
      if (d.slice < num_slices && at_cycle - last_color[slice] < 2) begin
        if (!pulse_near(slice, at_cycle - 13, at_cycle - 13))
          fail($sformatf("color port %0d: decisions in cycles %0d and %0d with no slot pulse 13 cycles before the second",
                         slice, last_color[slice], at_cycle));
        if (last_color[slice] - before_color[slice] < 2)
          fail($sformatf("color port %0d: decisions in cycles %0d, %0d and %0d, three in a row",
                         slice, before_color[slice], last_color[slice], at_cycle));
      end
      before_color[slice] = last_color[slice];
      last_color[slice] = at_cycle;
      colors[slice]++;

      if (observed == 3) begin
        fail($sformatf("color port %0d: color code 3 on the color port", slice));
        return latency;
      end

      if (rr_mask[slice][port]) begin
        if (rr_last[slice] >= 0) begin
          int expect_port;
          expect_port = rr_last[slice];
          for (int step = 1; step <= 8; step++) begin
            if (rr_mask[slice][(rr_last[slice] + step) % 8]) begin
              expect_port = (rr_last[slice] + step) % 8;
              break;
            end
          end
          if (expect_port != port)
            fail($sformatf("crossbar slice %0d: round robin took input port %0d after port %0d, expected port %0d", slice, port, rr_last[slice], expect_port));
        end
        rr_last[slice] = port;
      end

      if (d.slice >= num_slices) begin
        absent_colored++;
        if (latency < absent_latency_min) absent_latency_min = latency;
        if (latency > absent_latency_max) absent_latency_max = latency;
        if (observed != RED)
          fail($sformatf("color port %0d: descriptor for absent slice %0d colored %s, expected red", slice, d.slice, color_name(observed)));
        return latency;
      end
      if (d.slice != slice) begin
        fail($sformatf("color port %0d: descriptor for slice %0d", slice, d.slice));
        return latency;
      end

      s = svc[slice][d.service];
      e = at_cycle - 2;
      tick = tick_at(at_cycle - 7);
      backlog_hi = s.backlog();
      backlog_lo = max2(0, backlog_hi - grant_slack);
      expand(s, e);
      foreach (s.hyp[i]) begin
        decide(s.hyp[i], d.pre, d.length, tick, backlog_lo, backlog_hi);
        if (outcome_ok[observed]) grown.push_back(outcome[observed]);
      end
      if (grown.size() == 0) begin
        string allowed;
        allowed = "";
        foreach (s.hyp[i]) begin
          decide(s.hyp[i], d.pre, d.length, tick, backlog_lo, backlog_hi);
          for (int c = 0; c < 3; c++) if (outcome_ok[c]) allowed = {allowed, " ", color_name(c)};
        end
        fail($sformatf("color port %0d: service %03h pre-color %0d length %0d at tick %0d colored %s, model allows%s (C %0d..%0d, E %0d..%0d tokens, last update %0d, backlog %0d)",
                       slice, slice * 512 + d.service, d.pre, d.length, tick, color_name(observed), allowed,
                       s.hyp[0].c_lo, s.hyp[0].c_hi, s.hyp[0].e_lo, s.hyp[0].e_hi, s.hyp[0].last_lo, backlog_hi));
        // carry on from what the pins showed so that one fault is reported once
        decide(s.hyp[0], d.pre, d.length, tick, 0, 0);
        grown.delete();
        for (int c = 0; c < 3; c++) if (outcome_ok[c]) grown.push_back(outcome[c]);
      end
      s.hyp = grown;
      dedupe(s);
      if (s.hyp.size() > 1 || s.hyp[0].c_lo != s.hyp[0].c_hi || s.hyp[0].e_lo != s.hyp[0].e_hi) begin
        loose_decisions++;
        if (loose_decisions < 4 && $test$plusargs("trace_loose"))
          $display("loose %0d: service %03h, %0d hypotheses, C %0d..%0d, E %0d..%0d, last %0d..%0d", at_cycle, slice * 512 + d.service,
                   s.hyp.size(), s.hyp[0].c_lo, s.hyp[0].c_hi, s.hyp[0].e_lo, s.hyp[0].e_hi, s.hyp[0].last_lo, s.hyp[0].last_hi);
      end
      checked_decisions++;
      s.last_e = e;
      begin
        bucket_t wide;
        wide = s.hyp[0];
        foreach (s.hyp[i]) begin
          wide.c_lo = min2(wide.c_lo, s.hyp[i].c_lo);
          wide.c_hi = max2(wide.c_hi, s.hyp[i].c_hi);
          wide.e_lo = min2(wide.e_lo, s.hyp[i].e_lo);
          wide.e_hi = max2(wide.e_hi, s.hyp[i].e_hi);
          wide.last_lo = min2(wide.last_lo, s.hyp[i].last_lo);
          wide.last_hi = max2(wide.last_hi, s.hyp[i].last_hi);
        end
        s.past.push_back(wide);
        s.past_e.push_back(e);
      end
      if (s.past.size() > 32) begin
        void'(s.past.pop_front());
        void'(s.past_e.pop_front());
      end
      if (observed == GREEN) s.used_c += length_tokens(d.length, s.hyp[0].param[39:32]);
      if (observed == YELLOW) s.used_e += length_tokens(d.length, s.hyp[0].param[47:40]);
      if (observed == GREEN || observed == YELLOW) begin
        s.added += d.length;
        s.add_e.push_back(e);
        s.add_len.push_back(d.length);
        if (s.add_e.size() > 2048) begin
          void'(s.add_e.pop_front());
          void'(s.add_len.pop_front());
        end
      end
      return latency;
    endfunction

    // slot pulses and grants

    function void pulse(int slice, longint at_cycle);
      pulses[slice].push_back(at_cycle);
    endfunction

    function void set_block(int slice, longint value, longint lo, longint hi);
      block_old[slice] = block_now[slice];
      block_raw_old[slice] = block_raw[slice];
      block_raw[slice] = value;
      block_now[slice] = (value == 0) ? 1 : value;
      if (block_now[slice] == block_old[slice]) hi = -1;
      block_lo[slice] = lo;
      block_hi[slice] = hi;
    endfunction

    function void grant(int slice, logic [31:0] data, longint at_cycle);
      int local_service;
      longint slot;
      longint bytes;
      longint count;
      longint vmax;
      longint v;
      longint t_lo;
      longint t_hi;
      longint base;
      longint candidate;
      service_state s;
      bit matched;
      longint blocks[2];
      int block_count;
      longint ambiguous_len[$];

      local_service = int'(data[8:0]);
      slot = longint'(data[31:22]);
      bytes = longint'(data[21:12]);
      if (int'(data[11:9]) != slice)
        fail($sformatf("grant port %0d: service %03h carries slice number %0d", slice, data[11:0], data[11:9]));
      if (slice >= num_slices) begin
        fail($sformatf("grant port %0d: grant from an absent slice", slice));
        return;
      end
      s = svc[slice][local_service];
      grants[slice]++;
      granted_bytes[slice] += bytes;

      // visits never outnumber the pulses sent less those known to be skipped
      count = 0;
      for (int i = pulses[slice].size() - 1; i >= 0; i--)
        if (pulses[slice][i] < at_cycle) begin
          count = i + 1;
          break;
        end
      vmax = count - 1 - skip_known[slice];
      v = vmax - ((vmax - slot) % 1024 + 1024) % 1024;
      if (v < 0 || v <= visit_prev[slice]) begin
        fail($sformatf("grant port %0d: slot %0d is not after the slot of the previous grant (visit %0d, %0d pulses sent)",
                       slice, slot, visit_prev[slice], count));
        v = visit_prev[slice] + 1;
      end
      visit_prev[slice] = v;
      t_lo = (v < pulses[slice].size()) ? pulses[slice][v] + 4 : at_cycle - 2;
      t_hi = at_cycle - 2;

      // bytes against the backlog at the debit
      blocks[0] = block_now[slice];
      block_count = 1;
      if (block_hi[slice] >= t_lo && block_old[slice] != block_now[slice]) begin
        blocks[1] = block_old[slice];
        block_count = 2;
      end
      base = s.added - s.granted;
      for (int i = s.add_e.size() - 1; i >= 0; i--) begin
        if (s.add_e[i] >= t_hi) base -= s.add_len[i];
        else if (s.add_e[i] >= t_lo) begin
          base -= s.add_len[i];
          ambiguous_len.push_front(s.add_len[i]);
        end else break;
      end
      matched = 0;
      candidate = base;
      for (int i = 0; i <= ambiguous_len.size(); i++) begin
        if (i > 0) candidate += ambiguous_len[i - 1];
        for (int b = 0; b < block_count; b++)
          if (candidate >= 1 && bytes == min2(candidate, blocks[b])) matched = 1;
      end
      if (!matched)
        fail($sformatf("grant port %0d: service %03h slot %0d granted %0d bytes, model backlog at the debit %0d to %0d, block %0d",
                       slice, slice * 512 + local_service, slot, bytes, base, candidate, blocks[0]));
      s.granted += bytes;
      s.visits.push_back(v);
      s.grant_cycle.push_back(at_cycle);
      s.grant_bytes.push_back(bytes);
      if (s.grant_cycle.size() > 256) begin
        void'(s.grant_cycle.pop_front());
        void'(s.grant_bytes.pop_front());
      end
    endfunction

    function void hold(int slice, longint at_cycle);
      last_hold[slice] = at_cycle;
    endfunction

    function longint slack(int slice, longint at_cycle);
      if (pulse_near(slice, at_cycle - 200, at_cycle) || at_cycle - last_hold[slice] < 200)
        return 6 * max2(block_now[slice], block_old[slice]);
      return 0;
    endfunction

    function longint backlog_slice(int slice);
      longint total;
      total = 0;
      for (int s = 0; s < SERVICES; s++) total += svc[slice][s].backlog();
      return total;
    endfunction

    function longint backlog_all();
      longint total;
      total = 0;
      for (int j = 0; j < SLICES; j++) total += backlog_slice(j);
      return total;
    endfunction

    function void check_drained();
      for (int j = 0; j < SLICES; j++)
        for (int s = 0; s < SERVICES; s++)
          if (svc[j][s].backlog() != 0)
            fail($sformatf("slice %0d service %03h: %0d accepted bytes never granted (added %0d, granted %0d)",
                           j, j * 512 + s, svc[j][s].backlog(), svc[j][s].added, svc[j][s].granted));
    endfunction

    // register accesses

    // a register write is open from the cycle its request can reach the slice until its response
    function void write_begin(logic [15:0] address, logic [63:0] value, longint lo);
      int target;
      int local_address;
      service_state s;
      target = int'(address[15:12]);
      local_address = int'(address[11:0]);
      if (target >= num_slices || target > 7) return;
      if (local_address < 12'h400) begin
        s = svc[target][local_address % 512];
        settle(s);
        s.write_open = 1'b1;
        s.write_maybe = 1'b0;
        s.write_param = (local_address < 12'h200);
        s.write_value = value;
        s.write_lo = lo;
        s.write_hi = 64'h3fff_ffff_ffff_ffff;
        foreach (s.hyp[i]) s.hyp[i].waiting = 1'b1;
      end else if (local_address == 12'h400) begin
        set_block(target, longint'(value[9:0]), lo, 64'h3fff_ffff_ffff_ffff);
      end
    endfunction

    // outcome 0: accepted, 1: refused, 2: response lost with the request possibly taken
    function void write_end(logic [15:0] address, longint hi, int outcome);
      int target;
      int local_address;
      service_state s;
      bucket_t kept[$];
      target = int'(address[15:12]);
      local_address = int'(address[11:0]);
      if (target == 8 && local_address == 0 && outcome == 0) absent_base = absent_accepted;
      if (target >= num_slices || target > 7) return;
      if (local_address < 12'h400) begin
        s = svc[target][local_address % 512];
        if (!s.write_open) return;
        if (outcome == 1) begin
          foreach (s.hyp[i]) if (s.hyp[i].waiting) kept.push_back(s.hyp[i]);
          foreach (kept[i]) kept[i].waiting = 1'b0;
          if (kept.size() == 0) fail($sformatf("register write %04h refused, but the decisions showed it taken", address));
          else s.hyp = kept;
          s.write_open = 1'b0;
        end else begin
          s.write_hi = hi;
          s.write_maybe = (outcome == 2);
        end
      end else if (local_address == 12'h400) begin
        if (outcome == 1) begin
          block_raw[target] = block_raw_old[target];
          block_now[target] = block_old[target];
        end else begin
          block_hi[target] = hi;
          if (outcome == 2) block_raw[target] = -1;
        end
      end
    endfunction

    // a read checked against the model; returns 1 when it matched
    function bit reg_read(logic [15:0] address, logic [63:0] value, longint lo, longint hi);
      int target;
      int local_address;
      service_state s;
      logic [63:0] expect_value;
      target = int'(address[15:12]);
      local_address = int'(address[11:0]);
      if (target == 8) begin
        if (local_address == 1) expect_value = {48'd0, 2'd0, 6'(RING_ID), 4'd0, 4'(num_slices)};
        else if (local_address == 0) begin
          if (value[63:32] != 0 || longint'(value[31:0]) < absent_colored - absent_base || longint'(value[31:0]) > absent_accepted - absent_base) begin
            fail($sformatf("ERROR_COUNT reads %0d, expected %0d to %0d", value, absent_colored - absent_base, absent_accepted - absent_base));
            return 0;
          end
          return 1;
        end else expect_value = 0;
      end else if (target >= num_slices || target > 7) begin
        expect_value = 0;
      end else if (local_address < 12'h200) begin
        s = svc[target][local_address];
        settle(s);
        expect_value = s.hyp[0].param;
      end else if (local_address < 12'h400) begin
        return bucket_read(target, local_address - 12'h200, value, lo, hi);
      end else if (local_address == 12'h400) begin
        if (block_raw[target] < 0) return 1;
        expect_value = {54'd0, 10'(block_raw[target])};
      end else if (local_address == 12'h401) begin
        return 1;
      end else begin
        expect_value = 0;
      end
      if (value !== expect_value) begin
        fail($sformatf("register %04h reads %016h, expected %016h", address, value, expect_value));
        return 0;
      end
      return 1;
    endfunction

    function bit bucket_read(int slice, int service, logic [63:0] value, longint lo, longint hi);
      service_state s;
      longint c_read;
      longint e_read;
      longint last_read;
      longint backlog_read;
      longint now_tick;
      bucket_t candidates[$];
      bit matched;
      bucket_t h;
      longint rc;
      longint re;
      longint bc;
      longint be;
      bit in_traffic;
      s = svc[slice][service];
      settle(s);
      c_read = longint'(value[15:0]);
      e_read = longint'(value[31:16]);
      backlog_read = longint'(value[63:44]);
      now_tick = tick_at(hi);
      last_read = now_tick - ((now_tick - longint'(value[43:32])) % 4096 + 4096) % 4096;
      in_traffic = (s.last_e >= lo - 2);
      if (!in_traffic) begin
        foreach (s.hyp[i]) candidates.push_back(s.hyp[i]);
      end else begin
        for (int i = 0; i < s.past.size(); i++)
          if (s.past_e[i] <= hi && (i + 1 >= s.past.size() || s.past_e[i + 1] >= lo)) candidates.push_back(s.past[i]);
      end
      matched = 0;
      foreach (candidates[i]) begin
        longint low;
        longint high;
        h = candidates[i];
        rc = rate_of(h.param[15:0]);
        re = rate_of(h.param[31:16]);
        bc = burst_tokens(h.param[39:32]);
        be = burst_tokens(h.param[47:40]);
        if (last_read < h.last_lo) continue;
        low = min2(h.c_lo, min2(bc, h.c_lo + refill(rc, min2(h.last_hi, last_read), last_read)));
        high = max2(h.c_hi, min2(bc, h.c_hi + refill(rc, h.last_lo, last_read)));
        if (c_read < low || c_read > high) continue;
        low = min2(h.e_lo, min2(be, h.e_lo + refill(re, min2(h.last_hi, last_read), last_read)));
        high = max2(h.e_hi, min2(be, h.e_hi + refill(re, h.last_lo, last_read)));
        if (e_read < low || e_read > high) continue;
        matched = 1;
      end
      if (!matched && candidates.size() > 0) begin
        fail($sformatf("BUCKET[%03h] reads C %0d, E %0d, last update %0d (tick %0d); model C %0d..%0d, E %0d..%0d, last update %0d..%0d",
                       slice * 512 + service, c_read, e_read, value[43:32], last_read,
                       candidates[0].c_lo, candidates[0].c_hi, candidates[0].e_lo, candidates[0].e_hi,
                       candidates[0].last_lo, candidates[0].last_hi));
      end
      // the refresh round robin keeps every service within 1,100 ticks; the read is at most a few ticks before its response
      if (now_tick > 1200 && now_tick - last_read > 1100 + 4) begin
        fail($sformatf("BUCKET[%03h] reads last update %0d at tick %0d, older than the refresh bound of 1,100 ticks",
                       slice * 512 + service, value[43:32], now_tick));
        matched = 0;
      end
      // the backlog at the read lies between what was surely added and surely granted around its window
      begin
        longint added_hi;
        longint added_lo;
        longint granted_lo;
        longint upper;
        longint lower;
        added_hi = s.added;
        added_lo = s.added;
        for (int i = s.add_e.size() - 1; i >= 0 && s.add_e[i] >= lo; i--) begin
          added_lo -= s.add_len[i];
          if (s.add_e[i] > hi) added_hi -= s.add_len[i];
        end
        granted_lo = s.granted;
        for (int i = s.grant_cycle.size() - 1; i >= 0 && s.grant_cycle[i] >= lo; i--) granted_lo -= s.grant_bytes[i];
        upper = added_hi - granted_lo;
        lower = added_lo - s.granted - slack(slice, cycle);
        if (backlog_read > upper || backlog_read < lower) begin
          fail($sformatf("BUCKET[%03h] reads backlog %0d, model %0d to %0d", slice * 512 + service, backlog_read, lower, upper));
          matched = 0;
        end
      end
      if (!in_traffic && matched) begin
        h = s.hyp[0];
        h.c_lo = c_read;
        h.c_hi = c_read;
        h.e_lo = e_read;
        h.e_hi = e_read;
        h.last_lo = last_read;
        h.last_hi = last_read;
        h.waiting = 1'b0;
        s.hyp.delete();
        s.hyp.push_back(h);
      end
      return matched;
    endfunction

    // grant rate of one service over the visits [first, last)
    function real mean_interval(int slice, int service, longint first, longint last, output int count);
      longint v_first;
      longint v_last;
      service_state s;
      s = svc[slice][service];
      count = 0;
      v_first = -1;
      v_last = -1;
      foreach (s.visits[i]) begin
        if (s.visits[i] >= first && s.visits[i] < last) begin
          if (v_first < 0) v_first = s.visits[i];
          v_last = s.visits[i];
          count++;
        end
      end
      if (count < 2) return 0.0;
      return real'(v_last - v_first) / real'(count - 1);
    endfunction

    // new entries placed on an empty wheel fill consecutive slots, so the first grants give the order of placement
    function void check_pick_order(int slice, int services[$]);
      service_state s;
      int placed[$];
      longint visit[$];
      longint woken[$];
      longint bound;
      longint earliest;
      longint latest;
      int errors_before;
      int k;

      errors_before = errors;
      foreach (services[i]) begin
        s = svc[slice][services[i]];
        if (s.add_e.size() == 0 || s.visits.size() == 0) begin
          fail($sformatf("pick order: slice %0d service %03h %s", slice, slice * 512 + services[i],
                         (s.add_e.size() == 0) ? "not colored green" : "never granted"));
          return;
        end
        k = placed.size();
        while (k > 0 && visit[k - 1] > s.visits[0]) k--;
        placed.insert(k, services[i]);
        visit.insert(k, s.visits[0]);
        woken.insert(k, s.add_e[0]);
      end

      for (k = 1; k < placed.size(); k++)
        if (visit[k] != visit[k - 1] + 1)
          fail($sformatf("pick order: slice %0d granted new entries %03h and %03h at visits %0d and %0d, and none at the visits between",
                         slice, slice * 512 + placed[k - 1], slice * 512 + placed[k], visit[k - 1], visit[k]));

      // a pick comes two cycles after the one before at the earliest, and never before the picked service woke. A
      // service that woke before that bound and lies between the two picks in round-robin order was passed over
      bound = woken[0];
      earliest = woken[0];
      latest = woken[0];
      for (k = 1; k < placed.size(); k++) begin
        earliest = min2(earliest, woken[k]);
        latest = max2(latest, woken[k]);
        bound = max2(woken[k], bound + 2);
        for (int m = k + 1; m < placed.size(); m++)
          if (woken[m] < bound && (placed[m] - placed[k - 1] + 512) % 512 < (placed[k] - placed[k - 1] + 512) % 512)
            fail($sformatf("pick order: slice %0d placed %03h next after %03h and passed over %03h, waiting since its E in cycle %0d",
                           slice, slice * 512 + placed[k], slice * 512 + placed[k - 1], slice * 512 + placed[m], woken[m]));
      end
      if (errors == errors_before)
        $display("pick order: slice %0d, %0d services woken over %0d cycles, granted in round-robin order at visits %0d to %0d",
                 slice, placed.size(), latest - earliest, visit[0], visit[visit.size() - 1]);
    endfunction
  endclass

endpackage
