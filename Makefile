PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# eight threads in total, so that runs repeat exactly
NUM_CORES ?= 8

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# the partition reads only its own files, so that a change to the top's RTL leaves it current
CHANNEL_RTL_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/channel.json'))['files']))"))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(NUM_CORES)

# each level's results, reports, logs and objects lie in build/LEVEL, and the top reads the partition's
# views from the same folder
level = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	RTL_FILES="$(if $(filter channel,$(1)),$(CHANNEL_RTL_FILES),$(RTL_FILES))" \
	RESULTS_DIR=$(BUILD)/$(1)/results REPORTS_DIR=$(BUILD)/$(1)/reports \
	LOG_DIR=$(BUILD)/$(1)/logs OBJECTS_DIR=$(BUILD)/$(1)/objects CHANNEL_VIEWS=$(CHANNEL_VIEWS)
CHANNEL = $(call level,channel)
SCRUBWREN = $(call level,scrubwren)

CHANNEL_RESULTS = $(BUILD)/channel/results
SCRUBWREN_RESULTS = $(BUILD)/scrubwren/results
CHANNEL_VIEWS = $(BUILD)/channel/views

# hook scripts by the stage that reads them first; the floorplan reads the rest
CHANNEL_SCRIPTS = $(wildcard flow/lib/* flow/channel/* constraints/channel/*)
SCRUBWREN_SCRIPTS = $(wildcard flow/lib/* flow/scrubwren/* constraints/scrubwren/*)
CTS_SCRIPTS = $(wildcard flow/*/tree.tcl flow/*/clock.tcl) flow/lib/clock_tree.tcl
GRT_SCRIPTS = $(wildcard flow/*/global_route.tcl) flow/lib/global_route.tcl flow/scrubwren/buffer_chains.tcl
ROUTE_SCRIPTS = flow/lib/fill.tcl flow/lib/antenna_route.tcl
REPAIR_SCRIPTS = flow/lib/extract.tcl flow/lib/route_repair.tcl
VIEWS_SCRIPTS = flow/lib/views.tcl
ECO_SCRIPTS = flow/scrubwren/route_eco.tcl
up_to_place = $(filter-out $(CTS_SCRIPTS) $(GRT_SCRIPTS) $(ROUTE_SCRIPTS) $(REPAIR_SCRIPTS) $(VIEWS_SCRIPTS) $(ECO_SCRIPTS),$(1))

# stage digests: the content of a stage's own inputs and the digest of the stage before it, so that an
# edit reaches every later stage; each is worked out once a run, when first needed, because the top's
# digests read the partition's views
DIGEST = $(PYTHON) scripts/stage_digest.py
COMMAND_VARIABLES = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
RESULT_SETTINGS = --text=FLOW_HOME=$(FLOW_HOME) --text=PDK_ROOT=$(PDK_ROOT) --text=NUM_CORES=$(NUM_CORES) \
	$(foreach name,$(sort $(filter-out BUILD PYTHON FLOW_HOME NUM_CORES SIGNOFF_FLAGS,$(COMMAND_VARIABLES))),'--text=$(name)=$($(name))')
digest = $(or $($(1).sha256),$(eval $(1).sha256 := $(or $(shell $(DIGEST) $(2)),$(error no digest for $(1))))$($(1).sha256))

channel_synth = $(call digest,channel_synth,$(RESULT_SETTINGS) $(CHANNEL_RTL_FILES) flow/channel/config.mk flow/lib/settings.mk \
	constraints/channel/flow.sdc constraints/channel/func.sdc)
channel_floorplan = $(call digest,channel_floorplan,--text=$(channel_synth) $(call up_to_place,$(CHANNEL_SCRIPTS)))
channel_place = $(call digest,channel_place,--text=$(channel_floorplan) --text=place)
channel_cts = $(call digest,channel_cts,--text=$(channel_place) $(filter $(CTS_SCRIPTS),$(CHANNEL_SCRIPTS)))
channel_grt = $(call digest,channel_grt,--text=$(channel_cts) $(filter $(GRT_SCRIPTS),$(CHANNEL_SCRIPTS)))
channel_route = $(call digest,channel_route,--text=$(channel_grt) $(ROUTE_SCRIPTS))
channel_repair = $(call digest,channel_repair,--text=$(channel_route) $(REPAIR_SCRIPTS))
channel_final = $(call digest,channel_final,--text=$(channel_repair) --text=final)
channel_abstract = $(call digest,channel_abstract,--text=$(channel_place) --text=3_place $(VIEWS_SCRIPTS))
channel_views = $(call digest,channel_views,--text=$(channel_final) --text=6_final $(VIEWS_SCRIPTS))

# the partition's views enter the top where its stages read them: abstract and libraries at synthesis,
# latency at the tree, layout at the finish; a view that is missing counts as such
CHANNEL_ABSTRACT = $(foreach view,channel.lef channel_slow.lib channel_typ.lib channel_fast.lib,--optional=$(CHANNEL_VIEWS)/$(view))
CHANNEL_LATENCY = $(foreach corner,slow typ fast,--optional=$(CHANNEL_VIEWS)/latency_$(corner).txt)

scrubwren_synth = $(call digest,scrubwren_synth,$(RESULT_SETTINGS) $(RTL_FILES) flow/scrubwren/config.mk flow/lib/settings.mk \
	constraints/scrubwren/flow.sdc constraints/scrubwren/func.sdc $(CHANNEL_ABSTRACT))
scrubwren_floorplan = $(call digest,scrubwren_floorplan,--text=$(scrubwren_synth) $(call up_to_place,$(SCRUBWREN_SCRIPTS)))
scrubwren_place = $(call digest,scrubwren_place,--text=$(scrubwren_floorplan) --text=place)
scrubwren_cts = $(call digest,scrubwren_cts,--text=$(scrubwren_place) $(filter $(CTS_SCRIPTS),$(SCRUBWREN_SCRIPTS)) $(CHANNEL_LATENCY))
scrubwren_grt = $(call digest,scrubwren_grt,--text=$(scrubwren_cts) $(filter $(GRT_SCRIPTS),$(SCRUBWREN_SCRIPTS)))
scrubwren_route = $(call digest,scrubwren_route,--text=$(scrubwren_grt) $(ROUTE_SCRIPTS))
scrubwren_repair = $(call digest,scrubwren_repair,--text=$(scrubwren_route) --text=rounds=func,func,shift,electrical $(REPAIR_SCRIPTS))
scrubwren_eco = $(call digest,scrubwren_eco,--text=$(scrubwren_repair) --text=rounds=eco,shift,electrical $(ECO_SCRIPTS))
scrubwren_final = $(call digest,scrubwren_final,--text=$(scrubwren_eco) --text=final --optional=$(CHANNEL_VIEWS)/channel.gds)

# a stage runs when its database or stamp is missing or the stamp differs from its digest; it clears
# its own stamp and those of the stages after it first, and writes its stamp once it has run through
STAGES = synth floorplan place cts grt route repair eco final views
stamps = $(BUILD)/$(1)/stamps
onward = $(if $(filter $(1),$(firstword $(2))),$(2),$(if $(2),$(call onward,$(1),$(wordlist 2,$(words $(2)),$(2)))))
stale = $(shell test -f $(BUILD)/$(1)/$(3) && test "$$(cat $(call stamps,$(1))/$(2).sha256 2>/dev/null)" = $(4) || echo stale)

define rerun
	@echo "$(1): $(2) runs"
	rm -f $(foreach name,$(call onward,$(2),$(STAGES)),$(call stamps,$(1))/$(name).sha256)
	$(5)
	mkdir -p $(call stamps,$(1))
	echo $(4) > $(call stamps,$(1))/$(2).sha256
endef

# $(1) level, $(2) stage, $(3) its database under build/LEVEL, $(4) its digest, $(5) its steps
stage = $(if $(call stale,$(1),$(2),$(3),$(4)),$(call rerun,$(1),$(2),$(3),$(4),$(5)),@echo "$(1): $(2) is current")

# steps of each stage; the stock stages run by their do- targets, one make each, since the stock
# targets follow the dates of every earlier stage and the RTL
define synth_steps
	$(call level,$(1)) clean_synth
	$(call level,$(1)) do-yosys-canonicalize
	$(call level,$(1)) do-yosys
	$(call level,$(1)) do-1_synth
	cp -p $(BUILD)/$(1)/results/1_2_yosys.v $(BUILD)/$(1)/results/1_synth.v
endef

define floorplan_steps
	$(call level,$(1)) clean_floorplan
	$(call level,$(1)) do-floorplan
endef

define place_steps
	$(call level,$(1)) clean_place
	$(call level,$(1)) do-place
endef

define cts_steps
	$(call level,$(1)) clean_cts
	$(call level,$(1)) do-cts
endef

define grt_steps
	$(call level,$(1)) clean_route
	$(call level,$(1)) do-5_1_grt
endef

define route_steps
	rm -f $(BUILD)/$(1)/results/5_2_route.odb $(BUILD)/$(1)/results/5_3_fillcell.odb
	$(call level,$(1)) do-5_2_route
	$(call level,$(1)) do-5_3_fillcell
endef

# the routed level repaired on its extracted parasitics, in place of the stock 5_route; both levels take
# a second round, which sees the first round's new nets extracted, and the top then a round that repairs
# hold on the constraints of shift, where the test clock mux puts the ring's registers on clk, and one
# that checks slew and load on the nets that the shift round's reroute lengthened
define repair_round
	$(call level,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=$(3)_extract REPAIR_SOURCE=$(2)
	$(call level,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/route_repair.tcl RUN_LOG_NAME_STEM=$(3) \
	  REPAIR_SOURCE=$(2) REPAIR_TARGET=$(3) REPAIR_MODE=$(4)
	test -f $(BUILD)/$(1)/results/$(3).odb
endef

define repair_steps
	rm -f $(foreach stem,5_4_repair 5_5_repair 5_6_repair 5_7_repair 5_route,$(BUILD)/$(1)/results/$(stem).odb) $(BUILD)/$(1)/results/5_route.sdc
	$(call repair_round,$(1),5_3_fillcell,5_4_repair)
	$(call repair_round,$(1),5_4_repair,5_5_repair)
	$(if $(3),$(call repair_round,$(1),5_5_repair,5_6_repair,$(3)))
	$(if $(3),$(call repair_round,$(1),5_6_repair,5_7_repair,electrical))
	cp $(BUILD)/$(1)/results/$(2).odb $(BUILD)/$(1)/results/5_route.odb
	cp $(BUILD)/$(1)/results/$(2).sdc $(BUILD)/$(1)/results/5_route.sdc
endef

# the top's last changes on the routed database, which the stages before it cannot make: a scan chain
# that ends on a crossing's source gets another register at its end, and clock nets near the slew limit
# a buffer halfway to their loads; a round in shift then repairs hold on the new chain links, and the
# electrical round checks the nets that the two rerouted
define eco_steps
	rm -f $(foreach stem,5_8_eco 5_9_shift 5_10_electrical,$(BUILD)/$(1)/results/$(stem).odb)
	$(call level,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_8_eco_extract REPAIR_SOURCE=$(2)
	$(call level,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scrubwren/route_eco.tcl RUN_LOG_NAME_STEM=5_8_eco \
	  REPAIR_SOURCE=$(2) REPAIR_TARGET=5_8_eco
	test -f $(BUILD)/$(1)/results/5_8_eco.odb
	$(call repair_round,$(1),5_8_eco,5_9_shift,shift)
	$(call repair_round,$(1),5_9_shift,5_10_electrical,electrical)
	cp $(BUILD)/$(1)/results/5_10_electrical.odb $(BUILD)/$(1)/results/5_route.odb
	cp $(BUILD)/$(1)/results/5_10_electrical.sdc $(BUILD)/$(1)/results/5_route.sdc
endef

define final_steps
	$(call level,$(1)) clean_finish
	$(call level,$(1)) do-finish
	$(call level,$(1)) do-gds
	test -f $(BUILD)/$(1)/results/6_final.gds
endef

# views of the partition for the top, one corner a session, each library named for its corner; the
# routed partition's views carry its layout for the top's GDS
define views_steps
	mkdir -p $(CHANNEL_VIEWS)
	for corner in slow typ fast; do \
	  $(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_SOURCE=$(1) CORNERS=$$corner || exit 1; \
	  sed "1s/^library (channel)/library (channel_$$corner)/" $(CHANNEL_RESULTS)/channel_$$corner.lib \
	    > $(CHANNEL_VIEWS)/channel_$$corner.lib; \
	  cp $(CHANNEL_RESULTS)/channel_latency_$$corner.txt $(CHANNEL_VIEWS)/latency_$$corner.txt; \
	done
	cp $(CHANNEL_RESULTS)/channel.lef $(CHANNEL_VIEWS)/channel.lef
	$(if $(filter 6_final,$(1)),cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/channel.gds,rm -f $(CHANNEL_VIEWS)/channel.gds)
endef

# stamps for databases built before the stamps were: a stage is taken as built from the present files
# when its database and the stamp of the stage before it exist
define adopt
	@if test -f $(BUILD)/$(1)/$(3) $(if $(5),&& test -f $(call stamps,$(1))/$(5).sha256); then \
	  mkdir -p $(call stamps,$(1)) && echo $(4) > $(call stamps,$(1))/$(2).sha256 && echo "$(1): $(2) stamped"; fi
endef

.PHONY: synth-channel floorplan-channel place-channel abstract-channel check-channel eco-channel
.PHONY: cts-channel grt-channel route-channel detail-route-channel repair-channel final-channel views-channel
.PHONY: synth-scrubwren floorplan-scrubwren place-scrubwren check-scrubwren eco-scrubwren
.PHONY: cts-scrubwren grt-scrubwren route-scrubwren detail-route-scrubwren repair-scrubwren route-eco-scrubwren final-scrubwren
.PHONY: stamp-channel stamp-scrubwren
.PHONY: ci ci-flow ci-function test-lanes20 test-ring-release test-reset-window test-clear-window clean-channel clean-scrubwren
.PHONY: signoff handoff sources-channel own-flat-timing own-clock-slew own-ir own-utilization own-upf own-antenna own-tm2-space own-four-state own-scan own-power-off own-bist

# channel partition
synth-channel:
	$(call stage,channel,synth,results/1_synth.odb,$(channel_synth),$(call synth_steps,channel))
	@echo "channel: $$(grep -c '^ *sg13g2_' $(CHANNEL_RESULTS)/1_2_yosys.v) cells at synthesis, \
	$$(grep -c '^ *sg13g2_buf_' $(CHANNEL_RESULTS)/1_2_yosys.v) of them buffers from abc"

floorplan-channel: synth-channel
	$(call stage,channel,floorplan,results/2_floorplan.odb,$(channel_floorplan),$(call floorplan_steps,channel))

place-channel: floorplan-channel
	$(call stage,channel,place,results/3_place.odb,$(channel_place),$(call place_steps,channel))

cts-channel: place-channel
	$(call stage,channel,cts,results/4_cts.odb,$(channel_cts),$(call cts_steps,channel))

# global route alone, to judge overflow and timing before the detailed router starts
grt-channel: cts-channel
	$(call stage,channel,grt,results/5_1_grt.odb,$(channel_grt),$(call grt_steps,channel))

# the detailed route and the repair rounds are stages of their own, so that each is judged after the
# one before it has run
route-channel: repair-channel

detail-route-channel: grt-channel
	$(call stage,channel,route,results/5_3_fillcell.odb,$(channel_route),$(call route_steps,channel))

repair-channel: detail-route-channel
	$(call stage,channel,repair,results/5_route.odb,$(channel_repair),$(call repair_steps,channel,5_5_repair))

final-channel: route-channel
	$(call stage,channel,final,results/6_final.gds,$(channel_final),$(call final_steps,channel))

# placement-stage views, so that the top can start before the partition is routed; views of the routed
# partition are never replaced by them, even when a later script of the partition has changed, since the
# top built on them would start again from synthesis: make views-channel renews them
abstract-channel: place-channel
	$(if $(wildcard $(CHANNEL_VIEWS)/channel.gds),@echo "channel: views of the routed partition $(if $(call stale,channel,views,views/channel.lef,$(channel_views)),stand though stale; make views-channel renews them,are current)",$(call stage,channel,views,views/channel.lef,$(channel_abstract),$(call views_steps,3_place)))

views-channel: final-channel
	$(call stage,channel,views,views/channel.lef,$(channel_views),$(call views_steps,6_final))

stamp-channel:
	rm -f $(call stamps,channel)/*.sha256
	$(call adopt,channel,synth,results/1_synth.odb,$(channel_synth))
	$(call adopt,channel,floorplan,results/2_floorplan.odb,$(channel_floorplan),synth)
	$(call adopt,channel,place,results/3_place.odb,$(channel_place),floorplan)
	$(call adopt,channel,cts,results/4_cts.odb,$(channel_cts),place)
	$(call adopt,channel,grt,results/5_1_grt.odb,$(channel_grt),cts)
	$(call adopt,channel,route,results/5_3_fillcell.odb,$(channel_route),grt)
	$(call adopt,channel,repair,results/5_route.odb,$(channel_repair),route)
	$(call adopt,channel,final,results/6_final.gds,$(channel_final),repair)
	$(if $(wildcard $(CHANNEL_VIEWS)/channel.gds),$(call adopt,channel,views,views/channel.lef,$(channel_views),final),$(call adopt,channel,views,views/channel.lef,$(channel_abstract),place))

check-channel:
	$(PYTHON) scripts/check_floorplan.py channel $(BUILD)/channel
	for mode in func shift; do \
	  $(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode MODE=$$mode || exit 1; \
	done

eco-channel:
	$(CHANNEL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_round.tcl RUN_LOG_NAME_STEM=6_eco

# top level, on the partition's views
synth-scrubwren: abstract-channel
	$(call stage,scrubwren,synth,results/1_synth.odb,$(scrubwren_synth),$(call synth_steps,scrubwren))
	@echo "scrubwren: $$(grep -c '^ *sg13g2_' $(SCRUBWREN_RESULTS)/1_2_yosys.v) cells at synthesis, \
	$$(grep -c '^ *sg13g2_buf_' $(SCRUBWREN_RESULTS)/1_2_yosys.v) of them buffers from abc"

floorplan-scrubwren: synth-scrubwren
	$(call stage,scrubwren,floorplan,results/2_floorplan.odb,$(scrubwren_floorplan),$(call floorplan_steps,scrubwren))

place-scrubwren: floorplan-scrubwren
	$(call stage,scrubwren,place,results/3_place.odb,$(scrubwren_place),$(call place_steps,scrubwren))

# the trunk and the padded local trees, which follow the partition's latency in its views
cts-scrubwren: place-scrubwren
	$(call stage,scrubwren,cts,results/4_cts.odb,$(scrubwren_cts),$(call cts_steps,scrubwren))

grt-scrubwren: cts-scrubwren
	$(call stage,scrubwren,grt,results/5_1_grt.odb,$(scrubwren_grt),$(call grt_steps,scrubwren))

route-scrubwren: route-eco-scrubwren

detail-route-scrubwren: grt-scrubwren
	$(call stage,scrubwren,route,results/5_3_fillcell.odb,$(scrubwren_route),$(call route_steps,scrubwren))

repair-scrubwren: detail-route-scrubwren
	$(call stage,scrubwren,repair,results/5_7_repair.odb,$(scrubwren_repair),$(call repair_steps,scrubwren,5_7_repair,shift))

route-eco-scrubwren: repair-scrubwren
	$(call stage,scrubwren,eco,results/5_10_electrical.odb,$(scrubwren_eco),$(call eco_steps,scrubwren,5_7_repair))

final-scrubwren: route-scrubwren
	$(call stage,scrubwren,final,results/6_final.gds,$(scrubwren_final),$(call final_steps,scrubwren))

stamp-scrubwren:
	rm -f $(call stamps,scrubwren)/*.sha256
	$(call adopt,scrubwren,synth,results/1_synth.odb,$(scrubwren_synth))
	$(call adopt,scrubwren,floorplan,results/2_floorplan.odb,$(scrubwren_floorplan),synth)
	$(call adopt,scrubwren,place,results/3_place.odb,$(scrubwren_place),floorplan)
	$(call adopt,scrubwren,cts,results/4_cts.odb,$(scrubwren_cts),place)
	$(call adopt,scrubwren,grt,results/5_1_grt.odb,$(scrubwren_grt),cts)
	$(call adopt,scrubwren,route,results/5_3_fillcell.odb,$(scrubwren_route),grt)
	$(call adopt,scrubwren,repair,results/5_7_repair.odb,$(scrubwren_repair),route)
	$(call adopt,scrubwren,eco,results/5_10_electrical.odb,$(scrubwren_eco),repair)
	$(call adopt,scrubwren,final,results/6_final.gds,$(scrubwren_final),eco)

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

ci: ci-function test-lanes20 test-ring-release test-reset-window test-clear-window ci-flow place-scrubwren
	$(MAKE) check-scrubwren
	signoff run signoff/channel.toml --early $(CHANNEL_RESULTS)/3_place.odb --out $(BUILD)/ci/channel.early
	signoff run signoff/scrubwren.toml --early $(SCRUBWREN_RESULTS)/3_place.odb --out $(BUILD)/ci/scrubwren.early

# the ring reset's release into clk, watched from outside the bench at the synchronizers that it clears,
# since the sign-off bench may not reach inside the design
test-ring-release:
	$(PYTHON) tb/run_bench.py --check $(RING_RELEASE_CHECK) --rtl $(TOP_RTL) --build $(OWN_WORK)/ring_release

# the ring reset with a skew taken from release 1.0's layout at the channel clear's loads in the timing
# accumulator, the map port and the map macro's pins
CLEAR_WINDOW = $(BUILD)/clear_window

test-clear-window:
	$(PYTHON) tb/run_bench.py --check tests/rtl/clear_window_check.sv --rtl rtl --build $(CLEAR_WINDOW) --jobs 2 \
	  "+test=clear_window +corner=slow" "+test=clear_window +corner=fast"

# the workload and the full-load tests at the smallest lane count, which the bench cannot set itself
test-lanes20:
	$(PYTHON) tb/run_bench.py --lanes 20 --build $(BUILD)/lanes20 \
	  +test=workload +test=mixed,mapload,mapload_long,mapload_onetable,drainhold,bistskip,tableorder,mapwait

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

# the whole sign-off: both levels to GDS, the command on each, then the project's own checks on the
# final layout and RTL; every check runs even when an earlier one fails, and the target fails if any did
SIGNOFF_OUT = $(BUILD)/signoff
# --record renews runs/signoff.csv from the run, --release applies the release bars
SIGNOFF_FLAGS ?=
OWN_CHECKS = own-flat-timing own-clock-slew own-ir own-utilization own-upf own-antenna own-tm2-space test-ring-release own-four-state own-scan own-power-off own-bist test-reset-window test-clear-window

signoff:
	$(MAKE) views-channel
	$(MAKE) final-scrubwren
	$(MAKE) sources-channel
	status=0; \
	signoff run signoff/channel.toml --out $(SIGNOFF_OUT)/channel -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/scrubwren.toml --out $(SIGNOFF_OUT)/scrubwren -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# the ring reset and rst_n asserted with the skew of release 1.0's layout (runs/reset_windows.rst) at
# every offset from a clk edge, watched at the ring's copies of REPORT_COUNT, GAIN, PHASE, FRAMES and
# the BIST results, and a BIST start queued during a run
RESET_WINDOW = $(BUILD)/reset_window

test-reset-window:
	$(PYTHON) tb/run_bench.py --check tests/rtl/reset_window_check.sv --rtl rtl \
	  --build $(RESET_WINDOW)/ring --jobs 2 "+test=reset_window +corner=slow" "+test=reset_window +corner=fast"
	$(PYTHON) tb/run_bench.py --check tests/rtl/status_window_check.sv --rtl rtl \
	  --build $(RESET_WINDOW)/status --jobs 2 "+test=status_window +corner=slow" "+test=status_window +corner=fast"

# the top that the own checks and the hand-off take: its build under build/, its sign-off output and
# its RTL
TOP_RUN ?= scrubwren
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/scrubwren
TOP_RTL ?= rtl
RING_RELEASE_CHECK ?= tests/rtl/ring_release_check.sv
TOP_RESULTS = $(BUILD)/$(TOP_RUN)/results
OWN_REPORTS = $(if $(filter scrubwren,$(TOP_RUN)),$(SIGNOFF_OUT),$(SIGNOFF_OUT)/own-$(TOP_RUN))
OWN_WORK = $(if $(filter scrubwren,$(TOP_RUN)),$(BUILD),$(OWN_REPORTS))

own-flat-timing:
	$(PYTHON) scripts/flat_timing.py --top $(TOP_SIGNOFF) --report $(OWN_REPORTS)/flat_timing.txt

own-clock-slew:
	$(PYTHON) scripts/clock_slew.py --top $(TOP_SIGNOFF) --partition $(SIGNOFF_OUT)/channel \
	  --report $(OWN_REPORTS)/clock_slew.txt

own-ir:
	$(PYTHON) scripts/ir_sum.py --top $(TOP_SIGNOFF) --images $(OWN_REPORTS)/ir_maps

own-utilization:
	$(PYTHON) scripts/check_floorplan.py channel $(BUILD)/channel 6_final.odb
	$(PYTHON) scripts/check_floorplan.py scrubwren $(BUILD)/$(TOP_RUN) 6_final.odb

own-upf:
	$(PYTHON) scripts/upf_check.py --scrubwren $(BUILD)/$(TOP_RUN) --work $(OWN_REPORTS)/upf_check

# the kit's antenna deck made stricter at run time, on the whole block's GDS with the partitions' layouts,
# since the partition's abstract has no antenna values and the router's check passes nets across its edge
own-antenna:
	$(PYTHON) scripts/antenna_strict.py $(TOP_RESULTS)/6_final.gds --top scrubwren --partition-cell channel \
	  --work $(OWN_WORK)/antenna --report $(OWN_REPORTS)/antenna.txt

# TopMetal2 space beside wide lines (rule TM2.bR), which the PDK's deck codes so that it finds nothing
own-tm2-space:
	$(PYTHON) scripts/tm2_wide_space.py $(TOP_RESULTS)/6_final.gds --top scrubwren --report $(OWN_REPORTS)/tm2_wide_space.txt

# hand-off views of both levels and of the whole block from the final databases and the sign-off
# parasitics, each read back once by an installed tool
HANDOFF_OUT = $(OWN_WORK)/handoff

handoff:
	$(PYTHON) scripts/handoff.py --scrubwren $(BUILD)/$(TOP_RUN) --top-signoff $(TOP_SIGNOFF) --out $(HANDOFF_OUT)

own-four-state:
	$(PYTHON) scripts/four_state.py --netlist --stage final --top-results $(TOP_RESULTS) --work $(OWN_WORK)/own_checks

own-scan:
	$(PYTHON) scripts/scan_shift.py --level channel --stage final --work $(OWN_WORK)/own_checks
	$(PYTHON) scripts/scan_shift.py --level scrubwren --stage final --top-results $(TOP_RESULTS) --work $(OWN_WORK)/own_checks

own-power-off:
	$(PYTHON) scripts/power_off.py --stage final --top-results $(TOP_RESULTS) --work $(OWN_WORK)/own_checks

own-bist:
	$(PYTHON) scripts/bist_netlist.py --stage final --top-results $(TOP_RESULTS) --work $(OWN_WORK)/own_checks
