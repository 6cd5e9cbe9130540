module pol_service_state (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         event_valid,
  input  logic [8:0]   event_service,
  input  logic         event_accept,
  input  logic         event_empty,
  input  logic         visit_valid,
  input  logic [8:0]   visit_service,
  output logic         visit_drop,
  input  logic         place_valid,
  input  logic [8:0]   place_service,
  output logic [511:0] pending
);

  // NONE 00, PENDING 01, ACTIVE 11, IDLE 10 as {has_entry, has_backlog}
  logic [511:0] has_entry;
  logic [511:0] has_backlog;
  logic [31:0]  accept_high;
  logic [31:0]  empty_high;
  logic [15:0]  event_low;
  logic [31:0]  drop_high;
  logic [15:0]  drop_low;
  logic [31:0]  place_high;
  logic [15:0]  place_low;
  logic [511:0] backlog_set;
  logic [511:0] backlog_clear;
  logic [511:0] entry_set;
  logic [511:0] entry_clear;
  logic         event_on_visit;
  logic         visit_backlog;

  // visit check
  // the event in the write-back register counts, because E made it one cycle before
  assign event_on_visit = event_valid && (event_service == visit_service);
  assign visit_backlog = event_on_visit ? (event_accept || (has_backlog[visit_service] && !event_empty))
                                        : has_backlog[visit_service];
  assign visit_drop = visit_valid && !visit_backlog;

  // service decoders
  // reset drives every clear line and blocks every set line, so the flags need no reset gate of their own
  for (genvar h = 0; h < 32; h++) begin : g_high
    assign accept_high[h] = !reset && event_valid && event_accept && (event_service[8:4] == 5'(h));
    assign empty_high[h] = event_valid && event_empty && (event_service[8:4] == 5'(h));
    assign drop_high[h] = reset || (visit_drop && (visit_service[8:4] == 5'(h)));
    assign place_high[h] = !reset && place_valid && (place_service[8:4] == 5'(h));
  end

  for (genvar l = 0; l < 16; l++) begin : g_low
    assign event_low[l] = event_service[3:0] == 4'(l);
    assign drop_low[l] = reset || (visit_service[3:0] == 4'(l));
    assign place_low[l] = place_service[3:0] == 4'(l);
  end

  // a drop wins over an empty debit at the same edge. an accept never meets a drop, because the check counts it
  for (genvar s = 0; s < 512; s++) begin : g_service
    assign entry_clear[s] = drop_high[s / 16] && drop_low[s % 16];
    assign entry_set[s] = place_high[s / 16] && place_low[s % 16];
    assign backlog_set[s] = accept_high[s / 16] && event_low[s % 16];
    assign backlog_clear[s] = entry_clear[s] || (empty_high[s / 16] && event_low[s % 16]);
  end

  always_ff @(posedge core_clk) begin
    has_entry <= entry_set | (has_entry & ~entry_clear);
    has_backlog <= backlog_set | (has_backlog & ~backlog_clear);
  end

  assign pending = has_backlog & ~has_entry;

endmodule
