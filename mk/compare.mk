# ===========================================================================
# compare.mk : build files against those of an earlier build
# ===========================================================================
COMPARE_FAULT := $(BUILD)/compare_fault

.PHONY: compare-release compare-release-fault

# ---------------------------------------------------------------------------
# Comparison with an earlier build
# ---------------------------------------------------------------------------
# REFERENCE is the build folder of an earlier commit. A GDS written before its
# time stamps were fixed differs in those alone, which STAMPS_MAY_DIFFER=1
# lets pass.
# COMPARED names the configurations, the base's and the next stepping's
# where it is empty.
COMPARED ?=

compare-release:
	@test -n "$(REFERENCE)" || { echo "FAIL compare-release: give REFERENCE=FOLDER"; exit 1; }
	python3 checks/compare_builds.py --build $(BUILD) --reference $(REFERENCE) \
	  $(if $(STAMPS_MAY_DIFFER),--stamps-may-differ) $(foreach name,$(COMPARED),--configuration $(name))

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# $(call flip_byte,FILE,OFFSET) inverts the lowest bit of one byte in place
flip_byte = python3 -c 'import sys; f = open(sys.argv[1], "r+b"); f.seek(int(sys.argv[2])); \
	b = f.read(1); f.seek(int(sys.argv[2])); f.write(bytes([b[0] ^ 1]))' $(1) $(2)

# $(call compare_run,REFERENCE,OPTIONS) compares the copies of the slice's
# files with one planted reference folder
COMPARE_FAULT_FILES := refit_slice.lef 6_final.gds refit_slice_slow.lib refit_slice_shift_slow.lib
compare_run = python3 checks/compare_builds.py --build $(COMPARE_FAULT)/build --configuration refit_slice \
	--reference $(COMPARE_FAULT)/$(1) $(2)

# The slice's files are copied as they stand, and are not built here. The
# comparison must fail on a LEF with one byte changed, on a GDS whose
# library time stamp is changed while stamps must match, and on a Liberty
# view that the reference lacks, and report a shift view that the reference
# lacks as new. Where stamps may differ, it must pass a GDS that differs in
# its time stamp alone and fail one whose library name also has one byte
# changed. In the GDS the BGNLIB record follows the 6-byte HEADER, so byte
# 11 is the low byte of the year of its modification time, and byte 38 is
# the first character of the LIBNAME record that follows.
compare-release-fault:
	@rm -rf $(COMPARE_FAULT)
	@mkdir -p $(COMPARE_FAULT)/build/refit_slice $(COMPARE_FAULT)/stamp/refit_slice \
	  $(COMPARE_FAULT)/stamp_only/refit_slice $(COMPARE_FAULT)/name/refit_slice $(COMPARE_FAULT)/logs
	@status=0; \
	for file in $(COMPARE_FAULT_FILES); do \
	  cp $(SLICE_BUILD)/$$file $(COMPARE_FAULT)/build/refit_slice/ || status=1; \
	done; \
	cp $(SLICE_BUILD)/refit_slice.lef $(SLICE_BUILD)/6_final.gds $(COMPARE_FAULT)/stamp/refit_slice/ || status=1; \
	$(call flip_byte,$(COMPARE_FAULT)/stamp/refit_slice/refit_slice.lef,100) || status=1; \
	$(call flip_byte,$(COMPARE_FAULT)/stamp/refit_slice/6_final.gds,11) || status=1; \
	cp $(SLICE_BUILD)/refit_slice.lef $(SLICE_BUILD)/refit_slice_slow.lib $(COMPARE_FAULT)/stamp/refit_slice/6_final.gds \
	  $(COMPARE_FAULT)/stamp_only/refit_slice/ || status=1; \
	cp $(COMPARE_FAULT)/stamp_only/refit_slice/* $(COMPARE_FAULT)/name/refit_slice/ || status=1; \
	$(call flip_byte,$(COMPARE_FAULT)/name/refit_slice/6_final.gds,38) || status=1; \
	[ $$(cmp -l $(COMPARE_FAULT)/build/refit_slice/refit_slice.lef $(COMPARE_FAULT)/stamp/refit_slice/refit_slice.lef | wc -l) -eq 1 ] \
	  || { echo "LEF byte not planted"; status=1; }; \
	[ $$(cmp -l $(COMPARE_FAULT)/build/refit_slice/6_final.gds $(COMPARE_FAULT)/stamp/refit_slice/6_final.gds | wc -l) -eq 1 ] \
	  || { echo "GDS time stamp not planted"; status=1; }; \
	[ $$(cmp -l $(COMPARE_FAULT)/build/refit_slice/6_final.gds $(COMPARE_FAULT)/name/refit_slice/6_final.gds | wc -l) -eq 2 ] \
	  || { echo "GDS library name not planted"; status=1; }; \
	$(call fault_step,$(COMPARE_FAULT)/logs/stamp.log,^FAIL refit_slice/(refit_slice.lef: first difference|6_final.gds: differs only in time stamps|refit_slice_slow.lib: missing),3,\
	  $(call compare_run,stamp,)) \
	grep -E '^NEW  refit_slice/refit_slice_shift_slow.lib: new, not compared' $(COMPARE_FAULT)/logs/stamp.log \
	  || { echo "shift view not reported as new"; status=1; }; \
	if $(call compare_run,stamp_only,--stamps-may-differ) > $(COMPARE_FAULT)/logs/stamp_only.log 2>&1; then \
	  grep -E '^PASS refit_slice/6_final.gds' $(COMPARE_FAULT)/logs/stamp_only.log || status=1; \
	else echo "time stamp alone not passed: $(COMPARE_FAULT)/logs/stamp_only.log"; status=1; fi; \
	$(call fault_step,$(COMPARE_FAULT)/logs/name.log,^FAIL refit_slice/6_final.gds: .*LIBNAME differs,1,\
	  $(call compare_run,name,--stamps-may-differ)) \
	exit $$status
