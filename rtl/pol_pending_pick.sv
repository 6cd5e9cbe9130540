module pol_pending_pick
  import pol_priority_pkg::*;
(
  input  logic         core_clk,
  input  logic         reset,
  input  logic [511:0] pending,
  input  logic         take,
  output logic         pick_valid,
  output logic [8:0]   pick_service
);

  logic [31:0][15:0] pending_group;
  logic [4:0]   last_group;
  logic [31:0]  group_above;
  logic [31:0]  group_at;
  logic [31:1]  group_at_upper;
  logic [15:0]  last_group_pending;
  logic [15:0]  index_above;
  logic [31:0]  pending_any;
  logic [31:0][3:0] pending_index;
  logic [31:0]  above_any;
  logic [31:0]  above_first;
  logic [31:0]  pending_first;
  logic         later_any;
  logic [3:0]   later_index;
  logic [8:0]   above_service;
  logic [8:0]   first_service;
  logic [8:0]   chosen_service;

  assign pending_group = pending;

  // the last group, decoded: group_above[1] is set exactly when the last group is group 0, which is what
  // group_at[0] says, so one register holds both (synthesis merges them)
  assign group_at = {group_at_upper, group_above[1]};

  // first pending service of each group
  for (genvar g = 0; g < 32; g++) begin : g_group
    assign {pending_any[g], pending_index[g]} = first_set_16(pending_group[g]);
  end

  // round robin from the service after the last one taken
  // the last service is kept decoded, so the pick starts from flops
  always_comb begin
    last_group_pending = 16'd0;
    for (int g = 0; g < 32; g++) begin
      last_group_pending = last_group_pending | ({16{group_at[g]}} & pending_group[g]);
    end
  end

  assign {later_any, later_index} = first_set_16(last_group_pending & index_above);
  assign above_any = pending_any & group_above;
  assign above_first = first_one_32(above_any);
  assign pending_first = first_one_32(pending_any);
  assign above_service = group_pick(above_first, pending_index);
  assign first_service = group_pick(pending_first, pending_index);

  always_comb begin
    if (later_any) begin
      chosen_service = {last_group, later_index};
    end else if (|above_any) begin
      chosen_service = above_service;
    end else begin
      chosen_service = first_service;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_service <= 9'd0;
      last_group <= 5'd31;
      group_at_upper <= 31'h40000000;
      group_above <= 32'h00000000;
      index_above <= 16'h0000;
    end else begin
      pick_valid <= |pending_any;
      pick_service <= chosen_service;
      if (take) begin
        last_group <= pick_service[8:4];
        group_at_upper <= 31'(32'h00000001 << pick_service[8:4] >> 1);
        group_above <= 32'hfffffffe << pick_service[8:4];
        index_above <= 16'hfffe << pick_service[3:0];
      end
    end
  end

endmodule
