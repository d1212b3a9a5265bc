# Chervil-BPM physical stages

# Each stage reads the database of the one before it and writes its own under $(BUILD)/STAGE
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB = $(BUILD)/floorplan/floorplan.odb
SCAN_DB = $(BUILD)/scan/scan.odb
PDN_DB = $(BUILD)/pdn/pdn.odb
PLACE_DB = $(BUILD)/place/place.odb
CTS_DB = $(BUILD)/cts/cts.odb
ROUTE_DB = $(BUILD)/route/route.odb
ECO_DB = $(BUILD)/eco/eco.odb
FINAL_DB = $(BUILD)/final/$(DESIGN).odb
COMMON_TCL = flow/scripts/common.tcl

# OpenROAD on at most 8 threads, logging beside the stage's database
STAGE = BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(shell echo $$(( $(NUM_CORES) < 8 ? $(NUM_CORES) : 8 )))

.PHONY: floorplan scan pdn place cts route eco finish check-floorplan check-floorplan-bad

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)

$(FLOORPLAN_DB): $(NETLIST) flow/scripts/floorplan.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	NETLIST=$(NETLIST) $(STAGE) -log $(@D)/floorplan.log flow/scripts/floorplan.tcl

$(SCAN_DB): $(FLOORPLAN_DB) flow/scripts/scan_replace.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(STAGE) -log $(@D)/scan.log flow/scripts/scan_replace.tcl

$(PDN_DB): $(SCAN_DB) flow/scripts/pdn.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(STAGE) -log $(@D)/pdn.log flow/scripts/pdn.tcl

$(PLACE_DB): $(PDN_DB) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(STAGE) -log $(@D)/place.log flow/scripts/place.tcl

$(CTS_DB): $(PLACE_DB) flow/scripts/cts.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(STAGE) -log $(@D)/cts.log flow/scripts/cts.tcl

$(ROUTE_DB): $(CTS_DB) flow/scripts/route.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(STAGE) -log $(@D)/route.log flow/scripts/route.tcl

# Timing ECO on the routed database, in the flow constraints and then in shift mode
$(ECO_DB): $(ROUTE_DB) flow/scripts/eco.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	ECO_MODE=flow $(STAGE) -log $(@D)/eco_flow.log flow/scripts/eco.tcl
	ECO_MODE=shift $(STAGE) -log $(@D)/eco_shift.log flow/scripts/eco.tcl

$(FINAL_DB): $(ECO_DB) flow/scripts/finish.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(STAGE) -log $(@D)/finish.log flow/scripts/finish.tcl

# Floorplan and scan targets on the placed database
check-floorplan: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(STAGE) tools/check_floorplan.tcl

# The check must fail on a database broken on purpose, once for each target it breaks
check-floorplan-bad: $(PLACE_DB)
	mkdir -p build/floorplan
	CHECK_DB=$(PLACE_DB) BAD_DB=build/floorplan/bad.odb $(STAGE) tests/cases/floorplan_bad.tcl
	if CHECK_DB=build/floorplan/bad.odb $(STAGE) tools/check_floorplan.tcl > build/floorplan/bad.log 2>&1; \
	then echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; fi
	while read -r pattern; do \
	  grep -q -- "FAIL: .*$$pattern" build/floorplan/bad.log \
	    || { echo "check-floorplan-bad: no failure for '$$pattern'"; exit 1; }; \
	done < tests/cases/floorplan_bad.expected
	@echo "check-floorplan-bad: the check failed on every broken target"

# Timing ECO on sign-off's own parasitics of the finished layout, and the layout it gives.
# Sign-off's extraction reads long nets up to 2 ns slower than the flow's, so the last
# repair works on its figures.
ECO_BUILD = build/$(DESIGN)_eco
ECO_PARASITICS = build/signoff/parasitics_pass1
ECO_STAGE = BUILD_DIR=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(shell echo $$(( $(NUM_CORES) < 8 ? $(NUM_CORES) : 8 )))
ECO_FINAL_DB = $(ECO_BUILD)/final/$(DESIGN).odb

.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL_DB)

$(ECO_BUILD)/eco/eco.odb: $(FINAL_DB) flow/scripts/eco_signoff.tcl $(COMMON_TCL)
	signoff run $(CONFIG) --only parasitics --out $(ECO_PARASITICS)
	mkdir -p $(@D)
	ECO_SOURCE_DB=$(FINAL_DB) ECO_PARASITICS=$(ECO_PARASITICS)/parasitics $(ECO_STAGE) -log $(@D)/eco.log flow/scripts/eco_signoff.tcl

$(ECO_FINAL_DB): $(ECO_BUILD)/eco/eco.odb flow/scripts/finish.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	$(ECO_STAGE) -log $(@D)/finish.log flow/scripts/finish.tcl
