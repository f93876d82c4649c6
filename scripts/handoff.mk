HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_SPEF = $(FLOW_BUILD)/6_final.spef
HANDOFF_ENV = BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_CORNERS = SS FF

HANDOFF_ABSTRACT = $(HANDOFF_DIR)/yamuna_txll.lef $(HANDOFF_DIR)/yamuna_txll.v $(HANDOFF_DIR)/yamuna_txll_physical.v
HANDOFF_MODELS = $(HANDOFF_DIR)/yamuna_txll_ss.lib $(HANDOFF_DIR)/yamuna_txll_ff.lib
HANDOFF_VIEWS = $(HANDOFF_DIR)/yamuna_txll.gds $(HANDOFF_DIR)/yamuna_txll.spef $(HANDOFF_ABSTRACT) \
	$(HANDOFF_DIR)/yamuna_txll_func.sdc $(HANDOFF_DIR)/yamuna_txll_shift.sdc $(HANDOFF_MODELS)

.PHONY: handoff handoff-views check-views update-views

# The views are written from the database that $(FLOW_BUILD) holds, and the flow is
# not run from here, so a build kept elsewhere can be handed off as it is.
handoff: check-views
handoff-views: $(HANDOFF_VIEWS)

# content stamps, kept with the views
# Each stamp holds the checksums and names of its inputs, so a view is written again
# when its scripts or the database change, and for a database of another build.
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: content-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of hand-off $(1) changed"; fi
endef

$(eval $(call handoff_stamp,database,$(FINAL_ODB) $(HANDOFF_SPEF) $(FINAL_GDS)))
$(eval $(call handoff_stamp,abstract,flow/handoff.tcl $(FLOW_COMMON)))
$(eval $(call handoff_stamp,sdc,flow/handoff_sdc.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call handoff_stamp,model,flow/handoff_model.tcl $(FLOW_COMMON) constraints/func.sdc))

$(HANDOFF_DIR)/yamuna_txll.gds: $(HANDOFF_STAMPS)/database.sha
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/yamuna_txll.spef: $(HANDOFF_STAMPS)/database.sha
	cp $(HANDOFF_SPEF) $@

$(HANDOFF_ABSTRACT) &: $(HANDOFF_STAMPS)/database.sha $(HANDOFF_STAMPS)/abstract.sha
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/abstract.log flow/handoff.tcl

$(HANDOFF_DIR)/yamuna_txll_%.sdc: $(HANDOFF_STAMPS)/database.sha $(HANDOFF_STAMPS)/sdc.sha
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff_sdc.tcl

$(HANDOFF_DIR)/yamuna_txll_%.lib: $(HANDOFF_STAMPS)/database.sha $(HANDOFF_STAMPS)/model.sha
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=$(subst ss,SS,$(subst ff,FF,$*)) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/model_$*.log \
	    flow/handoff_model.tcl

# view check, one corner a session: flat figures of the database, then the views
check-views: $(addprefix check-views-,$(HANDOFF_CORNERS))

$(addprefix check-views-,$(HANDOFF_CORNERS)): check-views-%: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_ENV) VIEWS_STEP=flat VIEWS_CORNER=$* $(HANDOFF_OPENROAD) scripts/check_views.tcl \
	    > $(HANDOFF_LOGS)/check_flat_$*.log 2>&1 \
	    || { grep '^FAIL ' $(HANDOFF_LOGS)/check_flat_$*.log \
	         || echo "FAIL views $*: flat timing of the block did not run, see $(HANDOFF_LOGS)/check_flat_$*.log"; exit 1; }
	@$(HANDOFF_ENV) VIEWS_STEP=views VIEWS_CORNER=$* $(OWN_RUN) "views $*" $(HANDOFF_LOGS)/check_views_$*.log \
	    $(HANDOFF_OPENROAD) scripts/check_views.tcl

# The views that [[rebuilt]] in the sign-off configuration compares are copied here for
# committing.
update-views: check-views
	mkdir -p views
	cp $(HANDOFF_DIR)/yamuna_txll.lef $(HANDOFF_MODELS) views/

# The fault cases of the view check start from the views.
own-checks-faults: $(HANDOFF_VIEWS)
