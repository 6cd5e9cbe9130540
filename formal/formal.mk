PYTHON ?= python3
SBY ?= sby

FORMAL_DIR := build/formal

.PHONY: formal formal-bad

SLICE_SOURCES := rtl/pol_priority_pkg.sv rtl/clock_gate.sv rtl/sram_1r1w_128x64.sv rtl/sram_sp_256x64.sv \
  rtl/pol_desc_fifo.sv rtl/pol_op_arbiter.sv rtl/pol_refill.sv rtl/pol_bucket_decide.sv rtl/pol_bucket_pipe.sv \
  rtl/pol_slice_regs.sv rtl/pol_mem_clear.sv rtl/pol_wheel_search.sv rtl/pol_wheel_visit.sv \
  rtl/pol_service_state.sv rtl/pol_pending_pick.sv rtl/pol_calendar.sv rtl/pol_grant_stage.sv rtl/pol_slice.sv

# proofs, and the runs that must be refuted
FORMAL_PROOFS := $(patsubst %,$(FORMAL_DIR)/mem_clear_%/PASS,proof reach) \
  $(patsubst %,$(FORMAL_DIR)/clear_reach_%/PASS,idle param both) \
  $(patsubst %,$(FORMAL_DIR)/reg_master_%/PASS,proof8 proof6) \
  $(FORMAL_DIR)/register_latency_proof/PASS \
  $(FORMAL_DIR)/op_arbiter_proof/PASS

FORMAL_REFUTED := $(patsubst %,$(FORMAL_DIR)/mem_clear_%/FAIL,state_bit0 enables_bit0 groups_bit2 once_bit0 \
  contents_bit0) \
  $(patsubst %,$(FORMAL_DIR)/clear_reach_%/FAIL,idle_hold param_hold both_data param_read) \
  $(patsubst %,$(FORMAL_DIR)/reg_master_%/FAIL,short_reset slow_slice busy) \
  $(FORMAL_DIR)/register_latency_clearing/FAIL \
  $(patsubst %,$(FORMAL_DIR)/op_arbiter_%/FAIL,run refresh)

formal: $(FORMAL_PROOFS)

formal-bad: $(FORMAL_REFUTED)

# mutants and leaks, written from the RTL
$(FORMAL_DIR)/pol_mem_clear_bit%.sv: rtl/pol_mem_clear.sv formal/mutate.py
	@mkdir -p $(@D)
	$(PYTHON) formal/mutate.py mem_clear --bit $* $< $@

$(FORMAL_DIR)/pol_reg_master_%.sv: rtl/pol_reg_master.sv formal/mutate.py
	@mkdir -p $(@D)
	$(PYTHON) formal/mutate.py reg_master --never-set $* $< $@

$(FORMAL_DIR)/pol_calendar_leak.sv: rtl/pol_calendar.sv formal/mutate.py
	@mkdir -p $(@D)
	$(PYTHON) formal/mutate.py calendar $< $@

$(FORMAL_DIR)/pol_bucket_pipe_%.sv: rtl/pol_bucket_pipe.sv formal/mutate.py
	@mkdir -p $(@D)
	$(PYTHON) formal/mutate.py bucket_pipe --leak $* $< $@

# one work folder per task, whose marker file is the outcome that the task expects. sby exits non-zero
# on any other outcome, a timeout or an error among them.
MEM_CLEAR_INPUTS := formal/mem_clear.sby formal/mem_clear_check.sv rtl/pol_mem_clear.sv \
  $(patsubst %,$(FORMAL_DIR)/pol_mem_clear_bit%.sv,0 1 2)

$(FORMAL_DIR)/mem_clear_%/PASS $(FORMAL_DIR)/mem_clear_%/FAIL: $(MEM_CLEAR_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/mem_clear_$* formal/mem_clear.sby $*

CLEAR_REACH_INPUTS := formal/clear_reach.sby formal/boxes.sv $(SLICE_SOURCES) $(FORMAL_DIR)/pol_calendar_leak.sv \
  $(FORMAL_DIR)/pol_bucket_pipe_data.sv $(FORMAL_DIR)/pol_bucket_pipe_read.sv

$(FORMAL_DIR)/clear_reach_%/PASS $(FORMAL_DIR)/clear_reach_%/FAIL: $(CLEAR_REACH_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/clear_reach_$* formal/clear_reach.sby $*

REG_MASTER_INPUTS := formal/reg_master.sby formal/reg_master_check.sv rtl/pol_reset.sv rtl/reset_sync.sv \
  rtl/pol_reg_master.sv $(FORMAL_DIR)/pol_reg_master_discard.sv $(FORMAL_DIR)/pol_reg_master_busy.sv

$(FORMAL_DIR)/reg_master_%/PASS $(FORMAL_DIR)/reg_master_%/FAIL: $(REG_MASTER_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/reg_master_$* formal/reg_master.sby $*

REGISTER_LATENCY_INPUTS := formal/register_latency.sby formal/register_latency_check.sv formal/boxes.sv \
  $(SLICE_SOURCES)

$(FORMAL_DIR)/register_latency_%/PASS $(FORMAL_DIR)/register_latency_%/FAIL: $(REGISTER_LATENCY_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/register_latency_$* formal/register_latency.sby $*

OP_ARBITER_INPUTS := formal/op_arbiter.sby formal/op_arbiter_check.sv rtl/pol_op_arbiter.sv

$(FORMAL_DIR)/op_arbiter_%/PASS $(FORMAL_DIR)/op_arbiter_%/FAIL: $(OP_ARBITER_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/op_arbiter_$* formal/op_arbiter.sby $*

# slice mutant 110, the descriptor FIFO's desc_ready reset to 1: the FIFO against its mutant, and the top's window
# in which no descriptor reaches the slice
DESC_READY_PROOFS := $(patsubst %,$(FORMAL_DIR)/desc_ready_%/PASS,fifo window8 window6)
DESC_READY_REFUTED := $(patsubst %,$(FORMAL_DIR)/desc_ready_%/FAIL,fifo_late window_late)

formal: $(DESC_READY_PROOFS)

formal-bad: $(DESC_READY_REFUTED)

$(FORMAL_DIR)/pol_desc_fifo_ready.sv: rtl/pol_desc_fifo.sv
	@mkdir -p $(@D)
	sed -e 's/^module pol_desc_fifo /module pol_desc_fifo_mutant /' -e "s/desc_ready <= 1'b0;/desc_ready <= 1'b1;/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2
	mv $@.new $@

DESC_READY_INPUTS := formal/desc_ready.sby formal/desc_ready_fifo_check.sv formal/desc_ready_window_check.sv \
  formal/boxes.sv $(SLICE_SOURCES) rtl/reset_sync.sv rtl/pol_reset.sv rtl/pol_input_stage.sv rtl/pol_rr_allocator.sv \
  rtl/pol_crossbar.sv rtl/pol_reg_master.sv $(FORMAL_DIR)/pol_desc_fifo_ready.sv

$(FORMAL_DIR)/desc_ready_%/PASS $(FORMAL_DIR)/desc_ready_%/FAIL: $(DESC_READY_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/desc_ready_$* formal/desc_ready.sby $*

# a reset of one domain at the first edge of the other, where every flop that the other domain's reset synchronizer
# reaches through logic may load its old or its new input; refuted with that reset taken unsampled
CROSSING_RESET_PROOFS := $(patsubst %,$(FORMAL_DIR)/crossing_reset_%/PASS,request_proof response_proof)
CROSSING_RESET_REFUTED := $(patsubst %,$(FORMAL_DIR)/crossing_reset_%/FAIL,request_unsampled response_unsampled)

formal: $(CROSSING_RESET_PROOFS)

formal-bad: $(CROSSING_RESET_REFUTED)

$(FORMAL_DIR)/pol_reset_unsampled.sv: rtl/pol_reset.sv
	@mkdir -p $(@D)
	sed -e 's/test_mode ? !core_ring_sync_n : core_ring_sampled/!core_ring_sync_n/' \
	  -e 's/(test_mode ? !ring_core_sync_n : ring_core_sampled)/!ring_core_sync_n/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2
	mv $@.new $@

CROSSING_RESET_INPUTS := formal/crossing_reset.sby formal/torn.tcl formal/torn_dff.v formal/request_reset_dut.sv \
  formal/request_reset_check.sv formal/response_reset_dut.sv formal/response_reset_check.sv rtl/sync_2ff.sv \
  rtl/reset_sync.sv rtl/pol_reset.sv rtl/pol_async_fifo.sv rtl/pol_reg_master.sv rtl/pol_ring_ctrl.sv \
  $(FORMAL_DIR)/pol_reset_unsampled.sv

$(FORMAL_DIR)/crossing_reset_%/PASS $(FORMAL_DIR)/crossing_reset_%/FAIL: $(CROSSING_RESET_INPUTS)
	$(SBY) -f -d $(FORMAL_DIR)/crossing_reset_$* formal/crossing_reset.sby $*
