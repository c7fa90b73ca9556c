PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# eight threads in total, so that runs repeat exactly
NUM_CORES ?= 8

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(RTL_FILES)"

# each level's results, reports, logs and objects lie in build/LEVEL
level = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(BUILD)/$(1)/results REPORTS_DIR=$(BUILD)/$(1)/reports \
	LOG_DIR=$(BUILD)/$(1)/logs OBJECTS_DIR=$(BUILD)/$(1)/objects
CHANNEL = $(call level,channel)
SCRUBWREN = $(call level,scrubwren)

CHANNEL_RESULTS = $(BUILD)/channel/results
SCRUBWREN_RESULTS = $(BUILD)/scrubwren/results
CHANNEL_VIEWS = $(BUILD)/channel/views

# the stock flow does not follow its hook scripts, so a stage whose scripts changed is cleared first
CHANNEL_SCRIPTS = $(wildcard flow/lib/* flow/channel/* constraints/channel/*)
SCRUBWREN_SCRIPTS = $(wildcard flow/lib/* flow/scrubwren/* constraints/scrubwren/*)
changed = $(shell find $(1) -newer $(2) 2>/dev/null | head -1)$(if $(wildcard $(2)),,missing)

# hook scripts that only later stages read, so that editing them leaves the earlier stages standing
CTS_SCRIPTS = $(wildcard flow/*/tree.tcl flow/*/clock.tcl) flow/lib/clock_tree.tcl
ROUTE_SCRIPTS = $(wildcard flow/*/global_route.tcl) flow/lib/global_route.tcl flow/scrubwren/buffer_chains.tcl flow/lib/fill.tcl flow/lib/antenna_route.tcl
REPAIR_SCRIPTS = flow/lib/extract.tcl flow/lib/route_repair.tcl
VIEWS_SCRIPTS = flow/lib/views.tcl
up_to_place = $(filter-out $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(REPAIR_SCRIPTS) $(VIEWS_SCRIPTS),$(1))
up_to_cts = $(filter-out $(ROUTE_SCRIPTS) $(REPAIR_SCRIPTS) $(VIEWS_SCRIPTS),$(1))
up_to_route = $(filter-out $(REPAIR_SCRIPTS) $(VIEWS_SCRIPTS),$(1))
up_to_final = $(filter-out $(VIEWS_SCRIPTS),$(1))

.PHONY: synth-channel floorplan-channel place-channel abstract-channel check-channel eco-channel
.PHONY: cts-channel grt-channel route-channel final-channel views-channel
.PHONY: synth-scrubwren floorplan-scrubwren place-scrubwren check-scrubwren eco-scrubwren
.PHONY: cts-scrubwren grt-scrubwren route-scrubwren final-scrubwren
.PHONY: ci ci-flow ci-function test-lanes20 clean-channel clean-scrubwren
.PHONY: signoff sources-channel own-flat-timing own-ir own-utilization own-four-state own-scan own-power-off own-bist

# channel partition
synth-channel:
	$(CHANNEL) synth
	cp -p $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_synth.v
	@echo "channel: $$(grep -c '^ *sg13g2_' $(CHANNEL_RESULTS)/1_2_yosys.v) cells at synthesis, \
	$$(grep -c '^ *sg13g2_buf_' $(CHANNEL_RESULTS)/1_2_yosys.v) of them buffers from abc"

floorplan-channel: synth-channel
	$(if $(call changed,$(call up_to_place,$(CHANNEL_SCRIPTS)),$(CHANNEL_RESULTS)/2_floorplan.odb),$(CHANNEL) clean_floorplan clean_place)
	$(CHANNEL) floorplan

place-channel: floorplan-channel
	$(if $(call changed,$(call up_to_place,$(CHANNEL_SCRIPTS)),$(CHANNEL_RESULTS)/3_place.odb),$(CHANNEL) clean_place)
	$(CHANNEL) place

cts-channel: place-channel
	$(if $(call changed,$(call up_to_cts,$(CHANNEL_SCRIPTS)),$(CHANNEL_RESULTS)/4_cts.odb),$(CHANNEL) clean_cts)
	$(CHANNEL) cts

# global route alone, to judge overflow and timing before the detailed router starts
grt-channel: cts-channel
	$(if $(call changed,$(call up_to_route,$(CHANNEL_SCRIPTS)),$(CHANNEL_RESULTS)/5_1_grt.odb),$(CHANNEL) clean_route)
	$(CHANNEL) grt

# the global route's check covers the detailed router's hooks too
route-channel: grt-channel
	$(CHANNEL) route
	$(MAKE) $(CHANNEL_RESULTS)/5_5_repair.odb
	cp $(CHANNEL_RESULTS)/5_5_repair.odb $(CHANNEL_RESULTS)/5_route.odb
	cp $(CHANNEL_RESULTS)/5_5_repair.sdc $(CHANNEL_RESULTS)/5_route.sdc

# the routed partition repaired on its extracted parasitics, in place of the stock 5_route: the
# second round sees the first round's new nets extracted
define channel_repair
	$(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=$(2)_extract REPAIR_SOURCE=$(1)
	$(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/route_repair.tcl RUN_LOG_NAME_STEM=$(2) \
	  REPAIR_SOURCE=$(1) REPAIR_TARGET=$(2)
	test -f $(CHANNEL_RESULTS)/$(2).odb
endef

$(CHANNEL_RESULTS)/5_5_repair.odb: $(CHANNEL_RESULTS)/5_3_fillcell.odb $(REPAIR_SCRIPTS) flow/lib/antenna_route.tcl
	rm -f $(CHANNEL_RESULTS)/5_4_repair.odb $@
	$(call channel_repair,5_3_fillcell,5_4_repair)
	$(call channel_repair,5_4_repair,5_5_repair)

# the finishing steps run on the repaired database by their do- targets, since the stock targets
# follow the dates of every earlier stage and the RTL, and can copy the unrepaired 5_3_fillcell over it
final-channel: route-channel
	$(MAKE) $(CHANNEL_RESULTS)/6_final.gds

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_RESULTS)/5_5_repair.odb $(call up_to_final,$(CHANNEL_SCRIPTS))
	$(CHANNEL) clean_finish
	$(CHANNEL) do-finish
	$(CHANNEL) do-gds
	test -f $@

# views of the partition for the top, one corner a session, each library named for its corner
define channel_views
	mkdir -p $(CHANNEL_VIEWS)
	for corner in slow typ fast; do \
	  $(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_SOURCE=$(1) CORNERS=$$corner || exit 1; \
	  sed "1s/^library (channel)/library (channel_$$corner)/" $(CHANNEL_RESULTS)/channel_$$corner.lib \
	    > $(CHANNEL_VIEWS)/channel_$$corner.lib; \
	  cp $(CHANNEL_RESULTS)/channel_latency_$$corner.txt $(CHANNEL_VIEWS)/latency_$$corner.txt; \
	done
	cp $(CHANNEL_RESULTS)/channel.lef $(CHANNEL_VIEWS)/channel.lef
endef

# placement-stage views, so that the top can start before the partition is routed
abstract-channel: place-channel
	$(MAKE) $(CHANNEL_VIEWS)/channel.lef

$(CHANNEL_VIEWS)/channel.lef: $(CHANNEL_RESULTS)/3_place.odb
	$(call channel_views,3_place)
	rm -f $(CHANNEL_VIEWS)/channel.gds

# views of the routed partition, which replace the placement-stage ones, with its layout for the top's GDS
views-channel: final-channel
	$(call channel_views,6_final)
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/channel.gds

check-channel:
	$(PYTHON) scripts/check_floorplan.py channel $(BUILD)/channel
	for mode in func shift; do \
	  $(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode MODE=$$mode || exit 1; \
	done

eco-channel:
	$(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_round.tcl RUN_LOG_NAME_STEM=6_eco

# top level, on the partition's views
synth-scrubwren: abstract-channel
	$(SCRUBWREN) synth
	cp -p $(SCRUBWREN_RESULTS)/1_2_yosys.v $(SCRUBWREN_RESULTS)/1_synth.v
	@echo "scrubwren: $$(grep -c '^ *sg13g2_' $(SCRUBWREN_RESULTS)/1_2_yosys.v) cells at synthesis, \
	$$(grep -c '^ *sg13g2_buf_' $(SCRUBWREN_RESULTS)/1_2_yosys.v) of them buffers from abc"

floorplan-scrubwren: synth-scrubwren
	$(if $(call changed,$(call up_to_place,$(SCRUBWREN_SCRIPTS)) $(CHANNEL_VIEWS)/channel.lef,$(SCRUBWREN_RESULTS)/2_floorplan.odb),$(SCRUBWREN) clean_floorplan clean_place)
	$(SCRUBWREN) floorplan

place-scrubwren: floorplan-scrubwren
	$(if $(call changed,$(call up_to_place,$(SCRUBWREN_SCRIPTS)),$(SCRUBWREN_RESULTS)/3_place.odb),$(SCRUBWREN) clean_place)
	$(SCRUBWREN) place

# the trunk and the padded local trees, which follow the partition's latency in its views
cts-scrubwren: place-scrubwren
	$(if $(call changed,$(call up_to_cts,$(SCRUBWREN_SCRIPTS)) $(wildcard $(CHANNEL_VIEWS)/latency_*.txt),$(SCRUBWREN_RESULTS)/4_cts.odb),$(SCRUBWREN) clean_cts)
	$(SCRUBWREN) cts

grt-scrubwren: cts-scrubwren
	$(if $(call changed,$(call up_to_route,$(SCRUBWREN_SCRIPTS)),$(SCRUBWREN_RESULTS)/5_1_grt.odb),$(SCRUBWREN) clean_route)
	$(SCRUBWREN) grt

route-scrubwren: grt-scrubwren
	$(SCRUBWREN) route
	$(MAKE) $(SCRUBWREN_RESULTS)/5_4_repair.odb
	cp $(SCRUBWREN_RESULTS)/5_4_repair.odb $(SCRUBWREN_RESULTS)/5_route.odb
	cp $(SCRUBWREN_RESULTS)/5_4_repair.sdc $(SCRUBWREN_RESULTS)/5_route.sdc

# one round of repair on the extracted parasitics, in place of the stock 5_route
$(SCRUBWREN_RESULTS)/5_4_repair.odb: $(SCRUBWREN_RESULTS)/5_3_fillcell.odb $(REPAIR_SCRIPTS) flow/lib/antenna_route.tcl
	rm -f $@
	$(SCRUBWREN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_4_repair_extract REPAIR_SOURCE=5_3_fillcell
	$(SCRUBWREN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
	  REPAIR_SOURCE=5_3_fillcell REPAIR_TARGET=5_4_repair
	test -f $@

# finished by the do- targets, as the partition is
final-scrubwren: route-scrubwren
	$(MAKE) $(SCRUBWREN_RESULTS)/6_final.gds

$(SCRUBWREN_RESULTS)/6_final.gds: $(SCRUBWREN_RESULTS)/5_4_repair.odb $(call up_to_final,$(SCRUBWREN_SCRIPTS))
	$(SCRUBWREN) clean_finish
	$(SCRUBWREN) do-finish
	$(SCRUBWREN) do-gds
	test -f $@

check-scrubwren:
	$(PYTHON) scripts/check_floorplan.py scrubwren $(BUILD)/scrubwren
	for mode in func chanoff shift; do \
	  $(SCRUBWREN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode MODE=$$mode || exit 1; \
	done

eco-scrubwren:
	$(SCRUBWREN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_round.tcl RUN_LOG_NAME_STEM=6_eco

# the partition through placement with its floorplan, scan and constraint checks
ci-flow: place-channel
	$(MAKE) check-channel

# what CI runs: the bench, mutants and coverage at both levels, the partition through placement with its
# checks, the top placed on the partition's views, and sign-off's early checks on both placed levels;
# the top is placed because its own scan chains, which its constraints name, exist only from then on
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/channel.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/channel -j $(NUM_CORES)
	signoff run signoff/scrubwren.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/scrubwren -j $(NUM_CORES)

ci: ci-function test-lanes20 ci-flow place-scrubwren
	$(MAKE) check-scrubwren
	signoff run signoff/channel.toml --early $(CHANNEL_RESULTS)/3_place.odb --out $(BUILD)/ci/channel.early
	signoff run signoff/scrubwren.toml --early $(SCRUBWREN_RESULTS)/3_place.odb --out $(BUILD)/ci/scrubwren.early

# the workload at the smallest lane count, which the bench cannot set itself
test-lanes20:
	$(PYTHON) tb/run_bench.py --lanes 20 +test=workload

clean-channel:
	rm -rf $(BUILD)/channel

clean-scrubwren:
	rm -rf $(BUILD)/scrubwren

# the partition's IR feed points: where the top's fingers cross its straps, from the top's grid
CHANNEL_SOURCES = signoff/channel.sources.toml

sources-channel: floorplan-scrubwren
	TOP_DB=$(SCRUBWREN_RESULTS)/2_floorplan.odb SOURCES=$(BUILD)/channel.sources.toml \
	  openroad -exit -no_init -no_splash scripts/partition_sources.tcl
	cmp $(BUILD)/channel.sources.toml $(CHANNEL_SOURCES) || \
	  { echo "$(CHANNEL_SOURCES) differs from the top's grid: copy $(BUILD)/channel.sources.toml over it"; exit 1; }

# the whole sign-off: both levels to GDS, the command at each level, then the project's own checks,
# every one of which runs even when an earlier one fails
SIGNOFF_OUT = $(BUILD)/signoff
OWN_CHECKS = own-flat-timing own-ir own-utilization own-four-state own-scan own-power-off own-bist

signoff:
	$(MAKE) views-channel
	$(MAKE) final-scrubwren
	$(MAKE) sources-channel
	signoff run signoff/channel.toml --out $(SIGNOFF_OUT)/channel -j $(NUM_CORES)
	signoff run signoff/scrubwren.toml --out $(SIGNOFF_OUT)/scrubwren -j $(NUM_CORES)
	$(MAKE) -k $(OWN_CHECKS)

own-flat-timing:
	$(PYTHON) scripts/flat_timing.py --report $(SIGNOFF_OUT)/flat_timing.txt

own-ir:
	$(PYTHON) scripts/ir_sum.py --images $(SIGNOFF_OUT)/ir_maps

own-utilization:
	$(PYTHON) scripts/check_floorplan.py channel $(BUILD)/channel 6_final.odb
	$(PYTHON) scripts/check_floorplan.py scrubwren $(BUILD)/scrubwren 6_final.odb

own-four-state:
	$(PYTHON) scripts/four_state.py --netlist --stage final

own-scan:
	$(PYTHON) scripts/scan_shift.py --level channel --stage final
	$(PYTHON) scripts/scan_shift.py --level scrubwren --stage final

own-power-off:
	$(PYTHON) scripts/power_off.py --stage final

own-bist:
	$(PYTHON) scripts/bist_netlist.py --stage final
