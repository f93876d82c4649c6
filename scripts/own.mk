OWN_DIR = build/own
OWN_FLOW = $(or $(FLOW_BUILD),build/flow)
OWN_DB = $(OWN_FLOW)/6_final.odb
OWN_SPEF = $(OWN_FLOW)/6_final.spef
OWN_CHAINS = $(OWN_FLOW)/4_scan_chains.txt
OWN_PLACED = $(OWN_FLOW)/3_place.odb
OWN_ENV = BUILD_DIR=$(OWN_FLOW) THREADS=$(THREADS) OWN_DIR=$(OWN_DIR) OWN_DB=$(OWN_DB) OWN_SPEF=$(OWN_SPEF) SCAN_CHAINS=$(OWN_CHAINS) \
	PLACED_DB=$(OWN_PLACED)
OWN_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OWN_RUN = scripts/own_run.sh
# Set for a changed design: the patched RTL for the four-state simulation, and the own
# folder of the build whose lane table the change must keep.
OWN_XPROP_RTL =
OWN_LANE_REFERENCE =

.PHONY: own-checks own-checks-faults reports

# hold buffers by cause and power by part, from the final database and the sign-off run
REPORTS = build/reports
reports: $(OWN_DB)
	mkdir -p $(REPORTS)
	HOLD_DB=$(OWN_DB) HOLD_REPORT=$(REPORTS)/hold_causes.txt BUILD_DIR=$(OWN_FLOW) THREADS=$(THREADS) \
	    $(OWN_OPENROAD) -log $(REPORTS)/hold_causes.log scripts/hold_causes.tcl
	python3 scripts/power_parts.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json $(REPORTS)/power_parts.txt

# Every check runs even when an earlier one fails, and the target fails at the end.
own-checks: $(OWN_DB) $(OWN_SPEF) $(OWN_CHAINS) $(OWN_FLOW)/lib/.unpacked
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)/logs
	@failed=0; \
	for corner in SS FF; do \
	  $(OWN_ENV) OWN_CORNER=$$corner $(OWN_RUN) "clock $$corner" $(OWN_DIR)/logs/clock_$$corner.log \
	    $(OWN_OPENROAD) scripts/clock_report.tcl || failed=$$((failed + 1)); \
	  $(OWN_ENV) OWN_CORNER=$$corner $(OWN_RUN) "lanes $$corner" $(OWN_DIR)/logs/lanes_$$corner.log \
	    $(OWN_OPENROAD) scripts/lane_timing.tcl || failed=$$((failed + 1)); \
	  $(OWN_ENV) OWN_CORNER=$$corner $(OWN_RUN) "spares $$corner" $(OWN_DIR)/logs/spares_$$corner.log \
	    $(OWN_OPENROAD) scripts/check_spares.tcl || failed=$$((failed + 1)); \
	done; \
	$(OWN_ENV) $(OWN_RUN) "lane table" $(OWN_DIR)/logs/lane_table.log tclsh scripts/lane_table.tcl || failed=$$((failed + 1)); \
	$(OWN_ENV) $(OWN_RUN) design $(OWN_DIR)/logs/design.log $(OWN_OPENROAD) scripts/check_design.tcl || failed=$$((failed + 1)); \
	$(OWN_ENV) $(OWN_RUN) xprop $(OWN_DIR)/logs/xprop.log tests/xprop/run.sh $(OWN_XPROP_RTL) || failed=$$((failed + 1)); \
	$(OWN_ENV) $(OWN_RUN) scan $(OWN_DIR)/logs/scan.log tests/scan/run.sh || failed=$$((failed + 1)); \
	checks=10; \
	if [ -n "$(OWN_LANE_REFERENCE)" ]; then \
	  checks=11; \
	  $(OWN_ENV) LANE_REFERENCE=$(OWN_LANE_REFERENCE) $(OWN_RUN) "lane change" $(OWN_DIR)/logs/lane_change.log \
	    tclsh scripts/lane_compare.tcl || failed=$$((failed + 1)); \
	fi; \
	echo "own checks: $$((checks - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each check is fed a deliberately bad input and must fail on it.
own-checks-faults: $(OWN_DB) $(OWN_SPEF) $(OWN_CHAINS) $(OWN_PLACED) $(OWN_FLOW)/lib/.unpacked
	$(OWN_ENV) OWN_FAULT_DIR=build/own_faults bash tests/own_faults.sh

# Reports behind two items of the specification, outside make signoff: the tie cells'
# nets (Memories) and the FF arcs that sessions with both corners drop (Known costs of
# the two-corner sessions).
.PHONY: tie-nets two-corner-arcs
tie-nets: $(OWN_DB) $(OWN_SPEF)
	mkdir -p $(REPORTS)
	TIE_DB=$(OWN_DB) TIE_SPEF=$(OWN_SPEF) TIE_REPORT=$(REPORTS)/tie_nets.txt BUILD_DIR=$(OWN_FLOW) THREADS=$(THREADS) \
	    $(OWN_OPENROAD) -log $(REPORTS)/tie_nets.log scripts/tie_nets.tcl
	cat $(REPORTS)/tie_nets.txt

two-corner-arcs: $(OWN_DB) $(OWN_SPEF) $(OWN_FLOW)/lib/.unpacked
	mkdir -p $(REPORTS)
	BUILD_DIR=$(OWN_FLOW) THREADS=$(THREADS) ARC_CORNERS="slow fast" ARC_OUT=$(REPORTS)/arcs_both.txt \
	    $(OWN_OPENROAD) -log $(REPORTS)/arcs_both.log scripts/two_corner_arcs.tcl
	BUILD_DIR=$(OWN_FLOW) THREADS=$(THREADS) ARC_CORNERS=fast ARC_OUT=$(REPORTS)/arcs_fast.txt \
	    $(OWN_OPENROAD) -log $(REPORTS)/arcs_fast.log scripts/two_corner_arcs.tcl
	python3 scripts/two_corner_arcs.py $(REPORTS)/arcs_both.txt $(REPORTS)/arcs_fast.txt $(REPORTS)/two_corner_arcs.txt
