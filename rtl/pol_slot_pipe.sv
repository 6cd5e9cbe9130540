module pol_slot_pipe (
  input  logic       core_clk,
  input  logic [7:0] slot_pulse,
  output logic [7:0] slice_slot_pulse
);

  logic [7:0] slot_stage;

  // no reset: the slice reset pipeline has the same two registers, so a pulse
  // sampled while the top is in reset reaches a slice that is still in reset
  always_ff @(posedge core_clk) begin
    slot_stage <= slot_pulse;
    slice_slot_pulse <= slot_stage;
  end

endmodule
