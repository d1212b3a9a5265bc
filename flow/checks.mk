# Chervil-BPM checks beside sign-off

# Pair each check with a -bad target that must fail on a broken input
.PHONY: checks checks-bad check-scan check-scan-bad check-xprop check-xprop-bad check-ir check-ir-bad \
  check-tm2 check-tm2-bad check-mbist-gates check-mbist-gates-bad check-skew check-skew-bad \
  check-antenna check-antenna-bad antenna-margin-bad

SIGNOFF_CHECKS += check-scan check-xprop check-ir check-tm2 check-mbist-gates check-skew check-antenna

checks: check-scan check-xprop check-ir check-tm2 check-mbist-gates check-skew check-antenna
checks-bad: check-scan-bad check-xprop-bad check-ir-bad check-tm2-bad check-mbist-gates-bad check-skew-bad \
  check-antenna-bad antenna-margin-bad

CHECKS_DIR = build/checks
CHECK_OPENROAD = openroad -exit -no_init -threads 4
VERILATE = verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The finished layout and its netlist once they exist, else the placed database
PLACED_DB = $(BUILD)/place/place.odb
FINAL_ODB = $(BUILD)/final/$(DESIGN).odb
FINAL_GDS = $(BUILD)/final/$(DESIGN).gds
FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v
LAYOUT_DB = $(firstword $(wildcard $(FINAL_ODB)) $(PLACED_DB))
SIM_NETLIST = $(firstword $(wildcard $(FINAL_NETLIST)) $(CHECKS_DIR)/netlist/$(DESIGN).v)
CHAIN_LIST = $(BUILD)/place/scan_chains.txt

$(CHECKS_DIR)/netlist/$(DESIGN).v: $(LAYOUT_DB) tools/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_DB=$(LAYOUT_DB) NETLIST_OUT=$@ $(CHECK_OPENROAD) tools/write_netlist.tcl

# Scan shift through every chain, and one capture
check-scan: $(SIM_NETLIST) $(PLACED_DB)
	python3 tools/check_scan.py --netlist $(SIM_NETLIST) --chains $(CHAIN_LIST) --work $(CHECKS_DIR)/scan

check-scan-bad: $(PLACED_DB)
	mkdir -p $(CHECKS_DIR)/scan_bad
	CHECK_DB=$(PLACED_DB) CHAINS=$(CHAIN_LIST) BAD_NETLIST=$(CHECKS_DIR)/scan_bad/$(DESIGN).v \
	  $(CHECK_OPENROAD) tests/cases/scan_bad.tcl
	if python3 tools/check_scan.py --netlist $(CHECKS_DIR)/scan_bad/$(DESIGN).v --chains $(CHAIN_LIST) \
	  --work $(CHECKS_DIR)/scan_bad/run > $(CHECKS_DIR)/scan_bad/check.log 2>&1; \
	then echo "check-scan-bad: the check passed broken chains"; exit 1; fi
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(CHECKS_DIR)/scan_bad/check.log \
	    || { echo "check-scan-bad: no line matches '$$pattern'"; exit 1; }; \
	done < tests/cases/scan_bad.expected
	@echo "check-scan-bad: the check failed on the swapped flops and on the cut chain"

# No unknown control output after reset, in Icarus
check-xprop: $(SIM_NETLIST)
	python3 tools/check_xprop.py --work $(CHECKS_DIR)/xprop --netlist $(SIM_NETLIST)

check-xprop-bad:
	mkdir -p $(CHECKS_DIR)
	if python3 tools/check_xprop.py --work $(CHECKS_DIR)/xprop_bad --patch tests/cases/xprop_bad.patch \
	  > $(CHECKS_DIR)/xprop_bad.log 2>&1; \
	then echo "check-xprop-bad: the check passed RTL with a reset removed"; exit 1; fi
	grep -q "FAIL: an output of the RTL is unknown after reset" $(CHECKS_DIR)/xprop_bad.log
	@echo "check-xprop-bad: the check failed on the missing reset"

# The top-level bench on the netlist, with activity dumps and the BIST_EN rule
GATE_BENCH_DIR = $(CHECKS_DIR)/gate_bench
GATE_BENCH = $(GATE_BENCH_DIR)/obj/Vgate_bench

$(GATE_BENCH): $(SIM_NETLIST) tools/gate_bench.sv tools/sim_cells.v tools/netlist_models.py $(BENCH_FILES)
	python3 tools/netlist_models.py $(SIM_NETLIST) $(GATE_BENCH_DIR)/models
	@echo "Building the bench on $(SIM_NETLIST), log in $(GATE_BENCH_DIR)/build.log"
	$(VERILATE) --trace-saif --trace-underscore --top-module gate_bench --Mdir $(GATE_BENCH_DIR)/obj \
	  tools/gate_bench.sv $(BENCH_FILES) $(SIM_NETLIST) -f $(GATE_BENCH_DIR)/models/models.f \
	  > $(GATE_BENCH_DIR)/build.log 2>&1

check-mbist-gates: $(GATE_BENCH)
	python3 tools/check_mbist_gates.py --bench $(GATE_BENCH) --work $(CHECKS_DIR)/mbist_gates

check-mbist-gates-bad: $(GATE_BENCH)
	mkdir -p $(CHECKS_DIR)/mbist_gates_bad
	@echo "Building the bench with a forced read, log in $(CHECKS_DIR)/mbist_gates_bad/build.log"
	$(VERILATE) --top-module mbist_gates_bad --Mdir $(CHECKS_DIR)/mbist_gates_bad/obj \
	  tests/cases/mbist_gates_bad.sv tools/gate_bench.sv $(BENCH_FILES) $(SIM_NETLIST) \
	  -f $(GATE_BENCH_DIR)/models/models.f > $(CHECKS_DIR)/mbist_gates_bad/build.log 2>&1
	if python3 tools/check_mbist_gates.py --bench $(CHECKS_DIR)/mbist_gates_bad/obj/Vmbist_gates_bad \
	  --work $(CHECKS_DIR)/mbist_gates_bad > $(CHECKS_DIR)/mbist_gates_bad/check.log 2>&1; \
	then echo "check-mbist-gates-bad: the check passed a read beside a BIST_EN change"; exit 1; fi
	grep -q "u_gain_c enabled in the cycle after BIST_EN changed" $(CHECKS_DIR)/mbist_gates_bad/check.log
	@echo "check-mbist-gates-bad: the check failed on the forced read"
	mkdir -p $(CHECKS_DIR)/mbist_ports_bad
	@echo "Building the bench with port B of u_acc_y cut from the BIST, log in $(CHECKS_DIR)/mbist_ports_bad/build.log"
	$(VERILATE) --top-module mbist_ports_bad --Mdir $(CHECKS_DIR)/mbist_ports_bad/obj \
	  tests/cases/mbist_ports_bad.sv tools/gate_bench.sv $(BENCH_FILES) $(SIM_NETLIST) \
	  -f $(GATE_BENCH_DIR)/models/models.f > $(CHECKS_DIR)/mbist_ports_bad/build.log 2>&1
	if python3 tools/check_mbist_gates.py --bench $(CHECKS_DIR)/mbist_ports_bad/obj/Vmbist_ports_bad \
	  --work $(CHECKS_DIR)/mbist_ports_bad > $(CHECKS_DIR)/mbist_ports_bad/check.log 2>&1; \
	then echo "check-mbist-gates-bad: the check passed a port cut from the BIST"; exit 1; fi
	while read -r pattern; do grep -qF -- "$$pattern" $(CHECKS_DIR)/mbist_ports_bad/check.log \
	  || { echo "check-mbist-gates-bad: no line '$$pattern'"; exit 1; }; done < tests/cases/mbist_ports_bad.expected
	@echo "check-mbist-gates-bad: the check failed on the port cut from the BIST"

# Build the rail solver of the IR check
GRID_SOLVE = $(CHECKS_DIR)/tools/grid_solve
$(GRID_SOLVE): tools/grid_solve.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -I/usr/include/eigen3 -o $@ $<

# Static IR drop and current density at 1.25 times both workloads
check-ir: $(GATE_BENCH) $(LAYOUT_DB) $(GRID_SOLVE)
	python3 tools/check_ir.py --bench $(GATE_BENCH) --database $(LAYOUT_DB) \
	  --spef $(basename $(LAYOUT_DB))_typ.spef --work $(CHECKS_DIR)/ir --solver $(GRID_SOLVE)

# The bad limits and currents are judged against the analysis of the last check-ir
IR_EVALUATE = python3 tools/check_ir.py --bench $(GATE_BENCH) --database $(LAYOUT_DB) --solver $(GRID_SOLVE) \
  --evaluate-only
check-ir-bad: $(GRID_SOLVE)
	test -f $(CHECKS_DIR)/ir/mbist/current_VSS.csv || { echo "check-ir-bad: run make check-ir first"; exit 1; }
	if $(IR_EVALUATE) --work $(CHECKS_DIR)/ir --limits tests/cases/ir_bad.limits.toml \
	  --report $(CHECKS_DIR)/ir_bad_report.txt > $(CHECKS_DIR)/ir_bad.log 2>&1; \
	then echo "check-ir-bad: the check passed a cut drop limit"; exit 1; fi
	grep -q "FAIL: .*VDD drop" $(CHECKS_DIR)/ir_bad.log
	@echo "check-ir-bad: the check failed on the cut drop limit"
	if $(IR_EVALUATE) --work $(CHECKS_DIR)/ir --limits tests/cases/ir_bad_share.limits.toml \
	  --report $(CHECKS_DIR)/ir_bad_share_report.txt > $(CHECKS_DIR)/ir_bad_share.log 2>&1; \
	then echo "check-ir-bad: the check passed a cut current allowance"; exit 1; fi
	grep -q "FAIL: .*Metal1 at" $(CHECKS_DIR)/ir_bad_share.log
	@echo "check-ir-bad: the check failed on the cut current allowance, on the re-solved rails"
	rm -rf $(CHECKS_DIR)/ir_bad_currents
	python3 tests/cases/ir_bad_currents.py $(CHECKS_DIR)/ir $(CHECKS_DIR)/ir_bad_currents
	if $(IR_EVALUATE) --work $(CHECKS_DIR)/ir_bad_currents > $(CHECKS_DIR)/ir_bad_currents.log 2>&1; \
	then echo "check-ir-bad: the check passed solver currents that its re-solve does not give"; exit 1; fi
	grep -q "FAIL: VDD: the written network re-solved" $(CHECKS_DIR)/ir_bad_currents.log
	@echo "check-ir-bad: the check failed on solver currents that its re-solve does not give"

# Wide TopMetal2 spacing on the finished GDS, else on the power grid's database
check-tm2: $(firstword $(wildcard $(FINAL_GDS)) $(BUILD)/pdn/pdn.odb)
	mkdir -p $(CHECKS_DIR)/tm2
ifneq ($(wildcard $(FINAL_GDS)),)
	python3 tools/check_tm2.py --gds $(FINAL_GDS) --top $(DESIGN) --report $(CHECKS_DIR)/tm2/report.txt
else
	CHECK_DB=$(BUILD)/pdn/pdn.odb SHAPES=$(CHECKS_DIR)/tm2/shapes.txt $(CHECK_OPENROAD) tools/tm2_shapes.tcl
	python3 tools/check_tm2.py --shapes $(CHECKS_DIR)/tm2/shapes.txt --report $(CHECKS_DIR)/tm2/report.txt
endif

check-tm2-bad:
	mkdir -p $(CHECKS_DIR)/tm2_bad
	python3 tests/cases/tm2_bad.py $(CHECKS_DIR)/tm2_bad/bad.gds
	if python3 tools/check_tm2.py --gds $(CHECKS_DIR)/tm2_bad/bad.gds --report $(CHECKS_DIR)/tm2_bad/report.txt; \
	then echo "check-tm2-bad: the check passed lines 4 um apart"; exit 1; fi
	diff tests/cases/tm2_bad.expected $(CHECKS_DIR)/tm2_bad/report.txt
	@echo "check-tm2-bad: the check found exactly the two close pairs"

# The kit's antenna deck on the finished GDS, with no credit for diodes of 0.16 um2 or less
ANTENNA_THREADS = 3

check-antenna: $(FINAL_GDS)
	python3 tools/check_antenna.py --gds $(FINAL_GDS) --top $(DESIGN) --threads $(ANTENNA_THREADS) \
	  --work $(CHECKS_DIR)/antenna --report $(CHECKS_DIR)/antenna/report.txt

check-antenna-bad:
	mkdir -p $(CHECKS_DIR)/antenna_bad
	python3 tests/cases/antenna_bad.py $(CHECKS_DIR)/antenna_bad/bad.gds
	if python3 tools/check_antenna.py --gds $(CHECKS_DIR)/antenna_bad/bad.gds --top antenna_bad \
	  --threads $(ANTENNA_THREADS) --work $(CHECKS_DIR)/antenna_bad > $(CHECKS_DIR)/antenna_bad/check.log 2>&1; \
	then echo "check-antenna-bad: the check passed Metal2 wires of ratio over 800 on inverter inputs"; exit 1; fi
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(CHECKS_DIR)/antenna_bad/check.log \
	    || { echo "check-antenna-bad: no line matches '$$pattern'"; exit 1; }; \
	done < tests/cases/antenna_bad.expected
	@echo "check-antenna-bad: the check failed on the undriven wire and on the wire driven through Metal3"

# The sign-off ECO's antenna margin on the flow's finished database, whose antenna rounds repair
# to the kit's limits only: the raised factors must name nets that the kit's factors pass, and the
# database written in between must carry the kit's factors again
antenna-margin-bad: $(FINAL_ODB)
	MARGIN_STEP=raise MARGIN_WORK=$(CHECKS_DIR)/antenna_margin CHECK_DB=$(FINAL_ODB) \
	  $(CHECK_OPENROAD) tests/cases/antenna_margin_bad.tcl
	MARGIN_STEP=plain MARGIN_WORK=$(CHECKS_DIR)/antenna_margin $(CHECK_OPENROAD) tests/cases/antenna_margin_bad.tcl
	@echo "antenna-margin-bad: the margin named nets that the kit's rules pass"

# Draw the layout picture
LAYOUT_PICTURE = runs/final_layout.png

layout-picture: $(FINAL_ODB)
	PICTURE_DB=$(FINAL_ODB) PICTURE_FILE=$(LAYOUT_PICTURE) $(CHECK_OPENROAD) tools/layout_picture.tcl

# Register clock arrival by branch, every mode at every corner
check-skew: $(FINAL_ODB)
	python3 tools/clock_skew.py --database $(FINAL_ODB) --work $(CHECKS_DIR)/skew

check-skew-bad: $(FINAL_ODB)
	mkdir -p $(CHECKS_DIR)/skew_bad
	if python3 tools/clock_skew.py --database $(FINAL_ODB) --work $(CHECKS_DIR)/skew_bad/sdc --modes func \
	  --corners typ --sdc func=tests/cases/skew_bad.sdc > $(CHECKS_DIR)/skew_bad/check.log 2>&1; \
	then echo "check-skew-bad: the check passed constraints without the core clock"; exit 1; fi
	python3 tests/cases/skew_bad.py $(basename $(FINAL_ODB))_typ.spef $(CHECKS_DIR)/skew_bad/typ.spef clk_adc_core
	if CHECK_DB=$(FINAL_ODB) SKEW_PARASITICS=$(CHECKS_DIR)/skew_bad/typ.spef SKEW_CORNER=typ SKEW_MODE=func \
	  SKEW_SDC=constraints/$(DESIGN)_func.sdc SKEW_CSV=$(CHECKS_DIR)/skew_bad/typ.csv NUM_CORES=4 \
	  $(CHECK_OPENROAD) tools/clock_skew.tcl >> $(CHECKS_DIR)/skew_bad/check.log 2>&1; \
	then echo "check-skew-bad: the check passed parasitics without the core clock net"; exit 1; fi
	rm $(CHECKS_DIR)/skew_bad/typ.spef
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(CHECKS_DIR)/skew_bad/check.log \
	    || { echo "check-skew-bad: no line matches '$$pattern'"; exit 1; }; \
	done < tests/cases/skew_bad.expected
	@echo "check-skew-bad: the check failed on the missing clock and on the missing parasitics"
