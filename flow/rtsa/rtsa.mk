# rtsa top flow

SYNTH_TARGETS += synth-rtsa
PLACE_TARGETS += place-rtsa
CHECK_TARGETS += check-rtsa
EARLY_TARGETS += early-rtsa

RTSA ?= build/rtsa

# partition views, database and layout
# The top is synthesized and placed with the views of the placed partition, so
# that it can start while the partition is routed. Its clock trees, routing and
# sign-off use the routed partition's views, and the tree stage first checks
# that the routed abstract has the size, pins and obstructions of the placed one.
RTSA_PLACE_VIEWS ?= $(BAND)/views_placed
RTSA_TREE_VIEWS ?= $(BAND)/views_tree
RTSA_BAND_VIEWS ?= $(BAND)/views
RTSA_BAND_LEF := $(RTSA_PLACE_VIEWS)/band_engine.lef
RTSA_BAND_LIB := $(RTSA_PLACE_VIEWS)/band_engine_slow.lib
RTSA_FINAL_LEF := $(RTSA_BAND_VIEWS)/band_engine.lef
RTSA_BAND_DB ?= $(BAND)/5_4_place.odb
RTSA_BAND_GDS ?= $(BAND)/final/6_final.gds

$(RTSA)/stamps/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

rtsa_sums = $(patsubst %,$(RTSA)/stamps/%.sum,$(1))
rtsa_script = $(patsubst $(RTSA)/stamps/%.sum,%,$<)
rtsa_log = $(RTSA)/logs/$(basename $(@F)).log
# The tree, repair and routing stages time the partitions with the views of
# its repaired tree, so that they can run while the partition is routed. The
# repair round on the routed top, the reports after it and sign-off use the
# routed partition's views.
RTSA_STAGE_VIEWS = $(RTSA_BAND_VIEWS)
rtsa_env = RTSA_BUILD=$(RTSA) RTSA_BAND_LIB=$(RTSA_BAND_LIB) RTSA_BAND_VIEWS=$(RTSA_STAGE_VIEWS) RTSA_BAND_DB=$(RTSA_BAND_DB)

# Run the stage script named by the first prerequisite.
define rtsa_stage
@mkdir -p $(RTSA)/logs
@echo "== $(rtsa_script) -> $@"
$(STAGE_ENV) $(rtsa_env) $(OPENROAD) $(rtsa_script) 2>&1 | tee $(rtsa_log) | $(band_quiet)
endef

RTSA_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/band/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RTSA_COMMON := $(call rtsa_sums,flow/common/stage.tcl flow/rtsa/settings.tcl constraints/rtsa_func.sdc) $(RTSA_BAND_LIB)

# synthesis, ORFS at the slow corner with the partition as a black box
# Same rules as the partition. The platform sets DONT_USE_CELLS itself, so the
# list goes on the command line.
RTSA_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
RTSA_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rtsa/config.mk \
  WORK_HOME=$(CURDIR)/$(RTSA)/orfs \
  BAND_LEF=$(abspath $(RTSA_BAND_LEF)) BAND_LIB=$(abspath $(RTSA_BAND_LIB)) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(RTSA_DONT_USE)"
RTSA_ORFS_RESULTS := $(RTSA)/orfs/results/asap7/rtsa/base

$(RTSA)/1_synth.odb: $(call rtsa_sums,$(RTSA_RTL) flow/rtsa/config.mk constraints/rtsa_func.sdc) $(RTSA_BAND_LIB)
	@mkdir -p $(RTSA)/logs
	$(RTSA_ORFS) clean_synth
	# Run synthesis serially: the stock rule names 1_2_yosys.v and .sdc as two targets, so a parallel make runs Yosys twice on the same files.
	$(RTSA_ORFS) -j1 synth 2>&1 | tee $(RTSA)/logs/1_synth.log | sed -n -E '/^(Elapsed|Error|ERROR)|Chip area/p'
	mkdir -p $(RTSA)/synth
	cp $(RTSA_ORFS_RESULTS)/1_2_yosys.v $(RTSA)/synth/1_synth.v
	cp $(RTSA_ORFS_RESULTS)/1_synth.odb $@

# floorplan, partitions, pins, taps and power grid
$(RTSA)/2_1_floorplan.odb: $(call rtsa_sums,flow/rtsa/floorplan.tcl) $(RTSA)/1_synth.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/2_2_pins.odb: $(call rtsa_sums,flow/rtsa/pins.tcl) $(RTSA)/2_1_floorplan.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/2_3_tapcells.odb: $(call rtsa_sums,flow/rtsa/tapcells.tcl) $(RTSA)/2_2_pins.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/3_pdn.odb: $(call rtsa_sums,flow/rtsa/pdn.tcl) $(RTSA)/2_3_tapcells.odb $(RTSA_COMMON)
	$(rtsa_stage)

# scan flops, placement, chains, repair and legalization
$(RTSA)/4_scan.odb: $(call rtsa_sums,flow/rtsa/scan.tcl) $(RTSA)/3_pdn.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/5_1_gpl.odb: $(call rtsa_sums,flow/rtsa/global_place.tcl) $(RTSA)/4_scan.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/5_2_chains.odb: $(call rtsa_sums,flow/rtsa/scan_chains.tcl flow/rtsa/scan_groups.tcl) $(RTSA)/5_1_gpl.odb $(RTSA_BAND_DB) $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/5_3_repair.odb: $(call rtsa_sums,flow/rtsa/repair.tcl) $(RTSA)/5_2_chains.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/5_4_place.odb: $(call rtsa_sums,flow/rtsa/detail_place.tcl) $(RTSA)/5_3_repair.odb $(RTSA_COMMON)
	$(rtsa_stage)

# clock trees and their repair, timed with every corner's partition view
RTSA_TREE_COMMON := $(call rtsa_sums,flow/rtsa/corners.tcl) $(RTSA_COMMON) $(RTSA_TREE_VIEWS)/band_engine.lef \
  $(foreach corner,slow fast typical,$(RTSA_TREE_VIEWS)/band_engine_$(corner).lib)
RTSA_ROUTED_COMMON := $(call rtsa_sums,flow/rtsa/corners.tcl) $(RTSA_COMMON) $(RTSA_FINAL_LEF) \
  $(foreach corner,slow fast typical,$(RTSA_BAND_VIEWS)/band_engine_$(corner).lib)
$(foreach stage,6_1_cts 6_2_repair 6_3_grt 6_4_route,$(eval $(RTSA)/$(stage).odb $(RTSA)/reports/$(stage).txt: private RTSA_STAGE_VIEWS = $(RTSA_TREE_VIEWS)))
$(RTSA)/6_1_cts.odb: $(call rtsa_sums,flow/rtsa/clock_tree.tcl) $(RTSA)/5_4_place.odb $(RTSA_TREE_COMMON)
	$(rtsa_stage)
$(RTSA)/6_2_repair.odb: $(call rtsa_sums,flow/rtsa/clock_repair.tcl) $(RTSA)/6_1_cts.odb $(RTSA_TREE_COMMON)
	$(rtsa_stage)

# routing and fill
$(RTSA)/6_3_grt.odb: $(call rtsa_sums,flow/rtsa/global_route.tcl) $(RTSA)/6_2_repair.odb $(RTSA_TREE_COMMON)
	$(rtsa_stage)
$(RTSA)/6_4_route.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(RTSA)/6_4_route.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(RTSA)/6_4_route.odb: $(call rtsa_sums,flow/rtsa/detail_route.tcl) $(RTSA)/6_3_grt.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/6_4_extract.spef: $(call rtsa_sums,flow/rtsa/extract.tcl flow/common/eco.tcl) $(RTSA)/6_4_route.odb
	$(rtsa_stage)
$(RTSA)/6_4_eco.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(RTSA)/6_4_eco.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(RTSA)/6_4_eco.odb: $(call rtsa_sums,flow/rtsa/eco.tcl flow/rtsa/port_balance.tcl flow/common/eco.tcl) $(RTSA)/6_4_route.odb $(RTSA)/6_4_extract.spef $(RTSA_ROUTED_COMMON)
	$(rtsa_stage)
# the last repair on the routed top, timed on the extraction of the round's database, with the nets that the round's routing left with violations
$(RTSA)/6_4_last_extract.spef: private STAGE_ENV = EXTRACT_INPUT=6_4_eco.odb EXTRACT_OUTPUT=6_4_last_extract.spef
$(RTSA)/6_4_last_extract.spef: $(call rtsa_sums,flow/rtsa/extract.tcl flow/common/eco.tcl) $(RTSA)/6_4_eco.odb
	$(rtsa_stage)
$(RTSA)/6_4_last.odb: private STAGE_THREADS = $(ROUTE_THREADS)
$(RTSA)/6_4_last.odb: private STAGE_LOCK = $(ROUTE_LOCK)
$(RTSA)/6_4_last.odb: private STAGE_ENV = LAST_INPUT=6_4_eco.odb LAST_SPEF=6_4_last_extract.spef LAST_DRC=6_4_eco.drc LAST_OUTPUT=6_4_last
$(RTSA)/6_4_last.odb: $(call rtsa_sums,flow/rtsa/eco_last.tcl flow/common/eco.tcl) $(RTSA)/6_4_eco.odb $(RTSA)/6_4_last_extract.spef $(RTSA_ROUTED_COMMON)
	$(rtsa_stage)
$(RTSA)/6_5_fill.odb: $(call rtsa_sums,flow/rtsa/fill.tcl) $(RTSA)/6_4_last.odb $(RTSA_COMMON)
	$(rtsa_stage)
$(RTSA)/final/6_final.odb: $(call rtsa_sums,flow/rtsa/final.tcl flow/common/eco.tcl) $(RTSA)/6_5_fill.odb $(RTSA_COMMON)
	$(rtsa_stage)

# GDS from the final DEF with the cells' and the partition's layouts
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there. The partition's SRAMs and register files have no layout, so
# every fake* cell may stay empty (def2stream.py fails on any other empty cell).
RTSA_KIT := $(FLOW_HOME)/platforms/asap7
RTSA_LEFS := $(RTSA_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(RTSA_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(RTSA_FINAL_LEF))
RTSA_LAYOUTS := $(foreach vt,L R SL,$(RTSA_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(RTSA_BAND_GDS))

$(RTSA)/final/6_final.gds: $(RTSA)/final/6_final.odb $(RTSA_BAND_GDS) $(RTSA_FINAL_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(RTSA_KIT)/KLayout/asap7.lyt \
	  --output $(RTSA)/final/rtsa.lyt --lef-files $(RTSA_LEFS) --reference-dir $(RTSA)/final
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rtsa -rd in_def=$(RTSA)/final/6_final.def \
	  -rd in_files="$(RTSA_LAYOUTS)" -rd seal_file="" -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(RTSA)/final/rtsa.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RTSA)/logs/6_final_gds.log | sed -n '/ERROR\|WARNING/p'
	mv $(@:.gds=.part.gds) $@

# reports with clock trees, at every corner
RTSA_TREE_STAGES := 6_1_cts 6_2_repair 6_3_grt 6_4_route 6_4_eco 6_4_last 6_5_fill
RTSA_TREE_REPORTS := $(patsubst %,$(RTSA)/reports/%.txt,$(RTSA_TREE_STAGES) 6_final)
$(RTSA_TREE_REPORTS): $(RTSA)/reports/%.txt: $(call rtsa_sums,flow/rtsa/report_tree.tcl) $(RTSA_ROUTED_COMMON)
	@mkdir -p $(RTSA)/logs
	$(rtsa_env) REPORT_STAGE=$* $(OPENROAD) $(rtsa_script) 2>&1 | tee $(RTSA)/logs/report_$*.log | sed -n '/^== $*/,$$p'
$(foreach stage,$(RTSA_TREE_STAGES),$(eval $(RTSA)/reports/$(stage).txt: $(RTSA)/$(stage).odb))
$(RTSA)/reports/6_final.txt: $(RTSA)/final/6_final.odb

$(RTSA)/reports/%.txt: $(call rtsa_sums,flow/rtsa/report.tcl) $(RTSA)/%.odb $(RTSA_COMMON)
	@mkdir -p $(RTSA)/logs
	$(rtsa_env) REPORT_STAGE=$* $(OPENROAD) $(rtsa_script) 2>&1 | tee $(RTSA)/logs/report_$*.log | sed -n '/^== $*/,$$p'

# The floorplan check must fail on the bad case in tests/cases, for every
# fault planted there.
RTSA_BAD := $(RTSA)/bad

# The tree stage's abstract check must fail on an abstract with a moved pin and a layer left open.
.PHONY: check-abstract-bad
check-abstract-bad: $(RTSA)/5_4_place.odb $(RTSA_BAND_LEF)
	@mkdir -p $(RTSA_BAD)
	! CHECK_DB=$< GOOD_LEF=$(RTSA_BAND_LEF) BAD_LEF=$(RTSA_BAD)/bad_band_engine.lef \
	  $(OPENROAD) tests/cases/rtsa_bad_abstract.tcl > $(RTSA_BAD)/check_abstract.log 2>&1
	$(call band_expect,$(RTSA_BAD)/check_abstract.log,tests/cases/rtsa_bad_abstract.expected)

.PHONY: check-rtsa check-rtsa-bad
check-rtsa: $(RTSA)/5_4_place.odb
	$(rtsa_env) CHECK_DB=$< $(OPENROAD) flow/rtsa/check_floorplan.tcl 2>&1 | tee $(RTSA)/logs/check_floorplan.log | $(band_quiet)

check-rtsa-bad: $(RTSA)/5_4_place.odb
	@mkdir -p $(RTSA_BAD)
	$(rtsa_env) BAD_DB=$(RTSA_BAD)/bad_floorplan.odb $(OPENROAD) tests/cases/rtsa_bad_floorplan.tcl 2>&1 | tee $(RTSA_BAD)/generate.log | sed -n '/^==/p'
	! $(rtsa_env) CHECK_DB=$(RTSA_BAD)/bad_floorplan.odb $(OPENROAD) flow/rtsa/check_floorplan.tcl > $(RTSA_BAD)/check_floorplan.log 2>&1
	$(call band_expect,$(RTSA_BAD)/check_floorplan.log,tests/cases/rtsa_bad_floorplan.expected)

# sign-off's early checks on the placed top
.PHONY: early-rtsa
early-rtsa: $(RTSA)/5_4_place.odb
	signoff run signoff/rtsa.toml --early $< --out $(RTSA)/early

# cell density of the global-routed top in 5 um tiles, and its picture
$(RTSA)/reports/6_3_grt_density.png: $(call rtsa_sums,flow/rtsa/density_map.tcl flow/band_engine/congestion_image.py) $(RTSA)/6_3_grt.odb
	RTSA_BUILD=$(RTSA) DENSITY_STAGE=6_3_grt $(OPENROAD) flow/rtsa/density_map.tcl 2>&1 | tee $(RTSA)/logs/6_3_density.log | sed -n '/^tile\|^==/p'
	python3 flow/band_engine/congestion_image.py $(RTSA)/reports/6_3_grt_density.csv $@

# stage targets
.PHONY: synth-rtsa floorplan-rtsa gpl-rtsa place-rtsa cts-rtsa grt-rtsa route-rtsa clean-rtsa
synth-rtsa: $(RTSA)/1_synth.odb
floorplan-rtsa: $(RTSA)/3_pdn.odb
gpl-rtsa: $(RTSA)/5_2_chains.odb
place-rtsa: $(RTSA)/reports/5_4_place.txt
cts-rtsa: $(RTSA)/6_2_repair.odb
grt-rtsa: $(RTSA)/6_3_grt.odb $(RTSA)/reports/6_3_grt_density.png
route-rtsa: $(RTSA)/final/6_final.gds $(RTSA)/reports/6_final.txt
clean-rtsa:
	rm -rf $(RTSA)
$(RTSA)/final/6_final.spef $(RTSA)/final/6_final.v $(RTSA)/final/6_final.def: $(RTSA)/final/6_final.odb ;
