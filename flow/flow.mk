FLOW_BUILD ?= build/flow
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PLACED_ODB := $(FLOW_BUILD)/3_place.odb

export BUILD_DIR := $(FLOW_BUILD)
export THREADS
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
LOGS := $(FLOW_BUILD)/logs
FLOW_COMMON := flow/setup.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc

.DELETE_ON_ERROR:

# content stamps
# A stage is redone when the content of its scripts and sources changes, not their
# dates: each stage depends on a stamp that holds the checksums of its inputs, and a
# stamp is rewritten only when a checksum differs. Make reads the stamp's date again
# after its recipe, so an unchanged stamp leaves the stage alone. Stage databases still
# chain by date, since a stage writes one only when it runs.
STAMPS := $(FLOW_BUILD)/stamps
.PHONY: content-changed
content-changed:

define content_stamp
$(STAMPS)/$(1).sha: content-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

.PHONY: synth floorplan pdn place groute check-floorplan ci-flow clean-flow

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/placed.png
groute: $(FLOW_BUILD)/4_groute.odb

# kit liberty, unpacked once for yosys and abc
# SIMPLE RVT FF ships under two dates with the same content, so the first is taken.
$(FLOW_BUILD)/lib/.unpacked:
	mkdir -p $(FLOW_BUILD)/lib $(LOGS)
	for vt in LVT SLVT RVT; do for corner in SS FF TT; do for family in AO INVBUF OA SIMPLE SEQ; do \
	  file=$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${family}_$${vt}_$${corner}_nldm_2*.lib* | head -n 1) && \
	  case $$file in *.gz) gunzip -c $$file > $(FLOW_BUILD)/lib/$$(basename $$file .gz) ;; \
	    *) cp $$file $(FLOW_BUILD)/lib/ ;; esac || exit 1; done; done; done
	touch $@

$(eval $(call content_stamp,synth,design.json $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.sha $(FLOW_BUILD)/lib/.unpacked
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	cat $(FLOW_BUILD)/synth_cells.rpt

$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/synth.v $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb $(STAMPS)/pdn.sha
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(eval $(call content_stamp,place,flow/place.tcl flow/scan.tcl flow/clock.tcl flow/spares.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_pdn.odb $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(eval $(call content_stamp,placed_image,flow/image.py))
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/3_place.odb $(STAMPS)/placed_image.sha
	klayout -zz -r flow/image.py -rd layout=$(FLOW_BUILD)/3_place.def -rd lefs="$(KIT_LEFS)" -rd image=$@

$(eval $(call content_stamp,groute,flow/groute.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/4_groute.odb: $(FLOW_BUILD)/3_place.odb $(STAMPS)/groute.sha
	$(OPENROAD) -log $(LOGS)/groute.log flow/groute.tcl

check-floorplan: $(FLOW_BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

ci-flow: check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)

# clock tree, routing, extraction and stream
CTS_ODB := $(FLOW_BUILD)/4_cts.odb
ROUTE_ODB := $(FLOW_BUILD)/5_route.odb
FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/6_final.gds
CLOCK_PROCS := flow/clock.tcl
KIT_STREAMS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: cts route eco final gds

cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(FINAL_ODB)
final: $(FLOW_BUILD)/6_final.spef
gds: $(FINAL_GDS) $(FLOW_BUILD)/final.png $(FLOW_BUILD)/units.png $(FLOW_BUILD)/spares.png

$(eval $(call content_stamp,cts,flow/cts.tcl flow/cts_repair.tcl flow/shift_hold.tcl flow/scan.tcl flow/scan_order.tcl flow/scan_enable.tcl flow/hold.tcl flow/spares.tcl $(CLOCK_PROCS) $(FLOW_COMMON) $(CONSTRAINTS)))
$(CTS_ODB): $(PLACED_ODB) $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl
	$(OPENROAD) -log $(LOGS)/cts_repair.log flow/cts_repair.tcl
	$(OPENROAD) -log $(LOGS)/shift_hold.log flow/shift_hold.tcl

# chain order after the tree, written by the clock stage
$(FLOW_BUILD)/4_scan_chains.txt: $(CTS_ODB)
	test -f $@

$(eval $(call content_stamp,route,flow/balance.tcl flow/route.tcl flow/parasitics.tcl $(CLOCK_PROCS) $(FLOW_COMMON)))
$(ROUTE_ODB): $(CTS_ODB) $(STAMPS)/route.sha
	$(OPENROAD) -log $(LOGS)/balance.log flow/balance.tcl
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# flavour changes on the routed block with extracted parasitics
$(eval $(call content_stamp,eco,flow/eco.tcl flow/flavour.tcl flow/scan_enable.tcl $(CLOCK_PROCS) $(FLOW_COMMON)))
$(FINAL_ODB): $(ROUTE_ODB) $(STAMPS)/eco.sha
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl

$(eval $(call content_stamp,final,flow/final.tcl $(CLOCK_PROCS) $(FLOW_COMMON)))
$(FLOW_BUILD)/6_final.spef: $(FINAL_ODB) $(STAMPS)/final.sha
	$(OPENROAD) -log $(LOGS)/final.log flow/final.tcl

# The platform's technology file names its LEF relative to the DEF's folder, so a
# run-time copy names every LEF by its full path instead.
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(eval $(call content_stamp,gds,flow/gds.py))
$(FINAL_GDS): $(FINAL_ODB) $(STAMPS)/gds.sha $(FLOW_BUILD)/klayout.lyt
	klayout -zz -r flow/gds.py -rd tech=$(FLOW_BUILD)/klayout.lyt -rd design=$(FLOW_BUILD)/6_final.def \
	    -rd streams="$(KIT_STREAMS)" -rd allow_empty='fakeregfile_.*' -rd output=$@ > $(LOGS)/gds.log 2>&1 \
	    || { cat $(LOGS)/gds.log; exit 1; }

# unit picture from the clock-tree database, which holds the trunk buffers
$(FLOW_BUILD)/4_cts.def: $(CTS_ODB)
	echo "read_db $(CTS_ODB); write_def $@" > $(FLOW_BUILD)/cts_def.tcl
	$(OPENROAD) -log $(LOGS)/cts_def.log $(FLOW_BUILD)/cts_def.tcl

$(eval $(call content_stamp,unit_image,flow/unit_image.py))
$(FLOW_BUILD)/units.png: $(FLOW_BUILD)/4_cts.def $(STAMPS)/unit_image.sha
	klayout -zz -r flow/unit_image.py -rd layout=$< -rd lefs="$(KIT_LEFS)" -rd image=$@

$(eval $(call content_stamp,final_image,flow/layout_image.py))
$(FLOW_BUILD)/final.png: $(FINAL_GDS) $(STAMPS)/final_image.sha
	klayout -zz -r flow/layout_image.py -rd layout=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@

# the final picture with each spare group marked
$(eval $(call content_stamp,spare_image,flow/spare_image.py flow/layout_image.py))
$(FLOW_BUILD)/spares.png: $(FINAL_GDS) $(STAMPS)/spare_image.sha
	klayout -zz -r flow/spare_image.py -rd layout=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd def=$(FLOW_BUILD)/6_final.def -rd image=$@
