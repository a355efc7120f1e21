# RTSA engine build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD = $(STAGE_LOCK) openroad -no_init -no_splash -threads $(STAGE_THREADS) -exit
STAGE_THREADS = $(THREADS)

# Detailed routing runs on more threads, pinned so that its results repeat.
ROUTE_THREADS ?= 12
# A detailed route of the partition takes up to 33 GB and one of the top up
# to 23 GB, so the stages that route in detail hold one lock between them:
# under make -j the two levels then route one at a time.
ROUTE_LOCK = flock $(CURDIR)/build/route.lock
STAGE_LOCK =

FORCE:

# Targets that every level adds to. flow/rtsa/rtsa.mk appends the top's own.
SYNTH_TARGETS := synth-band_engine
PLACE_TARGETS := place-band_engine
CHECK_TARGETS := check-band_engine
EARLY_TARGETS := early-band_engine
VIEWS_TARGETS := views-band_engine

# ---------------------------------------------------------------------------
# band_engine
# ---------------------------------------------------------------------------

BAND := $(CURDIR)/build/band_engine

# A stamp changes only when the content of its file does, so a touched but
# unchanged file restarts no stage.
$(BAND)/stamps/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

band_sums = $(patsubst %,$(BAND)/stamps/%.sum,$(1))
band_script = $(patsubst $(BAND)/stamps/%.sum,%,$<)
band_log = $(BAND)/logs/$(basename $(@F)).log

# Run the stage script named by the first prerequisite.
define band_stage
@mkdir -p $(BAND)/logs
@echo "== $(band_script) -> $@"
$(STAGE_ENV) BAND_BUILD=$(BAND) $(OPENROAD) $(band_script) 2>&1 | tee $(band_log) | $(band_quiet)
endef

# Leave library loading out of the terminal; the log keeps it.
band_quiet := sed -e '/^read_liberty/d' -e '/ODB-0227/d' -e '/ODB-0394/d'

BAND_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/band/*.sv))
BAND_COMMON := $(call band_sums,flow/common/stage.tcl flow/band_engine/settings.tcl constraints/band_engine_func.sdc)

# synthesis, ORFS at the slow corner
# DFFHQx4 has no scan twin, and SLVT comes in only by repair. The platform
# sets DONT_USE_CELLS itself, so the list goes on the command line.
BAND_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
BAND_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/band_engine/config.mk \
  WORK_HOME=$(BAND)/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(BAND_DONT_USE)"
BAND_ORFS_RESULTS := $(BAND)/orfs/results/asap7/band_engine/base

$(BAND)/1_synth.odb: $(call band_sums,$(BAND_RTL) flow/band_engine/config.mk constraints/band_engine_func.sdc)
	@mkdir -p $(BAND)/logs
	$(BAND_ORFS) clean_synth
	# Run synthesis serially: the stock rule names 1_2_yosys.v and .sdc as two targets, so a parallel make runs Yosys twice on the same files.
	$(BAND_ORFS) -j1 synth 2>&1 | tee $(BAND)/logs/1_synth.log | sed -n -E '/^(Elapsed|Error|ERROR)|Chip area/p'
	mkdir -p $(BAND)/synth
	cp $(BAND_ORFS_RESULTS)/1_2_yosys.v $(BAND)/synth/1_synth.v
	cp $(BAND_ORFS_RESULTS)/1_synth.odb $@

$(BAND)/reports/1_synth.txt: $(call band_sums,flow/band_engine/report.tcl) $(BAND)/1_synth.odb $(BAND_COMMON)
	@mkdir -p $(BAND)/logs
	BAND_BUILD=$(BAND) REPORT_STAGE=1_synth $(OPENROAD) $(band_script) 2>&1 | tee $(BAND)/logs/report_1_synth.log | sed -n '/^== 1_synth/,$$p'

# floorplan, macros, pins, taps and power grid
$(BAND)/2_1_floorplan.odb: $(call band_sums,flow/band_engine/floorplan.tcl) $(BAND)/1_synth.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/2_2_macros.odb: $(call band_sums,flow/band_engine/macros.tcl) $(BAND)/2_1_floorplan.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/2_3_pins.odb: $(call band_sums,flow/band_engine/pins.tcl) $(BAND)/2_2_macros.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/2_4_tapcells.odb: $(call band_sums,flow/band_engine/tapcells.tcl) $(BAND)/2_3_pins.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/3_pdn.odb: $(call band_sums,flow/band_engine/pdn.tcl) $(BAND)/2_4_tapcells.odb $(BAND_COMMON)
	$(band_stage)

# scan flops, global placement and chains
$(BAND)/4_scan.odb: $(call band_sums,flow/band_engine/scan.tcl) $(BAND)/3_pdn.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/5_1_gpl.odb: $(call band_sums,flow/band_engine/global_place.tcl) $(BAND)/4_scan.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/5_2_chains.odb: $(call band_sums,flow/band_engine/scan_chains.tcl) $(BAND)/5_1_gpl.odb $(BAND_COMMON)
	$(band_stage)

# repair and legalization
$(BAND)/5_3_repair.odb: $(call band_sums,flow/band_engine/repair.tcl) $(BAND)/5_2_chains.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/5_4_place.odb: $(call band_sums,flow/band_engine/detail_place.tcl) $(BAND)/5_3_repair.odb $(BAND_COMMON)
	$(band_stage)

# clock tree and repair with propagated clocks
BAND_CORNERS := $(call band_sums,flow/band_engine/corners.tcl)
$(BAND)/6_1_cts.odb: $(call band_sums,flow/band_engine/clock_tree.tcl) $(BAND)/5_4_place.odb $(BAND_COMMON)
	$(band_stage)
$(BAND)/6_2_repair.odb: $(call band_sums,flow/band_engine/tree_repair.tcl) $(BAND)/6_1_cts.odb $(BAND_CORNERS) $(BAND_COMMON)
	$(band_stage)

# routing
$(BAND)/7_1_grt.odb: $(call band_sums,flow/band_engine/global_route.tcl) $(BAND)/6_2_repair.odb $(BAND_CORNERS) $(BAND_COMMON)
	$(band_stage)
$(BAND)/reports/7_1_congestion.png: $(call band_sums,flow/band_engine/congestion_map.tcl flow/band_engine/congestion_image.py) $(BAND)/7_1_grt.odb
	BAND_BUILD=$(BAND) $(OPENROAD) flow/band_engine/congestion_map.tcl 2>&1 | tee $(BAND)/logs/7_1_congestion.log | sed -n '/^==/p'
	python3 flow/band_engine/congestion_image.py $(BAND)/reports/7_1_congestion.csv $@
$(BAND)/7_2_route.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(BAND)/7_2_route.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(BAND)/7_2_route.odb: $(call band_sums,flow/band_engine/detail_route.tcl) $(BAND)/7_1_grt.odb $(BAND_COMMON)
	$(band_stage)

# a repair round on the routed database with its own extraction, then global and detailed routing again
$(BAND)/7_3_extract.spef: private STAGE_ENV = EXTRACT_INPUT=7_2_route.odb EXTRACT_OUTPUT=7_3_extract.spef
$(BAND)/7_3_extract.spef: $(call band_sums,flow/band_engine/extract.tcl flow/common/eco.tcl) $(BAND)/7_2_route.odb
	$(band_stage)
$(BAND)/7_3_eco.odb: private STAGE_ENV = ECO_INPUT=7_2_route.odb ECO_SPEF=7_3_extract.spef ECO_OUTPUT=7_3_eco
$(BAND)/7_3_eco.odb: $(call band_sums,flow/band_engine/eco.tcl flow/common/eco.tcl) $(BAND)/7_2_route.odb $(BAND)/7_3_extract.spef $(BAND_CORNERS) $(BAND_COMMON)
	$(band_stage)
$(BAND)/7_4_grt.odb: private STAGE_ENV = GRT_INPUT=7_3_eco.odb GRT_OUTPUT=7_4_grt
$(BAND)/7_4_grt.odb: $(call band_sums,flow/band_engine/global_route.tcl) $(BAND)/7_3_eco.odb $(BAND_CORNERS) $(BAND_COMMON)
	$(band_stage)
$(BAND)/7_5_route.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(BAND)/7_5_route.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(BAND)/7_5_route.odb: private STAGE_ENV = ROUTE_INPUT=7_4_grt.odb ROUTE_OUTPUT=7_5_route
$(BAND)/7_5_route.odb: $(call band_sums,flow/band_engine/detail_route.tcl) $(BAND)/7_4_grt.odb $(BAND_COMMON)
	$(band_stage)

# the last repair round on the final routing: sizes and buffers, routing only the nets that it changes
$(BAND)/7_6_extract.spef: private STAGE_ENV = EXTRACT_INPUT=7_5_route.odb EXTRACT_OUTPUT=7_6_extract.spef
$(BAND)/7_6_extract.spef: $(call band_sums,flow/band_engine/extract.tcl flow/common/eco.tcl) $(BAND)/7_5_route.odb
	$(band_stage)
$(BAND)/7_7_eco.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(BAND)/7_7_eco.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(BAND)/7_7_eco.odb: $(call band_sums,flow/band_engine/eco_final.tcl flow/common/eco.tcl) $(BAND)/7_5_route.odb $(BAND)/7_6_extract.spef $(BAND_CORNERS) $(BAND_COMMON)
	$(band_stage)
# a second round with the tree left as routed, for the hold misses that the first round's clock changes leave;
# its routing ended with 57 router violations, which the next stage routes again
$(BAND)/7_8_extract.spef: private STAGE_ENV = EXTRACT_INPUT=7_7_eco.odb EXTRACT_OUTPUT=7_8_extract.spef
$(BAND)/7_8_extract.spef: $(call band_sums,flow/band_engine/extract.tcl flow/common/eco.tcl) $(BAND)/7_7_eco.odb
	$(band_stage)
$(BAND)/7_9_eco.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(BAND)/7_9_eco.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(BAND)/7_9_eco.odb: private STAGE_ENV = ECO_INPUT=7_7_eco.odb ECO_SPEF=7_8_extract.spef ECO_OUTPUT=7_9_eco ECO_CLOCKS=0
$(BAND)/7_9_eco.odb: $(call band_sums,flow/band_engine/eco_final.tcl flow/common/eco.tcl) $(BAND)/7_7_eco.odb $(BAND)/7_8_extract.spef $(BAND_CORNERS) $(BAND_COMMON)
	$(band_stage)
# the nets that 7_9_eco's routing left with violations, routed again on the kept wires
$(BAND)/7_10_fix.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(BAND)/7_10_fix.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(BAND)/7_10_fix.odb: private STAGE_ENV = FIX_INPUT=7_9_eco.odb FIX_REPORT=7_9_eco_drc.rpt FIX_OUTPUT=7_10_fix
$(BAND)/7_10_fix.odb: $(call band_sums,flow/band_engine/route_fix.tcl flow/common/eco.tcl) $(BAND)/7_9_eco.odb $(BAND_COMMON)
	$(band_stage)

# the clock leaves over the typical corner's target after the route fix, sized up or split and routed on the kept wires
$(BAND)/7_11_extract.spef: private STAGE_ENV = EXTRACT_INPUT=7_10_fix.odb EXTRACT_OUTPUT=7_11_extract.spef
$(BAND)/7_11_extract.spef: $(call band_sums,flow/band_engine/extract.tcl flow/common/eco.tcl) $(BAND)/7_10_fix.odb
	$(band_stage)
$(BAND)/7_11_clock.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(BAND)/7_11_clock.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(BAND)/7_11_clock.odb: private STAGE_ENV = CLOCK_INPUT=7_10_fix.odb CLOCK_SPEF=7_11_extract.spef CLOCK_OUTPUT=7_11_clock
$(BAND)/7_11_clock.odb: $(call band_sums,flow/band_engine/clock_fix.tcl flow/common/eco.tcl) $(BAND)/7_10_fix.odb $(BAND)/7_11_extract.spef $(BAND_COMMON)
	$(band_stage)

# fill, final database, netlist and extracted parasitics
$(BAND)/final/6_final.odb: $(call band_sums,flow/band_engine/final.tcl flow/common/eco.tcl) $(BAND)/7_11_clock.odb $(BAND_COMMON)
	@mkdir -p $(BAND)/final
	$(band_stage)
$(BAND)/final/6_final.spef $(BAND)/final/6_final.def $(BAND)/final/6_final.v: $(BAND)/final/6_final.odb ;

# GDS, streamed by KLayout as ORFS does. The .lyt names its LEFs from the DEF's folder, or the vias go missing. The fakerams and fakeregfiles have no GDS.
BAND_LEF := $(FLOW_HOME)/platforms/asap7/lef
BAND_GDS := $(FLOW_HOME)/platforms/asap7/gds
$(BAND)/final/6_final.gds: $(BAND)/final/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BAND)/final/klayout.lyt \
	  --lef-files $(BAND_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(BAND_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,$(BAND_LEF)/$(macro).lef) \
	  --reference-dir $(BAND)/final
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=band_engine \
	  -rd in_def=$(BAND)/final/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(BAND_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= \
	  -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(BAND)/final/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BAND)/logs/6_final_gds.log
	mv $(@:.gds=.part.gds) $@

# reports at each corner with propagated clocks
define band_corner_report
$(BAND)/reports/$(1)_$(2).txt: $(call band_sums,flow/band_engine/report_corner.tcl) $(3) $(BAND_COMMON)
	@mkdir -p $(BAND)/logs
	BAND_BUILD=$(BAND) REPORT_STAGE=$(1) REPORT_CORNER=$(2) $(OPENROAD) $$(band_script) 2>&1 | tee $(BAND)/logs/report_$(1)_$(2).log | sed -n '/^== $(1)/,$$$$p'
endef
BAND_REPORTS :=
$(foreach stage,6_1_cts 6_2_repair 7_1_grt,$(foreach corner,slow fast typical,\
  $(eval $(call band_corner_report,$(stage),$(corner),$(BAND)/$(stage).odb))\
  $(eval BAND_REPORTS += $(BAND)/reports/$(stage)_$(corner).txt)))
$(foreach corner,slow fast typical,\
  $(eval $(call band_corner_report,6_final,$(corner),$(BAND)/final/6_final.odb))\
  $(eval BAND_REPORTS += $(BAND)/reports/6_final_$(corner).txt))

$(BAND)/reports/5_4_place.txt: $(call band_sums,flow/band_engine/report.tcl) $(BAND)/5_4_place.odb $(BAND_COMMON)
	@mkdir -p $(BAND)/logs
	BAND_BUILD=$(BAND) REPORT_STAGE=5_4_place $(OPENROAD) $(band_script) 2>&1 | tee $(BAND)/logs/report_5_4_place.log | sed -n '/^== 5_4_place/,$$p'

# checks, by default on the legal placement; CI may name 5_2_chains instead
BAND_CHECKED ?= 5_4_place

.PHONY: check-band_engine
check-band_engine: $(BAND)/$(BAND_CHECKED).odb
	BAND_BUILD=$(BAND) CHECK_DB=$< $(OPENROAD) flow/band_engine/check_placed.tcl 2>&1 | tee $(BAND)/logs/check_placed.log | $(band_quiet)
	BAND_BUILD=$(BAND) CHECK_DB=$< $(OPENROAD) flow/band_engine/check_floorplan.tcl 2>&1 | tee $(BAND)/logs/check_floorplan.log | $(band_quiet)

# Both checks must fail on the bad inputs in tests/cases, each for every fault planted there.
BAND_BAD := $(BAND)/bad

# Find every expected failure, one pattern a line, in a check's log.
band_expect = while read -r pattern; do grep -q -E -e "$$pattern" $(1) || { echo "not found in $(1): $$pattern"; exit 1; }; echo "found: $$pattern"; done < $(2)

.PHONY: check-band_engine-bad
check-band_engine-bad: $(BAND)/5_4_place.odb
	@mkdir -p $(BAND_BAD)
	BAND_BUILD=$(BAND) BAD_DB=$(BAND_BAD)/bad_floorplan.odb $(OPENROAD) tests/cases/band_engine_bad_floorplan.tcl 2>&1 | tee $(BAND_BAD)/generate.log | sed -n '/^==/p'
	! BAND_BUILD=$(BAND) CHECK_DB=$(BAND_BAD)/bad_floorplan.odb CHECK_SETTINGS=tests/cases/band_engine_bad_settings.tcl \
	  $(OPENROAD) flow/band_engine/check_floorplan.tcl > $(BAND_BAD)/check_floorplan.log 2>&1
	$(call band_expect,$(BAND_BAD)/check_floorplan.log,tests/cases/band_engine_bad_floorplan.expected)
	! BAND_BUILD=$(BAND) CHECK_DB=$(BAND_BAD)/bad_floorplan.odb CHECK_SDC=tests/cases/band_engine_bad_func.sdc \
	  $(OPENROAD) flow/band_engine/check_placed.tcl > $(BAND_BAD)/check_placed.log 2>&1
	$(call band_expect,$(BAND_BAD)/check_placed.log,tests/cases/band_engine_bad_placed.expected)

# sign-off's early checks on the checked database
.PHONY: early-band_engine
early-band_engine: $(BAND)/$(BAND_CHECKED).odb
	signoff run signoff/band_engine.toml --early $< --out $(BAND)/early

# CI stops at the legal global placement with its chains and leaves out the repair, the longest placement stage.
.PHONY: ci-band_engine
ci-band_engine:
	$(MAKE) check-band_engine early-band_engine BAND_CHECKED=5_2_chains

# timing views and abstract, one session a corner
$(BAND)/views/band_engine_slow.lib: $(call band_sums,flow/band_engine/views.tcl) $(BAND)/final/6_final.odb $(BAND_COMMON)
	BAND_BUILD=$(BAND) VIEW_CORNER=slow $(OPENROAD) $(band_script) 2>&1 | tee $(BAND)/logs/views_slow.log | sed -n '/^==/p'
$(BAND)/views/band_engine_fast.lib: $(call band_sums,flow/band_engine/views.tcl) $(BAND)/final/6_final.odb $(BAND_COMMON)
	BAND_BUILD=$(BAND) VIEW_CORNER=fast $(OPENROAD) $(band_script) 2>&1 | tee $(BAND)/logs/views_fast.log | sed -n '/^==/p'
$(BAND)/views/band_engine_typical.lib: $(call band_sums,flow/band_engine/views.tcl) $(BAND)/final/6_final.odb $(BAND_COMMON)
	BAND_BUILD=$(BAND) VIEW_CORNER=typical $(OPENROAD) $(band_script) 2>&1 | tee $(BAND)/logs/views_typical.log | sed -n '/^==/p'
$(BAND)/views/band_engine.lef: $(BAND)/views/band_engine_slow.lib ;

# views after the tree repair, for the top's tree and routing ahead of the partition's routing
define band_tree_view
$(BAND)/views_tree/band_engine_$(1).lib: $(call band_sums,flow/band_engine/views_tree.tcl) $(BAND)/6_2_repair.odb $(BAND_COMMON)
	BAND_BUILD=$(BAND) VIEW_CORNER=$(1) $(OPENROAD) $$(band_script) 2>&1 | tee $(BAND)/logs/views_tree_$(1).log | sed -n '/^==/p'
endef
$(foreach corner,slow fast typical,$(eval $(call band_tree_view,$(corner))))
$(BAND)/views_tree/band_engine.lef: $(BAND)/views_tree/band_engine_slow.lib ;

.PHONY: views-tree-band_engine
views-tree-band_engine: $(foreach corner,slow fast typical,$(BAND)/views_tree/band_engine_$(corner).lib) $(BAND)/views_tree/band_engine.lef

# early views from the placed partition, for placing the top ahead of routing
define band_placed_view
$(BAND)/views_placed/band_engine_$(1).lib: $(call band_sums,flow/band_engine/views_placed.tcl) $(BAND)/5_4_place.odb $(BAND_COMMON)
	BAND_BUILD=$(BAND) VIEW_CORNER=$(1) $(OPENROAD) $$(band_script) 2>&1 | tee $(BAND)/logs/views_placed_$(1).log | sed -n '/^==/p'
endef
$(foreach corner,slow fast typical,$(eval $(call band_placed_view,$(corner))))
$(BAND)/views_placed/band_engine.lef: $(BAND)/views_placed/band_engine_slow.lib ;

.PHONY: views-placed-band_engine
views-placed-band_engine: $(foreach corner,slow fast typical,$(BAND)/views_placed/band_engine_$(corner).lib) $(BAND)/views_placed/band_engine.lef

# stage targets
.PHONY: synth-band_engine floorplan-band_engine gpl-band_engine place-band_engine cts-band_engine grt-band_engine route-band_engine reports-band_engine views-band_engine clean-band_engine
synth-band_engine: $(BAND)/reports/1_synth.txt
floorplan-band_engine: $(BAND)/3_pdn.odb
gpl-band_engine: $(BAND)/5_2_chains.odb
place-band_engine: $(BAND)/reports/1_synth.txt $(BAND)/reports/5_4_place.txt
cts-band_engine: $(BAND)/6_2_repair.odb
grt-band_engine: $(BAND)/7_1_grt.odb $(BAND)/reports/7_1_congestion.png
route-band_engine: $(BAND)/final/6_final.gds views-band_engine
reports-band_engine: $(BAND_REPORTS)
views-band_engine: $(BAND)/views/band_engine_slow.lib $(BAND)/views/band_engine_fast.lib $(BAND)/views/band_engine_typical.lib $(BAND)/views/band_engine.lef
clean-band_engine:
	rm -rf $(BAND)

# ---------------------------------------------------------------------------
# top level, when present
# ---------------------------------------------------------------------------

-include flow/rtsa/rtsa.mk
-include scripts/sims.mk

# ---------------------------------------------------------------------------
# every level
# ---------------------------------------------------------------------------

.PHONY: synth place check early views ci
synth: $(SYNTH_TARGETS)
place: $(PLACE_TARGETS)
check: $(CHECK_TARGETS)
early: $(EARLY_TARGETS)
views: $(VIEWS_TARGETS)
# Benches, mutants and the flow side by side, as CI runs them
ci:
	THREADS=$(THREADS) scripts/ci.sh

# project measurements
-include scripts/measure.mk

# ---------------------------------------------------------------------------
# rev B margin of the routed rev A databases, and the full sign-off run
# ---------------------------------------------------------------------------

.PHONY: rev-b-margin rev-b-margin-bad signoff
rev-b-margin:
	MARGIN_DB=build/band_engine/final/6_final.odb MARGIN_SDC=constraints/band_engine_func.sdc \
	  MARGIN_PARASITICS=spef:build/band_engine/final/6_final.spef,build/band_engine/final/6_final.spef \
	  $(OPENROAD) scripts/rev_b_margin.tcl 2>&1 | tee build/band_engine/logs/rev_b_margin.log | sed -n '/^instances/,$$p'
	MARGIN_DB=build/rtsa/final/6_final.odb MARGIN_SDC=constraints/rtsa_func.sdc MARGIN_BAND_VIEWS=build/band_engine/views \
	  MARGIN_PARASITICS=spef:build/rtsa/final/6_final.spef,build/rtsa/final/6_final.spef \
	  $(OPENROAD) scripts/rev_b_margin.tcl 2>&1 | tee build/rtsa/logs/rev_b_margin.log | sed -n '/^instances/,$$p'

# The margin check must fail on the partition's tree before its hold repair.
rev-b-margin-bad: $(BAND)/6_1_cts.odb
	! MARGIN_DB=$(BAND)/6_1_cts.odb MARGIN_SDC=constraints/band_engine_func.sdc \
	  $(OPENROAD) scripts/rev_b_margin.tcl > $(BAND)/logs/rev_b_margin_bad.log 2>&1
	grep -q "REV B MARGIN FAIL" $(BAND)/logs/rev_b_margin_bad.log

# Both levels to GDS, sign-off at every level and the project's own checks
signoff:
	THREADS=$(THREADS) scripts/signoff.sh
