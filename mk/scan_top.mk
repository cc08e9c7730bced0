# ===========================================================================
# scan_top.mk : scan shift through the top's final netlists
# ===========================================================================
# The top's netlist holds the six slices as instances of the slice's own
# final netlist. Both are read without their physical cells, with the kit's
# cells modelled from their Liberty functions and the project's model of the
# clock gate under each gate's name. The chains are first traced in the
# netlists, which gives each chain's length and polarity. They are then
# shifted in two simulations, one two-state from random flop contents
# (Verilator) and one four-state from unknown contents, and each must show
# every bit at scan_out after exactly the traced number of edges of the
# chain's clock. lite_clk runs at half the rate of clk, as the unit's
# clocking has it, so that a flop of the wrong clock on a chain shows as a
# wrong bit.
SCAN_TOP_BUILD   ?= $(BUILD)/checks$(GRADE_TAG)/scan_top
SCAN_TOP_NETLIST ?= $(BUILD)/bvh_refit$(GRADE_SUFFIX)/6_final.v
SCAN_TOP_BLOCK   ?= $(BUILD)/refit_slice$(GRADE_SUFFIX)/6_final.v

# the chain plan: 0 to 11 through every slice in order, 12 to 14 dealt
# evenly among the top's core clock flops, 15 on its lite clock
SCAN_TOP_PLAN := --through 0-11 --balanced 12-14 --clock clk=0-14 --clock lite_clk=15

SCAN_TOP_CHAINS   = python3 checks/scan_chains.py --liberty "$(CELL_LIBERTY)" \
                    --block $(SCAN_TOP_BUILD)/refit_slice.v
SCAN_TOP_VERILATE = verilator --cc --exe --main --timing --hierarchical -j $(THREADS) --timescale 1ns/1ps \
                    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

.PHONY: scan-shift-top scan-shift-top-fault
.PRECIOUS: $(SCAN_TOP_BUILD)/%/bvh_refit.v $(SCAN_TOP_BUILD)/%/obj/scan_shift

# ---------------------------------------------------------------------------
# Netlist copies
# ---------------------------------------------------------------------------
# The stamp holds the hash of both netlists, so that copies and builds are
# redone for new content only.
$(SCAN_TOP_BUILD)/netlists.stamp: $(wildcard $(SCAN_TOP_NETLIST) $(SCAN_TOP_BLOCK)) FORCE
	@for netlist in $(SCAN_TOP_NETLIST) $(SCAN_TOP_BLOCK); do \
	  test -s $$netlist || { echo "FAIL scan shift top: no netlist at $$netlist"; exit 1; }; \
	done
	$(content_stamp)

$(SCAN_TOP_BUILD)/refit_slice.v: $(SCAN_TOP_BUILD)/netlists.stamp checks/scan_netlist.tcl
	$(call run_logged,$(SCAN_TOP_BUILD)/logs/refit_slice.log,tclsh checks/scan_netlist.tcl $(SCAN_TOP_BLOCK) $@)

$(SCAN_TOP_BUILD)/good/bvh_refit.v: $(SCAN_TOP_BUILD)/netlists.stamp checks/scan_netlist.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(SCAN_TOP_BUILD)/logs/bvh_refit.log,tclsh checks/scan_netlist.tcl $(SCAN_TOP_NETLIST) $@)

# The faulty copy swaps the scan inputs of a flop in the middle of chain 12
# and one a third along chain 13, so that each ends at the other's output,
# and leaves open the scan input of a flop in the middle of chain 14.
$(SCAN_TOP_BUILD)/faulty/bvh_refit.v: $(SCAN_TOP_BUILD)/good/bvh_refit.v $(SCAN_TOP_BUILD)/refit_slice.v \
                                      checks/scan_chains.py
	@mkdir -p $(@D)
	$(call run_logged,$(SCAN_TOP_BUILD)/logs/faulty.log,\
	  $(SCAN_TOP_CHAINS) plant --top $< --cross 12 13 --cut 14 --copy $@)

# ---------------------------------------------------------------------------
# Cell models and builds
# ---------------------------------------------------------------------------
$(SCAN_TOP_BUILD)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)/logs
	$(call run_logged,$(SCAN_TOP_BUILD)/logs/cells.log,\
	  yosys -q -p '$(foreach file,$^,read_liberty -ignore_miss_func $(file); )write_verilog -noattr $@')

$(SCAN_TOP_BUILD)/clock_gates.sv: $(SCAN_TOP_BUILD)/good/bvh_refit.v $(SCAN_TOP_BUILD)/refit_slice.v $(SCAN_GATE)
	@model=$$(basename $(SCAN_GATE) .sv); \
	for gate in $$(grep -h -o -E '^\s*ICG\S+' $(filter %.v,$^) | sort -u); do \
	  if [ $$gate != $$model ]; then sed "s/$$model/$$gate/g" $(SCAN_GATE); fi; \
	done > $@

SCAN_TOP_FILES = $(SCAN_TOP_BUILD)/cells.v $(SCAN_TOP_BUILD)/clock_gates.sv $(SCAN_TOP_BUILD)/$(1)/bvh_refit.v \
                 $(SCAN_TOP_BUILD)/refit_slice.v $(SCAN_MODELS) checks/scan_shift_top_tb.sv

# Verilation runs the slice's block first and the top after it. The C++
# build is left to a second step, because the generated build rule would
# start the slice's verilation twice at once.
$(SCAN_TOP_BUILD)/%/obj/scan_shift: $(call SCAN_TOP_FILES,%) checks/scan_shift_top.vlt
	@rm -rf $(@D)
	@start=$$(date +%s); \
	$(call run_logged,$(SCAN_TOP_BUILD)/$*/verilate.log,\
	  $(SCAN_TOP_VERILATE) --top-module scan_shift_top_tb -Mdir $(@D) -o scan_shift \
	    checks/scan_shift_top.vlt $(call SCAN_TOP_FILES,$*)); \
	$(call run_logged,$(SCAN_TOP_BUILD)/$*/build.log,\
	  make -j $(THREADS) -C $(@D) -f Vscan_shift_top_tb_hier.mk hier_build); \
	echo "build $* $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Trace and shift
# ---------------------------------------------------------------------------
# $(call scan_shift_top,VARIANT) traces the chains of a copy, then shifts
# them with the traced lengths in both simulations. It shows the trace and
# every simulated chain that fails, and leaves the verdicts in trace,
# twostate and fourstate.
scan_shift_top = folder=$(SCAN_TOP_BUILD)/$(1); rm -f $$folder/chains.args; trace=0; \
	$(SCAN_TOP_CHAINS) trace --top $$folder/bvh_refit.v $(SCAN_TOP_PLAN) --arguments $$folder/chains.args \
	  > $$folder/trace.log 2>&1 || trace=1; \
	grep -E '^(chain|FAIL|scan flops|TRACE)' $$folder/trace.log || true; \
	arguments=$$(cat $$folder/chains.args 2>/dev/null || true); \
	start=$$(date +%s); \
	$$folder/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+1 $$arguments > $$folder/twostate.log 2>&1 || true; \
	twostate=$$(grep -E '^SCAN (PASS|FAIL)' $$folder/twostate.log | tail -n 1 || true); \
	grep -E '^(chain [0-9]+: [^0-9]|chains)' $$folder/twostate.log | sed 's/^/  two-state /' || true; \
	echo "$${twostate:-SCAN FAIL: no verdict} two-state, $$(( $$(date +%s) - start )) s"; \
	printf '%s\n' $(call SCAN_TOP_FILES,$(1)) > $$folder/fourstate.f; \
	start=$$(date +%s); \
	$(SIMULATE) -f $$folder/fourstate.f --top scan_shift_top_tb --seed 1 $$arguments \
	  > $$folder/fourstate.log 2>&1 || true; \
	fourstate=$$(grep -E '^SCAN (PASS|FAIL)' $$folder/fourstate.log | tail -n 1 || true); \
	grep -E '^(chain [0-9]+: [^0-9]|chains)' $$folder/fourstate.log | sed 's/^/  four-state /' || true; \
	echo "$${fourstate:-SCAN FAIL: no verdict} four-state, $$(( $$(date +%s) - start )) s"

scan-shift-top: $(SCAN_TOP_BUILD)/good/obj/scan_shift
	@$(call scan_shift_top,good); \
	[ $$trace -eq 0 ] && [ "$$twostate" = "SCAN PASS" ] && [ "$$fourstate" = "SCAN PASS" ]

# The faulty copy must fail the trace and both simulations on exactly the
# three planted chains, and a missing netlist must stop the check.
scan_top_traced  = grep -c -E -e '^FAIL chain 12: ends at scan_out\[13\]' -e '^FAIL chain 13: ends at scan_out\[12\]' \
                     -e '^FAIL chain 14: stops after' -e '^FAIL chains 12-14: uneven lengths' \
                     -e '^FAIL [0-9]+ scan flops on no chain' $(1)
scan_top_shifted = grep -c -E -e '^chain 12: scan_out\[12\] carries scan_in\[13\]' \
                     -e '^chain 13: scan_out\[13\] carries scan_in\[12\]' \
                     -e '^chain 14: scan_out\[14\] follows no scan input' $(1)

scan-shift-top-fault: $(SCAN_TOP_BUILD)/faulty/obj/scan_shift
	@$(call scan_shift_top,faulty); \
	status=0; \
	[ $$trace -ne 0 ] && [ "$$twostate" = "SCAN FAIL" ] && [ "$$fourstate" = "SCAN FAIL" ] || \
	  { echo "not caught: faulty chains"; status=1; }; \
	[ $$(grep -c '^FAIL' $$folder/trace.log) -eq 5 ] && \
	[ $$($(call scan_top_traced,$$folder/trace.log)) -eq 5 ] && \
	[ $$($(call scan_top_shifted,$$folder/twostate.log)) -eq 3 ] && \
	[ $$($(call scan_top_shifted,$$folder/fourstate.log)) -eq 3 ] && \
	grep -q '^chain 14: scan_out\[14\] unknown' $$folder/fourstate.log && \
	[ $$(grep -c -E '^chain [0-9]+: [0-9]+ flops' $$folder/twostate.log) -eq 13 ] && \
	[ $$(grep -c -E '^chain [0-9]+: [0-9]+ flops' $$folder/fourstate.log) -eq 13 ] || \
	  { echo "not caught as planted: faulty chains"; status=1; }; \
	if $(MAKE) --no-print-directory $(SCAN_TOP_BUILD)/netlists.stamp \
	     SCAN_TOP_NETLIST=$(SCAN_TOP_BUILD)/missing/6_final.v > $(SCAN_TOP_BUILD)/missing.log 2>&1; then \
	  echo "not caught: missing netlist"; status=1; \
	fi; \
	grep '^FAIL' $(SCAN_TOP_BUILD)/missing.log || { echo "not caught as planted: missing netlist"; status=1; }; \
	exit $$status
