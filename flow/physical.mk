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

# Content stamps beside each database
FLOORPLAN_STAMP = $(FLOORPLAN_DB:.odb=.inputs)
SCAN_STAMP = $(SCAN_DB:.odb=.inputs)
PDN_STAMP = $(PDN_DB:.odb=.inputs)
PLACE_STAMP = $(PLACE_DB:.odb=.inputs)
CTS_STAMP = $(CTS_DB:.odb=.inputs)
ROUTE_STAMP = $(ROUTE_DB:.odb=.inputs)
ECO_STAMP = $(ECO_DB:.odb=.inputs)
FINAL_STAMP = $(FINAL_DB:.odb=.inputs)

# OpenROAD on NUM_CORES threads, logging beside the stage's database. The stage databases
# came out bit-identical at 4, 6 and 8 threads (placement, clock tree, global and detailed
# routing; run record *Release 1.1 development runs*), so the count sets the run time only.
THREADS = $(NUM_CORES)
STAGE = BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(THREADS)

# Stamp each stage with its inputs. The stamp tool does not find a file that a script names
# only through a variable, so list such a file after the script on the stage's stamp line.
STAGE_SETTINGS = --value threads=$(THREADS) --ignore-env BUILD_DIR,NUM_CORES,NETLIST,ECO_MODE,ECO_SOURCE_DB,ECO_PARASITICS \
  --ignore-env CTS_PHASE,CTS_MODE,CTS_CORNER,CORNER,DATABASE,QT_QPA_PLATFORM,SPEF_FILE,LIBERTY_FILE

# The stamp step runs under make -n and -q as well, so that they judge the stages by content
%.inputs: FORCE
	+@$(STAMP) update --output $(@:.inputs=.odb) $(STAGE_SETTINGS) $@ $(filter-out FORCE,$^)

.PHONY: floorplan scan pdn place cts route eco finish check-floorplan check-floorplan-bad supply-pins-bad

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)

# Follow synthesis by its stamp, or a netlist given in NETLIST by its content
FLOORPLAN_SOURCE = $(if $(filter $(SYNTH_DIR)/$(DESIGN).v,$(NETLIST)),$(SYNTH_STAMP),$(NETLIST))

$(FLOORPLAN_STAMP): $(FLOORPLAN_SOURCE) flow/scripts/floorplan.tcl | $(NETLIST)

$(FLOORPLAN_DB): $(FLOORPLAN_STAMP)
	NETLIST=$(NETLIST) $(STAGE) -log $(@D)/floorplan.log flow/scripts/floorplan.tcl
	$(STAMP) record $<

$(SCAN_STAMP): $(FLOORPLAN_STAMP) flow/scripts/scan_replace.tcl | $(FLOORPLAN_DB)

$(SCAN_DB): $(SCAN_STAMP)
	$(STAGE) -log $(@D)/scan.log flow/scripts/scan_replace.tcl
	$(STAMP) record $<

$(PDN_STAMP): $(SCAN_STAMP) flow/scripts/pdn.tcl | $(SCAN_DB)

$(PDN_DB): $(PDN_STAMP)
	$(STAGE) -log $(@D)/pdn.log flow/scripts/pdn.tcl
	$(STAMP) record $<

$(PLACE_STAMP): $(PDN_STAMP) flow/scripts/place.tcl | $(PDN_DB)

$(PLACE_DB): $(PLACE_STAMP)
	$(STAGE) -log $(@D)/place.log flow/scripts/place.tcl
	$(STAMP) record $<

$(CTS_STAMP): $(PLACE_STAMP) flow/scripts/cts.tcl | $(PLACE_DB)

$(CTS_DB): $(CTS_STAMP)
	$(STAGE) -log $(@D)/cts.log flow/scripts/cts.tcl
	$(STAMP) record $<

$(ROUTE_STAMP): $(CTS_STAMP) flow/scripts/route.tcl | $(CTS_DB)

$(ROUTE_DB): $(ROUTE_STAMP)
	$(STAGE) -log $(@D)/route.log flow/scripts/route.tcl
	$(STAMP) record $<

# Timing ECO on the routed database, in the flow constraints and then in shift mode
$(ECO_STAMP): $(ROUTE_STAMP) flow/scripts/eco.tcl | $(ROUTE_DB)

$(ECO_DB): $(ECO_STAMP)
	ECO_MODE=flow $(STAGE) -log $(@D)/eco_flow.log flow/scripts/eco.tcl
	ECO_MODE=shift $(STAGE) -log $(@D)/eco_shift.log flow/scripts/eco.tcl
	$(STAMP) record $<

$(FINAL_STAMP): $(ECO_STAMP) flow/scripts/finish.tcl | $(ECO_DB)

$(FINAL_DB): $(FINAL_STAMP)
	$(STAGE) -log $(@D)/finish.log flow/scripts/finish.tcl
	$(STAMP) record $<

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

# The stages' supply-pin check must fail on a placed database with two supply pins taken off
# their nets
supply-pins-bad: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(STAGE) tests/cases/supply_pins_bad.tcl

# Timing ECO on the parasitics that sign-off extracts from the finished layout
ECO_BUILD = build/$(DESIGN)_eco
ECO_PARASITICS = build/signoff/parasitics_pass1
ECO_EXTRACT = signoff run $(CONFIG) --only parasitics --out $(ECO_PARASITICS)
ECO_STAGE = BUILD_DIR=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(THREADS)
ECO_SIGNOFF_DB = $(ECO_BUILD)/eco/eco.odb
ECO_FINAL_DB = $(ECO_BUILD)/final/$(DESIGN).odb
ECO_SIGNOFF_STAMP = $(ECO_SIGNOFF_DB:.odb=.inputs)
ECO_FINAL_STAMP = $(ECO_FINAL_DB:.odb=.inputs)

.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL_DB)

# The stamp holds the sign-off configuration, because the extraction that the ECO reads
# comes from it
$(ECO_SIGNOFF_STAMP): $(FINAL_STAMP) $(CONFIG) flow/scripts/eco_signoff.tcl | $(FINAL_DB)

$(ECO_SIGNOFF_DB): $(ECO_SIGNOFF_STAMP)
	$(ECO_EXTRACT)
	ECO_SOURCE_DB=$(FINAL_DB) ECO_PARASITICS=$(ECO_PARASITICS)/parasitics $(ECO_STAGE) -log $(@D)/eco.log flow/scripts/eco_signoff.tcl
	$(STAMP) record $<

$(ECO_FINAL_STAMP): $(ECO_SIGNOFF_STAMP) flow/scripts/finish.tcl | $(ECO_SIGNOFF_DB)

$(ECO_FINAL_DB): $(ECO_FINAL_STAMP)
	$(ECO_STAGE) -log $(@D)/finish.log flow/scripts/finish.tcl
	$(STAMP) record $<
