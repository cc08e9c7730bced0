# ===========================================================================
# replay.mk : order of replays and crossbar arrivals
# ===========================================================================
REPLAY_BUILD   := $(BUILD)/replay
REPLAY_FILES   := rtl/lib/refit_pkg.sv $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
                  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard tb/models/*.sv)) \
                  tests/replay/replay_order_tb.sv
REPLAY_SWAPPED := $(REPLAY_BUILD)/swapped/node_update.sv
REPLAY_NO_HOLD := $(REPLAY_BUILD)/no_hold/node_update.sv
REPLAY_HOLDS   := $(REPLAY_BUILD)/replay_holds/node_update.sv

# the specification's wait, less one cycle
REPLAY_SHORT_LIMIT := 7

.PHONY: replay-order replay-order-fault

# $(call replay_run,NAME,FILES,PLUSARGS) runs the test into NAME.log and
# shows its rounds and verdict
replay_run = printf '%s\n' $(2) > $(REPLAY_BUILD)/$(1).f; \
	run=0; $(SIMULATE) -f $(REPLAY_BUILD)/$(1).f --top replay_order_tb $(3) > $(REPLAY_BUILD)/$(1).log 2>&1 || run=$$?; \
	grep -E '^(setup|ROUND|STALL|ERROR|REPLAY)' $(REPLAY_BUILD)/$(1).log || true

# The other benches also run in Verilator, so the test is linted there too.
replay-order:
	@mkdir -p $(REPLAY_BUILD)
	@printf '%s\n' $(REPLAY_FILES) > $(REPLAY_BUILD)/lint.f
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module replay_order_tb -f $(REPLAY_BUILD)/lint.f
	@$(call replay_run,good,$(REPLAY_FILES),); \
	[ $$run -eq 0 ] && grep -q '^REPLAY PASS$$' $(REPLAY_BUILD)/good.log

# Four planted faults, each of which the test must fail: a crossbar
# arrival put ahead of a replay in a copy of the node update, a copy whose
# merge stage holds nothing back behind an arrival with an error, a copy
# whose merge stage holds back the operation behind a replay too, and a
# wait limit one cycle short of the specification's.
replay-order-fault:
	@mkdir -p $(dir $(REPLAY_SWAPPED)) $(dir $(REPLAY_NO_HOLD)) $(dir $(REPLAY_HOLDS))
	@sed 's/^\( *assign take_replay *= .*completion_room\);$$/\1 \&\& !(arrival_in_valid \&\& record_room);/' \
	  rtl/slice/node_update.sv > $(REPLAY_SWAPPED)
	@[ $$(diff rtl/slice/node_update.sv $(REPLAY_SWAPPED) | grep -c '^<') -eq 1 ] || { echo "fault not planted"; exit 1; }
	@sed '/^ *assign slot_free *=/s/merge_op_q != OP_REPLAY);$$/merge_op_q != OP_REPLAY \&\& !arrival_error);/' \
	  rtl/slice/node_update.sv > $(REPLAY_NO_HOLD)
	@[ $$(diff rtl/slice/node_update.sv $(REPLAY_NO_HOLD) | grep -c '^<') -eq 1 ] || { echo "fault not planted"; exit 1; }
	@sed '/^ *assign slot_free *=/s/merge_op_q != OP_REPLAY);$$/1'\''b1);/' \
	  rtl/slice/node_update.sv > $(REPLAY_HOLDS)
	@[ $$(diff rtl/slice/node_update.sv $(REPLAY_HOLDS) | grep -c '^<') -eq 1 ] || { echo "fault not planted"; exit 1; }
	@status=0; \
	$(call replay_run,swapped,$(subst rtl/slice/node_update.sv,$(REPLAY_SWAPPED),$(REPLAY_FILES)),); \
	{ [ $$run -ne 0 ] && grep -q '^REPLAY FAIL$$' $(REPLAY_BUILD)/swapped.log \
	  && grep -q 'no replay entered ahead' $(REPLAY_BUILD)/swapped.log; } || { echo "not caught: swapped priority"; status=1; }; \
	$(call replay_run,no_hold,$(subst rtl/slice/node_update.sv,$(REPLAY_NO_HOLD),$(REPLAY_FILES)),); \
	{ [ $$run -ne 0 ] && grep -q '^REPLAY FAIL$$' $(REPLAY_BUILD)/no_hold.log \
	  && grep -q 'waited 0 cycles behind an arrival with error 2' $(REPLAY_BUILD)/no_hold.log; } \
	  || { echo "not caught: no hold behind an error"; status=1; }; \
	$(call replay_run,replay_holds,$(subst rtl/slice/node_update.sv,$(REPLAY_HOLDS),$(REPLAY_FILES)),); \
	{ [ $$run -ne 0 ] && grep -q '^REPLAY FAIL$$' $(REPLAY_BUILD)/replay_holds.log \
	  && grep -q 'waited 1 cycles behind a replay in the merge stage' $(REPLAY_BUILD)/replay_holds.log; } \
	  || { echo "not caught: hold behind a replay"; status=1; }; \
	$(call replay_run,short_limit,$(REPLAY_FILES),+wait_limit=$(REPLAY_SHORT_LIMIT)); \
	{ [ $$run -ne 0 ] && grep -q '^REPLAY FAIL$$' $(REPLAY_BUILD)/short_limit.log \
	  && grep -q 'replays, limit $(REPLAY_SHORT_LIMIT) ' $(REPLAY_BUILD)/short_limit.log; } || { echo "not caught: short limit"; status=1; }; \
	exit $$status
