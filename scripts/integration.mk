INTEGRATION_DIR ?= build/integration
INTEGRATION_DOC ?= doc/integration.rst
INTEGRATION_FLOW = $(or $(FLOW_BUILD),build/flow)
INTEGRATION_ENV = BUILD_DIR=$(INTEGRATION_FLOW) THREADS=$(THREADS) \
	OWN_DB=$(INTEGRATION_FLOW)/6_final.odb OWN_SPEF=$(INTEGRATION_FLOW)/6_final.spef
INTEGRATION_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
INTEGRATION_SECTION = python3 scripts/doc_section.py $(INTEGRATION_DOC) --run "$(RUN_NAME)" --commit "$(COMMIT)"

.PHONY: integration-doc pin-order lane-table spare-table integration-names

integration-doc: pin-order lane-table spare-table

# The run and commit that made the database are named in the document, and make cannot
# tell them, so both must be given.
integration-names:
	@test -n "$(RUN_NAME)" -a -n "$(COMMIT)" || \
	  { echo "FAIL integration doc: set RUN_NAME and COMMIT for $(INTEGRATION_FLOW)/6_final.odb" >&2; exit 1; }

# The routed database is read where it lies and is no prerequisite, so these targets
# never start the flow.
pin-order: integration-names
	mkdir -p $(INTEGRATION_DIR)/logs
	$(INTEGRATION_ENV) INTEGRATION_DIR=$(INTEGRATION_DIR) scripts/own_run.sh "pin order" \
	  $(INTEGRATION_DIR)/logs/pin_order.log $(INTEGRATION_OPENROAD) scripts/pin_order.tcl
	$(INTEGRATION_SECTION) pin-order $(INTEGRATION_DIR)/pin_order.rst \
	  --target pin-order --script scripts/pin_order.tcl

# The lane table is written even when a lane misses its window, so the document shows
# the miss, and the target fails afterwards.
lane-table: integration-names
	rm -rf $(INTEGRATION_DIR)/lanes
	mkdir -p $(INTEGRATION_DIR)/lanes/logs
	@failed=0; \
	for corner in SS FF; do \
	  $(INTEGRATION_ENV) OWN_DIR=$(INTEGRATION_DIR)/lanes OWN_CORNER=$$corner scripts/own_run.sh "lanes $$corner" \
	    $(INTEGRATION_DIR)/lanes/logs/lanes_$$corner.log $(INTEGRATION_OPENROAD) scripts/lane_timing.tcl || failed=1; \
	done; \
	OWN_DIR=$(INTEGRATION_DIR)/lanes scripts/own_run.sh "lane table" \
	  $(INTEGRATION_DIR)/lanes/logs/lane_table.log tclsh scripts/lane_table.tcl || failed=1; \
	[ -s $(INTEGRATION_DIR)/lanes/lane_table.rst ] || exit 1; \
	$(INTEGRATION_SECTION) lane-table $(INTEGRATION_DIR)/lanes/lane_table.rst \
	  --target lane-table --script scripts/lane_timing.tcl --script scripts/lane_table.tcl || exit 1; \
	[ $$failed -eq 0 ]

spare-table: integration-names
	mkdir -p $(INTEGRATION_DIR)/logs
	$(INTEGRATION_ENV) INTEGRATION_DIR=$(INTEGRATION_DIR) scripts/own_run.sh "spare table" \
	  $(INTEGRATION_DIR)/logs/spare_table.log $(INTEGRATION_OPENROAD) scripts/spare_table.tcl
	$(INTEGRATION_SECTION) spare-table $(INTEGRATION_DIR)/spare_table.rst \
	  --target spare-table --script scripts/spare_table.tcl
