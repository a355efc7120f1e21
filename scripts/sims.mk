# Scan shift and four-state simulations

SIMS := $(CURDIR)/build/sims
SIMS_THREADS ?= 4

# scan shift through every chain of each level's netlist
# The routed database when there is one, else the legal placement
SCAN_BAND_DB ?= $(firstword $(wildcard $(CURDIR)/build/band_engine/final/6_final.odb) $(CURDIR)/build/band_engine/5_4_place.odb)
SCAN_RTSA_DB ?= $(firstword $(wildcard $(CURDIR)/build/rtsa/final/6_final.odb) $(CURDIR)/build/rtsa/5_4_place.odb)

.PHONY: scan-shift-band_engine scan-shift-rtsa scan-shift-bad
scan-shift-band_engine:
	scripts/scan_shift.py --db $(SCAN_BAND_DB) --out $(SIMS)/scan_shift/band_engine --threads $(SIMS_THREADS)

scan-shift-rtsa:
	scripts/scan_shift.py --db $(SCAN_RTSA_DB) --block band_engine=$(SCAN_BAND_DB) --out $(SIMS)/scan_shift/rtsa --threads $(SIMS_THREADS)

# Each planted fault must fail the scan shift with its own message.
sims_expect = while read -r pattern; do grep -q -E -e "$$pattern" $(1) || { echo "not found in $(1): $$pattern"; exit 1; }; echo "found: $$pattern"; done < $(2)

scan-shift-bad:
	@mkdir -p $(SIMS)/bad
	SCAN_DB=$(SCAN_BAND_DB) SCAN_NETLIST=$(SIMS)/bad/band_engine.v SCAN_COLLISIONS=$(SIMS)/bad/collisions.txt \
	  openroad -no_init -no_splash -exit scripts/scan_shift_netlist.tcl > $(SIMS)/bad/netlist.log 2>&1
	for fault in enable_low cut_link; do \
	  tests/cases/scan_shift_break.py $$fault $(SIMS)/bad/band_engine.v $(SIMS)/bad/$$fault.v || exit 1; \
	  ! scripts/scan_shift.py --netlist $(SIMS)/bad/$$fault.v --out $(SIMS)/bad/$$fault --threads $(SIMS_THREADS) > $(SIMS)/bad/$$fault.log 2>&1 || { echo "$$fault passed"; exit 1; }; \
	  $(call sims_expect,$(SIMS)/bad/$$fault.log,tests/cases/scan_shift_$$fault.expected); \
	done

# four-state runs of the RTL from an all-X start
SIMS_RTL ?= rtl

.PHONY: four-state-band_engine four-state-rtsa four-state-fabric-reset four-state-bad
four-state-band_engine:
	scripts/four_state.py --level band_engine --rtl $(SIMS_RTL) --out $(SIMS)/four_state/band_engine

four-state-rtsa:
	scripts/four_state.py --level rtsa --rtl $(SIMS_RTL) --out $(SIMS)/four_state/rtsa

four-state-fabric-reset:
	scripts/four_state.py --level rtsa --test fabric_reset_edges --rtl $(SIMS_RTL) --out $(SIMS)/four_state/fabric_reset

# Each mutation must fail its four-state run with its own message.
four-state-bad:
	@mkdir -p $(SIMS)/bad
	for case in band_engine:idle:band_gate_reset rtsa:idle:top_gate_reset rtsa:fabric_reset_edges:fabric_direct; do \
	  IFS=: read -r level test mutation <<< "$$case"; \
	  tests/cases/four_state_mutate.py $$mutation $(SIMS_RTL) $(SIMS)/bad/rtl_$$mutation || exit 1; \
	  ! scripts/four_state.py --level $$level --test $$test --rtl $(SIMS)/bad/rtl_$$mutation \
	    --out $(SIMS)/bad/$$mutation > $(SIMS)/bad/$$mutation.log 2>&1 || { echo "$$mutation passed"; exit 1; }; \
	  $(call sims_expect,$(SIMS)/bad/$$mutation.log,tests/cases/four_state_$$mutation.expected); \
	done

.PHONY: sims sims-bad
sims: scan-shift-band_engine scan-shift-rtsa four-state-band_engine four-state-rtsa four-state-fabric-reset
sims-bad: scan-shift-bad four-state-bad

# Bit 7 of the clear value in the fourth exchange stage (a top mutant that no bench catches)
# changes no reorder output once reset lasts two cycles. The proof must also find the
# difference with a one-cycle reset and in the first stage.
.PHONY: reorder-clear-proof
reorder-clear-proof:
	@mkdir -p $(SIMS)/reorder_clear
	scripts/reorder_clear_proof.sh $(SIMS)/reorder_clear/stage4 4 1 | tee $(SIMS)/reorder_clear/stage4.log
	grep -q "REORDER CLEAR EQUAL" $(SIMS)/reorder_clear/stage4.log
	scripts/reorder_clear_proof.sh $(SIMS)/reorder_clear/stage4_short 4 0 | tee $(SIMS)/reorder_clear/stage4_short.log
	grep -q "REORDER CLEAR DIFFERS" $(SIMS)/reorder_clear/stage4_short.log
	scripts/reorder_clear_proof.sh $(SIMS)/reorder_clear/stage7 7 1 | tee $(SIMS)/reorder_clear/stage7.log
	grep -q "REORDER CLEAR DIFFERS" $(SIMS)/reorder_clear/stage7.log
