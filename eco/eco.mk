# release 1.2: the counter hold as a functional change on release 1.1's final database
#
# The patch is applied to copies of rtl/, tb/ and model/, the copy is synthesised by the
# unchanged synthesis script, and the change is written onto the final database of the
# flow in $(FLOW_BUILD). Every ECO stage saves its database in $(ECO_BUILD).

ECO_BUILD := build/eco1
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCH := eco/counter_hold.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_CONFIG := signoff/yamuna_txll_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/yamuna_txll_eco1
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_OWN_DIR := $(ECO_BUILD)/own
ECO_LOGS := $(ECO_BUILD)/logs
ECO_ENV = BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) ECO_START=$(FINAL_ODB) ECO_START_CHAINS=$(FLOW_BUILD)/4_scan_chains.txt
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_VIEWS := views/eco1

.PHONY: eco-sources eco-synth eco eco-handoff eco-update-views eco-own-checks eco-signoff

# The flow's own targets are called on the ECO build with FLOW_BUILD set to it, and
# there the rules below would stand in for the flow's rules of the same files.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

define eco_stamp
$(ECO_STAMPS)/$(1).sha: content-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of ECO $(1) changed"; fi
endef

# patched copies
$(eval $(call eco_stamp,sources,$(ECO_PATCH) $(shell find rtl tb model -type f | sort)))
eco-sources: $(ECO_SOURCES)/.patched
$(ECO_SOURCES)/.patched: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# resynthesis with the flow's own script
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_SOURCES)/.patched flow/synth.tcl $(FLOW_COMMON)
	$(MAKE) synth FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# cones of the changed registers and outputs
$(eval $(call eco_stamp,cones,eco/cones.py))
$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/synth.v $(ECO_STAMPS)/cones.sha
	python3 eco/cones.py $< $@ $(ECO_BUILD)/eco_cones.txt

# netlist change, placement and hold repair, routing
ECO_COMMON := $(FLOW_COMMON) eco/common.tcl
$(eval $(call eco_stamp,netlist,eco/netlist.tcl $(ECO_COMMON)))
$(ECO_BUILD)/7_1_netlist.odb: $(FINAL_ODB) $(ECO_BUILD)/eco_cones.tcl $(ECO_STAMPS)/netlist.sha
	mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/netlist.log eco/netlist.tcl

$(eval $(call eco_stamp,place,eco/place.tcl eco/shift_hold.tcl $(CLOCK_PROCS) $(ECO_COMMON) $(CONSTRAINTS)))
$(ECO_BUILD)/7_4_hold.odb: $(ECO_BUILD)/7_1_netlist.odb $(ECO_STAMPS)/place.sha
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/place.log eco/place.tcl
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/shift_hold.log eco/shift_hold.tcl

$(eval $(call eco_stamp,route,eco/route.tcl eco/detailed_route.tcl flow/parasitics.tcl $(ECO_COMMON)))
$(ECO_BUILD)/7_6_route.odb: $(ECO_BUILD)/7_4_hold.odb $(ECO_STAMPS)/route.sha
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/route.log eco/route.tcl

$(eval $(call eco_stamp,fill,eco/fill.tcl $(FLOW_COMMON)))
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/7_6_route.odb $(ECO_STAMPS)/fill.sha
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/fill.log eco/fill.tcl

# extraction, stream and picture, with the flow's scripts
$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb $(STAMPS)/final.sha
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/final.log flow/final.tcl

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(STAMPS)/gds.sha $(FLOW_BUILD)/klayout.lyt
	klayout -zz -r flow/gds.py -rd tech=$(FLOW_BUILD)/klayout.lyt -rd design=$(ECO_BUILD)/6_final.def \
	    -rd streams="$(KIT_STREAMS)" -rd allow_empty='fakeregfile_.*' -rd output=$@ > $(ECO_LOGS)/gds.log 2>&1 \
	    || { cat $(ECO_LOGS)/gds.log; exit 1; }

$(eval $(call eco_stamp,image,eco/image.py flow/layout_image.py))
$(ECO_BUILD)/final.png: $(ECO_BUILD)/6_final.gds $(ECO_STAMPS)/image.sha
	klayout -zz -r eco/image.py -rd layout=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd start=$(ECO_BUILD)/eco_start_instances.txt -rd def=$(ECO_BUILD)/6_final.def -rd image=$@

eco: $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/final.png

# hand-off views of the ECO database, in a folder of their own
eco-handoff: eco
	$(MAKE) handoff FLOW_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-update-views: eco
	$(MAKE) check-views FLOW_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_HANDOFF_DIR)/yamuna_txll.lef $(ECO_HANDOFF_DIR)/yamuna_txll_ss.lib $(ECO_HANDOFF_DIR)/yamuna_txll_ff.lib $(ECO_VIEWS)/

# The own checks of release 1.1 on the ECO database, with the patched RTL, release
# 1.1's placement (the change places no design anew) and the lane table against
# release 1.1's.
eco-own-checks: eco
	OWN_PLACED_DB=$(PLACED_ODB) OWN_RTL=$(ECO_SOURCES)/rtl/yamuna_txll.sv \
	    $(MAKE) own-checks OWN_FLOW=$(ECO_BUILD) OWN_DIR=$(ECO_OWN_DIR) OWN_XPROP_RTL=$(ECO_SOURCES)/rtl \
	    OWN_LANE_REFERENCE=$(OWN_DIR)

eco-signoff: eco
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS)

endif
