# Chervil-BPM build

NUM_CORES ?= 4
DESIGN = bpm_chip
CONFIG = signoff/$(DESIGN).toml
BUILD = build/$(DESIGN)
SYNTH_DIR = $(BUILD)/synth
SIGNOFF = signoff run $(CONFIG) -j $(NUM_CORES)

.PHONY: all synth synth-units early signoff ci ci-check stamp-bad FORCE
all: synth

# Stages rebuild by the content of their inputs, not by their dates. A stamp beside each
# stage's output lists what it is built from and is rewritten only when that changes.
STAMP = python3 tools/stamp.py
SYNTH_STAMP = $(SYNTH_DIR)/$(DESIGN).inputs
FORCE:

# The stamp tool must fail on a missing script and on a source line that names no file
stamp-bad:
	python3 tests/stamp_bad.py

# Physical stages: floorplan, pdn, place, cts, route, finish and check-floorplan
-include flow/physical.mk

# The project's own checks: scan, four-state, IR and current density, TopMetal2, MBIST on gates
-include flow/checks.mk
SIGNOFF_CHECKS += check-floorplan

# Hand-off views of the signed-off layout
-include flow/views.mk

# Delay-annotated simulation of the final netlist
-include flow/sdf_sim.mk

# Decoupling report and spare-cell table of the finished layout
-include flow/reports.mk

PLACED_ODB ?= $(BUILD)/place/place.odb

# Synthesis in OpenROAD-flow-scripts, with every output under build/bpm_chip
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN)/base
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_STAMP): $(RTL) flow/config.mk constraints/$(DESIGN)_flow.sdc FORCE
	+@$(STAMP) update --output $(SYNTH_DIR)/$(DESIGN).v --env FLOW_HOME --env PDK_ROOT $@ $(filter-out FORCE,$^)

# Clear the flow's own synthesis results first, because their dates can hide a change
# that the stamp found
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_STAMP)
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(SYNTH_DIR)
	cp $(ORFS_RESULTS)/1_synth.odb $(SYNTH_DIR)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/1_synth.sdc $(SYNTH_DIR)/$(DESIGN).sdc
	cp $(ORFS_REPORTS)/synth_stat.txt $(SYNTH_DIR)/stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(STAMP) record $<

# Cell count of each unit, from a synthesis that keeps the hierarchy
synth-units: $(SYNTH_DIR)/units.txt

SYNTH_CELL_LIB = $(BUILD)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(SYNTH_DIR)/units.txt: $(RTL) design.json flow/synth_units.tcl
	$(ORFS) $(CURDIR)/$(SYNTH_CELL_LIB)
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp UNITS_REPORT=$@ CELL_LIB=$(SYNTH_CELL_LIB) VERILOG_FILES="$(RTL)" yosys -c flow/synth_units.tcl -l $(SYNTH_DIR)/units.log >/dev/null
	cat $@

# Every mode's constraints on the synthesized netlist
early: $(SYNTH_DIR)/$(DESIGN).v
	$(SIGNOFF) --early $< --out build/constraints/early

# Full sign-off from a clean build, after the ECO on sign-off's parasitics. The sign-off
# command, the hand-off views and the project's own checks then run side by side on the same
# layout, each with its own log under build/, and make fails if any of them fails.
.PHONY: signoff-command signoff-views signoff-checks
SIGNOFF_LOGS = build/signoff_logs

signoff: eco-signoff
	mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: the sign-off command, the views and the project's checks run side by side, logs in $(SIGNOFF_LOGS)"
	$(MAKE) -j3 signoff-command signoff-views signoff-checks

signoff-command:
	$(SIGNOFF) -D layout=$(ECO_BUILD) > $(SIGNOFF_LOGS)/signoff.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/signoff.log; false; }
	tail -3 $(SIGNOFF_LOGS)/signoff.log

signoff-views:
	$(MAKE) views VIEWS_SOURCE=$(ECO_BUILD)/final > $(SIGNOFF_LOGS)/views.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/views.log; false; }
	@echo "signoff: views written, see $(SIGNOFF_LOGS)/views.log"

# The project's checks run four at a time, each in its own make with its own log, and all of
# them run even when one fails. The bench that two of them share is built first, so that no two
# makes build it at once.
SIGNOFF_CHECK_JOBS = 4
SIGNOFF_LAYOUT = FINAL_ODB=$(ECO_FINAL_DB) FINAL_GDS=$(ECO_BUILD)/final/$(DESIGN).gds \
  FINAL_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v

signoff-checks:
	$(MAKE) $(GATE_BENCH) $(SIGNOFF_LAYOUT) > $(SIGNOFF_LOGS)/gate_bench.log 2>&1 \
	  || { tail -40 $(SIGNOFF_LOGS)/gate_bench.log; false; }
	$(MAKE) -k -j$(SIGNOFF_CHECK_JOBS) $(addprefix signoff-check-,$(SIGNOFF_CHECKS))

signoff-check-%:
	$(MAKE) $* $(SIGNOFF_LAYOUT) > $(SIGNOFF_LOGS)/$*.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/$*.log; false; }
	@echo "signoff: $* passed"

# Landing checks
ci:
	@echo "ci: sources and bench"
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	@echo "ci: flow through global placement"
	$(MAKE) place
	@echo "ci: constraints of every mode on the placed database"
	$(SIGNOFF) --early $(PLACED_ODB) --out build/ci/early
	@echo "ci: floorplan and scan"
	$(MAKE) check-floorplan
	@echo "ci: the stages' supply-pin check on a broken copy"
	$(MAKE) supply-pins-bad
	@echo "ci: 5 passed, 0 failed"

# Quick checks before placement
ci-check: $(SYNTH_DIR)/$(DESIGN).v
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(SIGNOFF) --early $< --out build/ci/early
