# release 1.4: revision C wired in metal on release 1.3's final database
#
# The patches are applied to copies of rtl/, tb/ and model/, the copy is synthesised by
# the unchanged synthesis script for the equivalence check, and the change is wired
# onto spares of the final database of the flow in $(FLOW_BUILD). Every stage saves its
# database in $(REVC_BUILD).

REVC_BUILD := build/revc
REVC_SOURCES := $(REVC_BUILD)/src
REVC_PATCHES := eco/revision_c.patch eco/revision_c_bench.patch
REVC_CHANGE := tests/cases/revision_c_change.tcl
REVC_RTL_FILES = $(addprefix $(REVC_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REVC_CONFIG := signoff/yamuna_txll_revc.toml
REVC_SIGNOFF_OUT := build/signoff/yamuna_txll_revc
REVC_HANDOFF_DIR := $(REVC_BUILD)/handoff
REVC_OWN_DIR := $(REVC_BUILD)/own
REVC_LOGS := $(REVC_BUILD)/logs
REVC_ENV = BUILD_DIR=$(REVC_BUILD) THREADS=$(THREADS) ECO_START=$(FINAL_ODB) ECO_CHANGE=$(REVC_CHANGE)
REVC_STAMPS := $(REVC_BUILD)/stamps
REVC_VIEWS := views/revc

.PHONY: revc-sources revc-synth revc revc-handoff revc-update-views revc-own-checks revc-signoff

# The flow's own targets are called on this build with FLOW_BUILD set to it, and there
# the rules below would stand in for the flow's rules of the same files.
ifneq ($(FLOW_BUILD),$(REVC_BUILD))

define revc_stamp
$(REVC_STAMPS)/$(1).sha: content-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of revision C $(1) changed"; fi
endef

# patched copies
$(eval $(call revc_stamp,sources,$(REVC_PATCHES) $(shell find rtl tb model -type f | sort)))
revc-sources: $(REVC_SOURCES)/.patched
$(REVC_SOURCES)/.patched: $(REVC_STAMPS)/sources.sha
	rm -rf $(REVC_SOURCES)
	mkdir -p $(REVC_SOURCES)
	cp -r rtl tb model $(REVC_SOURCES)/
	for patch in $(REVC_PATCHES); do patch -d $(REVC_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# resynthesis with the flow's own script, for the equivalence check
revc-synth: $(REVC_BUILD)/synth.v
$(REVC_BUILD)/synth.v: $(REVC_SOURCES)/.patched flow/synth.tcl $(FLOW_COMMON)
	$(MAKE) synth FLOW_BUILD=$(REVC_BUILD) RTL_FILES="$(REVC_RTL_FILES)"

# candidate taps in release 1.3's extracted timing, then the spares wired
$(eval $(call revc_stamp,candidates,eco/metal_candidates.tcl eco/common.tcl $(REVC_CHANGE) $(FLOW_COMMON)))
$(REVC_BUILD)/metal_candidates.txt: $(FLOW_BUILD)/6_final.spef $(REVC_BUILD)/synth.v $(REVC_STAMPS)/candidates.sha
	mkdir -p $(REVC_LOGS)
	$(REVC_ENV) $(OPENROAD) -log $(REVC_LOGS)/metal_candidates.log eco/metal_candidates.tcl

$(eval $(call revc_stamp,netlist,eco/metal_netlist.tcl eco/common.tcl $(REVC_CHANGE) $(FLOW_COMMON)))
$(REVC_BUILD)/7_1_metal.odb: $(FINAL_ODB) $(REVC_BUILD)/synth.v $(REVC_STAMPS)/netlist.sha
	mkdir -p $(REVC_LOGS)
	$(REVC_ENV) $(OPENROAD) -log $(REVC_LOGS)/metal_netlist.log eco/metal_netlist.tcl

# only the nets that the change made or reconnected are routed
$(eval $(call revc_stamp,route,eco/metal_route.tcl eco/metal_route_held.tcl eco/metal_wires.tcl eco/common.tcl $(FLOW_COMMON)))
$(REVC_BUILD)/6_final.odb: $(REVC_BUILD)/7_1_metal.odb $(REVC_STAMPS)/route.sha
	$(REVC_ENV) $(OPENROAD) -log $(REVC_LOGS)/metal_route.log eco/metal_route.tcl

# extraction, stream and picture, with the flow's scripts
$(REVC_BUILD)/6_final.spef: $(REVC_BUILD)/6_final.odb $(STAMPS)/final.sha
	$(REVC_ENV) $(OPENROAD) -log $(REVC_LOGS)/final.log flow/final.tcl

$(REVC_BUILD)/6_final.gds: $(REVC_BUILD)/6_final.odb $(STAMPS)/gds.sha $(FLOW_BUILD)/klayout.lyt
	klayout -zz -r flow/gds.py -rd tech=$(FLOW_BUILD)/klayout.lyt -rd design=$(REVC_BUILD)/6_final.def \
	    -rd streams="$(KIT_STREAMS)" -rd allow_empty='fakeregfile_.*' -rd output=$@ > $(REVC_LOGS)/gds.log 2>&1 \
	    || { cat $(REVC_LOGS)/gds.log; exit 1; }

$(eval $(call revc_stamp,image,eco/metal_image.py flow/layout_image.py $(REVC_CHANGE)))
$(REVC_BUILD)/final.png: $(REVC_BUILD)/6_final.gds $(REVC_STAMPS)/image.sha
	klayout -zz -r eco/metal_image.py -rd layout=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd def=$(REVC_BUILD)/6_final.def -rd nets=$(REVC_BUILD)/eco_rerouted_nets.txt \
	    -rd spares=$(REVC_BUILD)/metal_spares.txt -rd image=$@

# the candidates' slack in the change's own extraction
$(eval $(call revc_stamp,taps,eco/metal_taps.tcl eco/common.tcl $(REVC_CHANGE) $(FLOW_COMMON)))
$(REVC_BUILD)/metal_taps.txt: $(REVC_BUILD)/6_final.spef $(REVC_STAMPS)/taps.sha
	$(REVC_ENV) $(OPENROAD) -log $(REVC_LOGS)/metal_taps.log eco/metal_taps.tcl

revc: $(REVC_BUILD)/metal_candidates.txt $(REVC_BUILD)/metal_taps.txt $(REVC_BUILD)/6_final.spef $(REVC_BUILD)/6_final.gds $(REVC_BUILD)/final.png

# hand-off views of revision C, in a folder of their own
revc-handoff: revc
	$(MAKE) handoff FLOW_BUILD=$(REVC_BUILD) HANDOFF_DIR=$(REVC_HANDOFF_DIR)

revc-update-views: revc
	$(MAKE) check-views FLOW_BUILD=$(REVC_BUILD) HANDOFF_DIR=$(REVC_HANDOFF_DIR)
	mkdir -p $(REVC_VIEWS)
	cp $(REVC_HANDOFF_DIR)/yamuna_txll.lef $(REVC_HANDOFF_DIR)/yamuna_txll_ss.lib $(REVC_HANDOFF_DIR)/yamuna_txll_ff.lib $(REVC_VIEWS)/

# The own checks of release 1.3 on revision C, with the patched RTL, release 1.3's
# placement (the change places nothing) and the lane table against release 1.3's.
revc-own-checks: revc
	OWN_PLACED_DB=$(PLACED_ODB) $(MAKE) own-checks OWN_FLOW=$(REVC_BUILD) OWN_DIR=$(REVC_OWN_DIR) OWN_XPROP_RTL=$(REVC_SOURCES)/rtl \
	    OWN_PLACED=$(PLACED_ODB) OWN_CHAINS=$(FLOW_BUILD)/4_scan_chains.txt OWN_LANE_REFERENCE=$(OWN_DIR)

revc-signoff: revc revc-handoff
	signoff run $(REVC_CONFIG) --out $(REVC_SIGNOFF_OUT) -j $(THREADS)

endif
