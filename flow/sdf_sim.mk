# Delay-annotated simulation of the final netlist

.PHONY: check-sdf check-sdf-bad

SIGNOFF_CHECKS += check-sdf

SDF_DIR = $(CHECKS_DIR)/sdf
SDF_CORNERS = slow fast
SDF_THREADS = 3
SDF_OPENROAD = NUM_CORES=$(SDF_THREADS) openroad -exit -no_init -threads $(SDF_THREADS)
SDF_CHECK = python3 tools/check_sdf.py --netlist $(FINAL_NETLIST)

# Delays of one corner from the sign-off parasitics that the finished layout keeps beside its database
$(SDF_DIR)/$(DESIGN)_%.sdf: $(FINAL_ODB) tools/write_sdf.tcl constraints/$(DESIGN)_func.sdc
	mkdir -p $(@D)
	SDF_DB=$(FINAL_ODB) SDF_CORNER=$* SDF_PARASITICS=$(basename $(FINAL_ODB))_$*.spef SDF_OUT=$@ \
	  $(SDF_OPENROAD) -log $(SDF_DIR)/write_sdf_$*.log tools/write_sdf.tcl > /dev/null || { rm -f $@; false; }
	grep -E '^(write_sdf|worst slack)' $(SDF_DIR)/write_sdf_$*.log

# Reset, SPI at several sclk phases, one MBIST pass, a pilot-updated accumulation with its stream and the
# post-mortem freeze, at each corner
check-sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(DESIGN)_$(corner).sdf) $(FINAL_NETLIST)
	$(SDF_CHECK) $(foreach corner,$(SDF_CORNERS),--sdf $(corner)=$(SDF_DIR)/$(DESIGN)_$(corner).sdf) \
	  --work $(SDF_DIR)/run --report $(SDF_DIR)/report.txt

# The slow delays with 12 ns more on the net into one bit of the bucket counter
check-sdf-bad: $(SDF_DIR)/$(DESIGN)_slow.sdf $(FINAL_NETLIST)
	mkdir -p $(SDF_DIR)/bad
	python3 tests/cases/sdf_bad.py $< $(SDF_DIR)/bad/$(DESIGN)_slow.sdf
	@echo "Running the bench on the broken delays, log in $(SDF_DIR)/bad/check.log"
	if $(SDF_CHECK) --sdf slow=$(SDF_DIR)/bad/$(DESIGN)_slow.sdf --work $(SDF_DIR)/bad/run --skip-rtl --stop-on-fail \
	  > $(SDF_DIR)/bad/check.log 2>&1; \
	then echo "check-sdf-bad: the check passed a register path that misses"; exit 1; fi
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(SDF_DIR)/bad/check.log \
	    || { echo "check-sdf-bad: no line matches '$$pattern'"; exit 1; }; \
	done < tests/cases/sdf_bad.expected
	@echo "check-sdf-bad: the check failed on the bucket counter path that misses"
