# Project measurements

MEASURE_THREADS ?= 4
MEASURE_OPENROAD := openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_STA := sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit
measure_quiet := sed -e '/^read_liberty/d' -e '/ODB-0227/d' -e '/ODB-0394/d' -e '/STA-1212/d' -e '/Warning 198/d'

# Databases and views, by default the final ones
MEASURE_BAND_DB ?= build/band_engine/final/6_final.odb
MEASURE_TOP_DB ?= build/rtsa/final/6_final.odb
# The final databases are measured on their own extraction; any other
# database (a placed one, or a planted bad input) on placement estimates,
# unless a SPEF is named.
MEASURE_BAND_SPEF ?= $(if $(filter build/band_engine/final/6_final.odb,$(MEASURE_BAND_DB)),build/band_engine/final/6_final.spef)
MEASURE_TOP_SPEF ?= $(if $(filter build/rtsa/final/6_final.odb,$(MEASURE_TOP_DB)),build/rtsa/final/6_final.spef)
MEASURE_BAND_VIEWS ?= build/band_engine/views
MEASURE_BAND_SIGNOFF ?= build/signoff/band_engine/report.json
MEASURE_BAND_OUT ?= build/band_engine/measure
MEASURE_TOP_OUT ?= build/rtsa/measure

measure_band_env = MEASURE_DB=$(MEASURE_BAND_DB) MEASURE_OUT=$(MEASURE_BAND_OUT) MEASURE_SPEF=$(MEASURE_BAND_SPEF) \
  MEASURE_SDC=constraints/band_engine_func.sdc
measure_top_env = MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_OUT=$(MEASURE_TOP_OUT) MEASURE_SPEF=$(MEASURE_TOP_SPEF) \
  MEASURE_SDC=constraints/rtsa_func.sdc MEASURE_BAND_LIB=$(MEASURE_BAND_VIEWS)/band_engine_slow.lib \
  MEASURE_BAND_SIGNOFF=$(MEASURE_BAND_SIGNOFF)

# Run one script on the partition and then on the top, which reads the
# partition's result file, and fail if either run fails.
define measure_levels
@mkdir -p $(MEASURE_BAND_OUT) $(MEASURE_TOP_OUT)
status=0; \
$(measure_band_env) $(MEASURE_OPENROAD) scripts/$(1).tcl 2>&1 | tee $(MEASURE_BAND_OUT)/$(1).log | $(measure_quiet) || status=1; \
$(measure_top_env) MEASURE_BAND_RESULT=$(MEASURE_BAND_OUT)/$(2) \
  $(MEASURE_OPENROAD) scripts/$(1).tcl 2>&1 | tee $(MEASURE_TOP_OUT)/$(1).log | $(measure_quiet) || status=1; \
exit $$status
endef

.PHONY: measure measure-slvt measure-clock measure-ir flat-timing flat-timing-placed measure-bad
measure: measure-slvt measure-clock measure-ir flat-timing

# SLVT share of each level's own cells and of the whole design
measure-slvt:
	$(call measure_levels,measure_slvt,slvt.txt)

# utilization on the L outline, clock insertion delay and skew
measure-clock:
	$(call measure_levels,measure_clock,clock.txt)

# static IR drop of each level and their sum
measure-ir:
	$(call measure_levels,measure_ir,ir.txt)

# Flat timing of the top with every partition copy, and the partition and the
# top alone for comparison, at the slow and the fast corner
FLAT_BAND_NETLIST ?= build/band_engine/final/6_final.v
FLAT_BAND_SPEF ?= build/band_engine/final/6_final.spef
FLAT_TOP_NETLIST ?= build/rtsa/final/6_final.v
FLAT_TOP_SPEF ?= build/rtsa/final/6_final.spef
FLAT_TOP_SDC ?= constraints/rtsa_func.sdc
FLAT_OUT ?= $(MEASURE_TOP_OUT)
FLAT_CORNERS ?= slow fast
flat_env = FLAT_OUT=$(FLAT_OUT) FLAT_TOP_SDC=$(FLAT_TOP_SDC) \
  FLAT_BAND_NETLIST=$(FLAT_BAND_NETLIST) FLAT_BAND_SPEF=$(FLAT_BAND_SPEF) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)

flat-timing:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for view in band top flat; do \
	    $(flat_env) FLAT_CORNER=$$corner FLAT_VIEW=$$view FLAT_BAND_LIB=$(MEASURE_BAND_VIEWS)/band_engine_$$corner.lib \
	      $(MEASURE_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/timing_$${view}_$$corner.log | $(measure_quiet) || status=1; \
	  done; \
	done; \
	exit $$status

# Until routed netlists and SPEF exist, write both from the placed databases,
# with parasitics estimated from placement.
MEASURE_PLACED_BAND_DB ?= build/band_engine/5_4_place.odb
MEASURE_PLACED_TOP_DB ?= build/rtsa/5_4_place.odb

flat-timing-placed:
	$(measure_band_env) MEASURE_DB=$(MEASURE_PLACED_BAND_DB) \
	  $(MEASURE_OPENROAD) scripts/write_timing_inputs.tcl 2>&1 | $(measure_quiet)
	$(measure_top_env) MEASURE_DB=$(MEASURE_PLACED_TOP_DB) \
	  $(MEASURE_OPENROAD) scripts/write_timing_inputs.tcl 2>&1 | $(measure_quiet)
	$(MAKE) --no-print-directory flat-timing \
	  FLAT_BAND_NETLIST=$(MEASURE_BAND_OUT)/band_engine.v FLAT_BAND_SPEF=$(MEASURE_BAND_OUT)/band_engine.spef \
	  FLAT_TOP_NETLIST=$(MEASURE_TOP_OUT)/rtsa.v FLAT_TOP_SPEF=$(MEASURE_TOP_OUT)/rtsa.spef

# Every measurement must fail on its bad input in tests/cases, with the lines
# that the case expects.
MEASURE_BAD := $(MEASURE_BAND_OUT)/bad
measure_expect = while read -r pattern; do grep -q -E -e "$$pattern" $(1) || { echo "not found in $(1): $$pattern"; exit 1; }; echo "found: $$pattern"; done < $(2)

measure-bad:
	@mkdir -p $(MEASURE_BAD)
	@echo "== SLVT share, two cells in five swapped to SLVT"
	GOOD_DB=$(MEASURE_BAND_DB) BAD_DB=$(MEASURE_BAD)/slvt_bad.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_slvt_bad.tcl 2>&1 | sed -n '/^==/p'
	! $(measure_band_env) MEASURE_DB=$(MEASURE_BAD)/slvt_bad.odb MEASURE_OUT=$(MEASURE_BAD) \
	  $(MEASURE_OPENROAD) scripts/measure_slvt.tcl > $(MEASURE_BAD)/measure_slvt.log 2>&1
	$(call measure_expect,$(MEASURE_BAD)/measure_slvt.log,tests/cases/measure_slvt_bad.expected)
	@echo "== utilization and clock, synthesized cell area grown by a quarter"
	GOOD_DB=$(MEASURE_BAND_DB) BAD_DB=$(MEASURE_BAD)/clock_bad.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_clock_bad.tcl 2>&1 | sed -n '/^==/p'
	! $(measure_band_env) MEASURE_DB=$(MEASURE_BAD)/clock_bad.odb MEASURE_OUT=$(MEASURE_BAD) \
	  $(MEASURE_OPENROAD) scripts/measure_clock.tcl > $(MEASURE_BAD)/measure_clock.log 2>&1
	$(call measure_expect,$(MEASURE_BAD)/measure_clock.log,tests/cases/measure_clock_bad.expected)
	@echo "== IR drop, partition fed along its west edge only"
	! env $$(grep -v '^#' tests/cases/measure_ir_bad.env) $(measure_band_env) MEASURE_OUT=$(MEASURE_BAD) \
	  $(MEASURE_OPENROAD) scripts/measure_ir.tcl > $(MEASURE_BAD)/measure_ir.log 2>&1
	$(call measure_expect,$(MEASURE_BAD)/measure_ir.log,tests/cases/measure_ir_bad.expected)
	@echo "== flat timing, 500 ps of setup uncertainty"
	! $(flat_env) FLAT_TOP_SDC=tests/cases/flat_timing_bad.sdc FLAT_OUT=$(MEASURE_BAD) FLAT_CORNER=slow FLAT_VIEW=flat \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_BAD)/flat_timing.log 2>&1
	$(call measure_expect,$(MEASURE_BAD)/flat_timing.log,tests/cases/flat_timing_bad.expected)
