# ECO 1 on release 1.0's top: the ring reset leaves REPORT_COUNT and GAIN as they are, rst_n leaves the BIST
# results as they are, and the ring takes PHASE and FRAMES from a status that the frame loops load behind a
# handshake. Release 1.0's RTL
# and scripts stay as they were, so that the stages above rebuild its database; the patch applies to a
# copy of the RTL, whose synthesis gives the cones that the ECO copies into the routed database.
ECO1 = scrubwren-eco1
ECO1_PATCH = eco/ring_reset_hold.patch
ECO1_RTL = $(BUILD)/eco1/rtl
ECO1_DIR = $(BUILD)/$(ECO1)
ECO1_RESULTS = $(ECO1_DIR)/results
ECO1_SCRIPTS = eco/eco1.tcl eco/eco1_setup.tcl eco/eco1_hold.tcl scripts/eco_cones.py

ECO1_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/scrubwren/config.mk WORK_HOME=$(ECO1_DIR) \
	RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_DIR)/reports LOG_DIR=$(ECO1_DIR)/logs \
	OBJECTS_DIR=$(ECO1_DIR)/objects CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	RTL_FILES="$(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO1_RTL)/%,$(RTL_FILES))"

eco1_synth = $(call digest,eco1_synth,--text=$(scrubwren_synth) $(ECO1_PATCH))
eco1_edit = $(call digest,eco1_edit,--text=$(eco1_synth) --text=$(scrubwren_final) $(ECO1_SCRIPTS) $(REPAIR_SCRIPTS))
eco1_final = $(call digest,eco1_final,--text=$(eco1_edit) --text=final --optional=$(CHANNEL_VIEWS)/channel.gds)

# $(1) stage, $(2) its database under the ECO's folder, $(3) its digest, $(4) its steps, $(5) later stages
eco1_stale = $(shell test -f $(ECO1_DIR)/$(2) && test "$$(cat $(ECO1_DIR)/stamps/$(1).sha256 2>/dev/null)" = $(3) || echo stale)
define eco1_rerun
	@echo "$(ECO1): $(1) runs"
	rm -f $(foreach name,$(1) $(5),$(ECO1_DIR)/stamps/$(name).sha256)
	$(4)
	mkdir -p $(ECO1_DIR)/stamps
	echo $(3) > $(ECO1_DIR)/stamps/$(1).sha256
endef
eco1_stage = $(if $(call eco1_stale,$(1),$(2),$(3)),$(call eco1_rerun,$(1),$(2),$(3),$(4),$(5)),@echo "$(ECO1): $(1) is current")

ECO1_TEST_PATCH = eco/ring_release_check.patch
ECO1_BENCH_PATCH = eco/bist_powered_check.patch
ECO1_RING_CHECK = $(BUILD)/eco1/tests/rtl/ring_release_check.sv

# the ring release check watches only the synchronizers that the ring reset still clears, so it is
# patched with the RTL; the bench gains a BIST case that a mutant of the ECO's sequencer survived without
# the copy is patched beside the one in use and only files that differ replace it, so that a run
# reading the copy never finds a file missing
define eco1_rtl_steps
	rm -rf $(BUILD)/eco1.next
	mkdir -p $(BUILD)/eco1.next/tests $(BUILD)/eco1
	cp -r rtl $(BUILD)/eco1.next/rtl
	cp -r tb $(BUILD)/eco1.next/tb
	cp -r tests/rtl $(BUILD)/eco1.next/tests/rtl
	cd $(BUILD)/eco1.next && patch -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(ECO1_PATCH)
	cd $(BUILD)/eco1.next && patch -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(ECO1_TEST_PATCH)
	cd $(BUILD)/eco1.next && patch -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(ECO1_BENCH_PATCH)
	rsync -r --checksum --delete $(BUILD)/eco1.next/ $(BUILD)/eco1/
	rm -rf $(BUILD)/eco1.next
endef

define eco1_synth_steps
	$(eco1_rtl_steps)
	$(ECO1_FLOW) clean_synth
	$(ECO1_FLOW) do-yosys-canonicalize
	$(ECO1_FLOW) do-yosys
	$(ECO1_FLOW) do-1_synth
	cp -p $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_synth.v
endef

.PHONY: eco1-rtl synth-eco1 test-reset-window ci-eco1

# the patched RTL alone, for the benches
eco1-rtl:
	$(eco1_rtl_steps)

# a ring reset asserted with the skew of release 1.0's layout: the patched RTL must pass, and release
# 1.0's RTL must fail inside the window, which shows that the check sees the fault
RESET_WINDOW = $(BUILD)/reset_window

test-reset-window: eco1-rtl
	mkdir -p $(RESET_WINDOW)
	$(PYTHON) tb/run_bench.py --check tests/rtl/reset_window_check.sv --rtl $(ECO1_RTL) \
	  --build $(RESET_WINDOW)/eco1 --jobs 2 "+test=reset_window +corner=slow" "+test=reset_window +corner=fast"
	$(PYTHON) tb/run_bench.py --check tests/rtl/reset_window_check.sv --rtl rtl \
	  --build $(RESET_WINDOW)/release --jobs 2 "+test=reset_window +corner=slow" "+test=reset_window +corner=fast" \
	  > $(RESET_WINDOW)/release.log; \
	  status=$$?; cat $(RESET_WINDOW)/release.log; \
	  test $$status -ne 0 \
	  && grep -q "corner=slow .*FAIL: BENCH FAIL: .* ring reset offsets failed" $(RESET_WINDOW)/release.log \
	  && grep -q "corner=fast .*FAIL: BENCH FAIL: .* ring reset offsets failed" $(RESET_WINDOW)/release.log \
	  || { echo "release 1.0's RTL must fail the reset window check inside the window at both corners"; exit 1; }
	$(PYTHON) tb/run_bench.py --check tests/rtl/status_window_check.sv --rtl $(ECO1_RTL) \
	  --build $(RESET_WINDOW)/status_eco1 --jobs 2 "+test=status_window +corner=slow" "+test=status_window +corner=fast"
	$(PYTHON) tb/run_bench.py --check tests/rtl/status_window_check.sv --rtl rtl \
	  --build $(RESET_WINDOW)/status_release --jobs 2 "+test=status_window +corner=slow" "+test=status_window +corner=fast" \
	  > $(RESET_WINDOW)/status_release.log; \
	  status=$$?; cat $(RESET_WINDOW)/status_release.log; \
	  test $$status -ne 0 \
	  && grep -q "corner=slow .*FAIL: BENCH FAIL: .* rst_n offsets failed (PHASE/FRAMES [1-9][0-9]* of [0-9]*, BIST [1-9]" $(RESET_WINDOW)/status_release.log \
	  && grep -q "corner=fast .*FAIL: BENCH FAIL: .* rst_n offsets failed (PHASE/FRAMES [1-9][0-9]* of [0-9]*, BIST [1-9]" $(RESET_WINDOW)/status_release.log \
	  || { echo "release 1.0's RTL must fail both halves of the rst_n check at both corners"; exit 1; }

# sign-off's function checks on the patched RTL; its mutants, which take seven minutes, run in make signoff
ci-eco1: eco1-rtl
	signoff run signoff/$(ECO1).toml --only lock,design,bench,coverage --out $(BUILD)/ci/$(ECO1) -j $(NUM_CORES)

synth-eco1: abstract-channel
	$(call eco1_stage,synth,results/1_synth.odb,$(eco1_synth),$(eco1_synth_steps),edit final)

# the edits of release 1.0's routed top, placed beside their loads with every other cell locked, routed
# incrementally, antennas mended and filled, then extracted and repaired for slew, load and setup in func
# and for hold in shift; the floorplan
# and the scan chains stay release 1.0's, so its reports of them stand for the ECO until the edit traces
# the chains again
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

define eco1_edit_steps
	mkdir -p $(ECO1_RESULTS) $(ECO1_DIR)/objects $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	rm -f $(ECO1_RESULTS)/5_eco1_edit.odb $(ECO1_RESULTS)/5_eco1_setup.odb $(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route.sdc
	cp $(SCRUBWREN_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cp $(SCRUBWREN_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_start.sdc
	cp $(SCRUBWREN_RESULTS)/5_1_grt.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	cp $(BUILD)/scrubwren/reports/synth_cells.txt $(BUILD)/scrubwren/reports/scan_chains.txt $(ECO1_DIR)/reports/
	$(PYTHON) scripts/eco_cones.py --patch $(ECO1_PATCH) --frozen-synth $(SCRUBWREN_RESULTS)/1_synth.v \
	  --synth $(ECO1_RESULTS)/1_synth.v --database $(SCRUBWREN_RESULTS)/6_final.v --liberty $(ECO1_LIBERTY) \
	  --tcl $(ECO1_DIR)/objects/eco1_edits.tcl --report $(ECO1_DIR)/reports/eco1_cones.txt
	$(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_eco1
	$(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_eco1_extract \
	  REPAIR_SOURCE=5_eco1_edit
	$(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1_setup.tcl RUN_LOG_NAME_STEM=5_eco1_setup
	$(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_eco1_setup_extract \
	  REPAIR_SOURCE=5_eco1_setup
	$(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1_hold.tcl RUN_LOG_NAME_STEM=5_eco1_hold
	test -f $(ECO1_RESULTS)/5_route.odb
endef

define eco1_final_steps
	$(ECO1_FLOW) clean_finish
	$(ECO1_FLOW) do-finish
	$(ECO1_FLOW) do-gds
	test -f $(ECO1_RESULTS)/6_final.gds
endef

.PHONY: edit-eco1 final-eco1

edit-eco1: final-scrubwren synth-eco1
	$(call eco1_stage,edit,results/5_route.odb,$(eco1_edit),$(eco1_edit_steps),final)

final-eco1: edit-eco1
	$(call eco1_stage,final,results/6_final.gds,$(eco1_final),$(eco1_final_steps),)
