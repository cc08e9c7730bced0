# ===========================================================================
# erratum_test.mk : directed test and bench of the register erratum
# ===========================================================================
# The test runs on the patched copy of the RTL, which erratum-copy makes in
# metal.mk, and on a top netlist given by ERRATUM_NETLIST. It must fail on
# the RTL as it stands in rtl/ and on revision B's netlist, and there on the
# writes that clear ERROR alone.
ERRATUM_TEST_BUILD := $(BUILD)/erratum_test
ERRATUM_TEST_COPY  := $(BUILD)/erratum
ERRATUM_TEST_RTL   := rtl/lib/refit_pkg.sv $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
                      $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                      $(sort $(wildcard tb/models/*.sv))
ERRATUM_TEST_BENCH := tb/axil_master.sv tests/erratum/ack_error_tb.sv

ERRATUM_NETLIST       ?= $(BUILD)/bvh_refit_8533b_metal/6_final.v
ERRATUM_SLICE_NETLIST ?= $(BUILD)/refit_slice_8533b/6_final.v
ERRATUM_FAULT_NETLIST ?= $(BUILD)/bvh_refit_8533b/6_final.v

.PHONY: erratum-test erratum-test-fault erratum-test-netlist erratum-test-netlist-fault erratum-bench

# $(call erratum_run,NAME,FILE_LIST) runs the test from a file list into
# NAME.log and shows its findings; rc holds the simulator's exit code
erratum_run = mkdir -p $(ERRATUM_TEST_BUILD); \
	printf '%s\n' $(2) > $(ERRATUM_TEST_BUILD)/$(1).f; \
	start=$$(date +%s); rc=0; \
	$(SIMULATE) -f $(ERRATUM_TEST_BUILD)/$(1).f --top ack_error_tb > $(ERRATUM_TEST_BUILD)/$(1).log 2>&1 || rc=$$?; \
	grep -E '^(ERROR|ack error test|ERRATUM)' $(ERRATUM_TEST_BUILD)/$(1).log | cut -c1-200 || true; \
	echo "$(1): exit $$rc, $$(( $$(date +%s) - start )) s"

# A run passes with exit 0 and ERRATUM PASS as its last line of its own.
erratum_passed = [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $(ERRATUM_TEST_BUILD)/$(1).log | tail -n 1)" = "ERRATUM PASS" ]

# A run fails as the erratum alone makes it fail when every error line is
# an ACK while idle that left ERROR set, two lines for each such ACK.
erratum_failed_on_ack = log=$(ERRATUM_TEST_BUILD)/$(1).log; \
	acks=$$(sed -n -E 's/^ack error test: ([0-9]+) ACK writes while idle.*/\1/p' $$log); \
	errors=$$(grep -c '^ERROR' $$log); \
	idle=$$(grep -c -E '^ERROR .*(ERROR cleared by ACK while idle: STATUS|with 0 falls after ACK while idle)' $$log); \
	[ $$rc -ne 0 ] && grep -q '^ERRATUM FAIL$$' $$log && [ -n "$$acks" ] && [ $$acks -gt 0 ] && \
	[ $$errors -eq $$idle ] && [ $$idle -eq $$(( 2 * acks )) ]

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------
# The other benches also run in Verilator, so the test is linted there too.
erratum-test: $(ERRATUM_TEST_COPY)/patched
	@mkdir -p $(ERRATUM_TEST_BUILD)
	@printf '%s\n' $(addprefix $(ERRATUM_TEST_COPY)/,$(ERRATUM_TEST_RTL) $(ERRATUM_TEST_BENCH)) > $(ERRATUM_TEST_BUILD)/lint.f
	@$(call run_logged,$(ERRATUM_TEST_BUILD)/lint.log,\
	  verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ack_error_tb -f $(ERRATUM_TEST_BUILD)/lint.f)
	@$(call erratum_run,rtl_patched,$(addprefix $(ERRATUM_TEST_COPY)/,$(ERRATUM_TEST_RTL) $(ERRATUM_TEST_BENCH))); \
	$(call erratum_passed,rtl_patched)

# the register block as it stands in rtl/, without the change
erratum-test-fault:
	@$(call erratum_run,rtl_unpatched,$(ERRATUM_TEST_RTL) $(ERRATUM_TEST_BENCH)); \
	$(call erratum_failed_on_ack,rtl_unpatched) || { echo "not caught: register block without the change"; exit 1; }

# ---------------------------------------------------------------------------
# Top netlists
# ---------------------------------------------------------------------------
# The top's netlist holds the six slices as instances of the slice's own
# netlist. Both are read without their physical cells, with the kit's cells
# modelled from their Liberty functions and the project's model of the clock
# gate under each gate's name, and run in four states from unknown contents.
$(ERRATUM_TEST_BUILD)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)/logs
	$(call run_logged,$(@D)/logs/cells.log,\
	  yosys -q -p '$(foreach file,$^,read_liberty -ignore_miss_func $(file); )write_verilog -noattr $@')

# $(call erratum_netlists,NAME,TOP_NETLIST) copies both netlists into NAME/
# and writes the clock gate models that they name
erratum_netlists = folder=$(ERRATUM_TEST_BUILD)/$(1); mkdir -p $$folder/logs; \
	for netlist in $(2) $(ERRATUM_SLICE_NETLIST); do \
	  test -s $$netlist || { echo "FAIL erratum test: no netlist at $$netlist"; exit 1; }; \
	done; \
	$(call run_logged,$$folder/logs/bvh_refit.log,tclsh checks/scan_netlist.tcl $(2) $$folder/bvh_refit.v); \
	$(call run_logged,$$folder/logs/refit_slice.log,\
	  tclsh checks/scan_netlist.tcl $(ERRATUM_SLICE_NETLIST) $$folder/refit_slice.v); \
	model=$$(basename $(SCAN_GATE) .sv); \
	for gate in $$(grep -h -o -E '^\s*ICG\S+' $$folder/bvh_refit.v $$folder/refit_slice.v | sort -u); do \
	  if [ $$gate != $$model ]; then sed "s/$$model/$$gate/g" $(SCAN_GATE); fi; \
	done > $$folder/clock_gates.sv

erratum_gate_files = $(ERRATUM_TEST_BUILD)/cells.v $(ERRATUM_TEST_BUILD)/$(1)/clock_gates.sv \
                     $(ERRATUM_TEST_BUILD)/$(1)/bvh_refit.v $(ERRATUM_TEST_BUILD)/$(1)/refit_slice.v \
                     $(SCAN_MODELS) $(ERRATUM_TEST_BENCH)

erratum-test-netlist: $(ERRATUM_TEST_BUILD)/cells.v
	@echo "top netlist $(ERRATUM_NETLIST), slice netlist $(ERRATUM_SLICE_NETLIST)"
	@$(call erratum_netlists,netlist,$(ERRATUM_NETLIST)); \
	$(call erratum_run,netlist,$(call erratum_gate_files,netlist)); \
	$(call erratum_passed,netlist)

erratum-test-netlist-fault: $(ERRATUM_TEST_BUILD)/cells.v
	@echo "top netlist $(ERRATUM_FAULT_NETLIST), slice netlist $(ERRATUM_SLICE_NETLIST)"
	@$(call erratum_netlists,revision_b,$(ERRATUM_FAULT_NETLIST)); \
	$(call erratum_run,revision_b,$(call erratum_gate_files,revision_b)); \
	$(call erratum_failed_on_ack,revision_b) || { echo "not caught: revision B's netlist"; exit 1; }

# ---------------------------------------------------------------------------
# Whole top bench on the patched copy
# ---------------------------------------------------------------------------
# The runs of bench-top, with the bench's and model's changed expectations.
ERRATUM_BENCH := $(ERRATUM_TEST_BUILD)/bench

$(ERRATUM_BENCH)/Vbvh_refit_tb: $(ERRATUM_TEST_COPY)/patched
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(ERRATUM_TEST_COPY)/,$(TOP_BENCH_FILES)) > $(@D)/top.f
	$(VERILATE) --top-module bvh_refit_tb -f $(@D)/top.f -Mdir $(@D) -o Vbvh_refit_tb > $(@D)/build.log 2>&1 || \
	  (tail -20 $(@D)/build.log; exit 1)

erratum-bench: $(ERRATUM_BENCH)/Vbvh_refit_tb
	$(call run_all,$(ERRATUM_BENCH)/Vbvh_refit_tb,$(TOP_RUNS),$(ERRATUM_BENCH)/runs,BENCH PASS)
