# Chervil-BPM layout reports

.PHONY: decap-report decap-report-bad spare-table spare-table-bad

SIGNOFF_CHECKS += decap-report

FINAL_ODB ?= $(BUILD)/final/$(DESIGN).odb
REPORTS_DIR ?= build/reports
DECAP_REPORT_DIR ?= $(REPORTS_DIR)/decap
SPARE_TABLE_DIR ?= $(REPORTS_DIR)/spares
REPORT_OPENROAD = NUM_CORES=2 openroad -exit -no_init -threads 2

# Peak workload on the core grid, from the specification (section Power grid)
PEAK_CORE_POWER = 74.62
CORE_VOLTAGE = 1.2
CLOCK_FREQUENCY = 88.05

# Decaps by region, their capacitance and leakage, and a first-droop estimate
DECAP_REPORT = python3 tools/decap_report.py --power $(PEAK_CORE_POWER) --voltage $(CORE_VOLTAGE) \
  --frequency $(CLOCK_FREQUENCY)

decap-report: $(FINAL_ODB)
	mkdir -p $(DECAP_REPORT_DIR)
	REPORT_DB=$(FINAL_ODB) CELL_LIST=$(DECAP_REPORT_DIR)/cells.tsv \
	  $(REPORT_OPENROAD) -log $(DECAP_REPORT_DIR)/cells.log tools/decap_report.tcl
	$(DECAP_REPORT) --cells $(DECAP_REPORT_DIR)/cells.tsv --database $(FINAL_ODB) --out $(DECAP_REPORT_DIR)

# The report must fail on a layout without decaps, on a missing kit and on a device model
# without an oxide thickness. The model case reads a run-time copy of the kit's files.
DECAP_BAD_DIR = $(REPORTS_DIR)/decap_bad
DECAP_BAD_KIT = $(DECAP_BAD_DIR)/kit
KIT_STDCELL = ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_MODELS = ihp-sg13g2/libs.tech/ngspice/models

decap-report-bad: $(FINAL_ODB)
	rm -rf $(DECAP_BAD_DIR)
	mkdir -p $(DECAP_BAD_DIR)/empty_kit $(DECAP_BAD_KIT)/$(KIT_STDCELL)/cdl $(DECAP_BAD_KIT)/$(KIT_STDCELL)/lib \
	  $(DECAP_BAD_KIT)/$(KIT_MODELS)
	@echo "decap-report-bad: removing the decaps from $(FINAL_ODB)"
	CHECK_DB=$(FINAL_ODB) BAD_DB=$(DECAP_BAD_DIR)/bad.odb $(REPORT_OPENROAD) tests/cases/decap_report_bad.tcl
	REPORT_DB=$(DECAP_BAD_DIR)/bad.odb CELL_LIST=$(DECAP_BAD_DIR)/cells.tsv \
	  $(REPORT_OPENROAD) -log $(DECAP_BAD_DIR)/cells.log tools/decap_report.tcl > /dev/null
	if $(DECAP_REPORT) --cells $(DECAP_BAD_DIR)/cells.tsv --database $(DECAP_BAD_DIR)/bad.odb \
	  --out $(DECAP_BAD_DIR)/no_decaps > $(DECAP_BAD_DIR)/no_decaps.log 2>&1; \
	then echo "decap-report-bad: the report passed a layout without decaps"; exit 1; fi
	grep "decap_report: FAIL: .* holds no sg13g2_decap_8 or sg13g2_decap_4 cell" $(DECAP_BAD_DIR)/no_decaps.log
	if $(DECAP_REPORT) --cells $(DECAP_BAD_DIR)/cells.tsv --database $(DECAP_BAD_DIR)/bad.odb \
	  --pdk-root $(DECAP_BAD_DIR)/empty_kit --out $(DECAP_BAD_DIR)/no_kit > $(DECAP_BAD_DIR)/no_kit.log 2>&1; \
	then echo "decap-report-bad: the report passed without the kit"; exit 1; fi
	grep "decap_report: FAIL: kit file .*sg13g2_stdcell.cdl is missing" $(DECAP_BAD_DIR)/no_kit.log
	ln -s $(PDK_ROOT)/$(KIT_STDCELL)/cdl/sg13g2_stdcell.cdl $(DECAP_BAD_KIT)/$(KIT_STDCELL)/cdl/
	ln -s $(PDK_ROOT)/$(KIT_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(PDK_ROOT)/$(KIT_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(DECAP_BAD_KIT)/$(KIT_STDCELL)/lib/
	ln -s $(PDK_ROOT)/$(KIT_MODELS)/sg13g2_moslv_mod.lib $(PDK_ROOT)/$(KIT_MODELS)/cornerMOSlv.lib \
	  $(DECAP_BAD_KIT)/$(KIT_MODELS)/
	sed 's/\btoxo\( *\)=/toxo_removed\1=/' $(PDK_ROOT)/$(KIT_MODELS)/sg13g2_moslv_parm.lib \
	  > $(DECAP_BAD_KIT)/$(KIT_MODELS)/sg13g2_moslv_parm.lib
	if $(DECAP_REPORT) --cells $(DECAP_BAD_DIR)/cells.tsv --database $(DECAP_BAD_DIR)/bad.odb \
	  --pdk-root $(DECAP_BAD_KIT) --out $(DECAP_BAD_DIR)/no_oxide > $(DECAP_BAD_DIR)/no_oxide.log 2>&1; \
	then echo "decap-report-bad: the report passed a model without toxo"; exit 1; fi
	grep "decap_report: FAIL: .*sg13g2_moslv_parm.lib: model sg13g2_lv_nmos_psp has no toxo" \
	  $(DECAP_BAD_DIR)/no_oxide.log
	@echo "decap-report-bad: the report failed without decaps, without the kit and without the oxide thickness"

# Spare cells by type and location, after checking their ties, open outputs and clocks
spare-table: $(FINAL_ODB)
	mkdir -p $(SPARE_TABLE_DIR)
	REPORT_DB=$(FINAL_ODB) SPARE_DIR=$(SPARE_TABLE_DIR) \
	  $(REPORT_OPENROAD) -log $(SPARE_TABLE_DIR)/spare_table.log tools/spare_table.tcl

# The table must fail on a cut input, an output that drives a load, a flop clocked from a tie
# cell and a layout without spares
SPARE_BAD_DIR = $(REPORTS_DIR)/spare_bad

spare-table-bad: $(FINAL_ODB)
	rm -rf $(SPARE_BAD_DIR)
	mkdir -p $(SPARE_BAD_DIR)
	@echo "spare-table-bad: breaking the spares of $(FINAL_ODB)"
	CHECK_DB=$(FINAL_ODB) BAD_DB=$(SPARE_BAD_DIR)/bad.odb EMPTY_DB=$(SPARE_BAD_DIR)/empty.odb \
	  $(REPORT_OPENROAD) tests/cases/spare_table_bad.tcl
	if REPORT_DB=$(SPARE_BAD_DIR)/bad.odb SPARE_DIR=$(SPARE_BAD_DIR)/bad $(REPORT_OPENROAD) tools/spare_table.tcl \
	  > $(SPARE_BAD_DIR)/check.log 2>&1; \
	then echo "spare-table-bad: the table passed broken spares"; exit 1; fi
	if REPORT_DB=$(SPARE_BAD_DIR)/empty.odb SPARE_DIR=$(SPARE_BAD_DIR)/empty $(REPORT_OPENROAD) tools/spare_table.tcl \
	  >> $(SPARE_BAD_DIR)/check.log 2>&1; \
	then echo "spare-table-bad: the table passed a layout without spares"; exit 1; fi
	grep "FAIL" $(SPARE_BAD_DIR)/check.log
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(SPARE_BAD_DIR)/check.log \
	    || { echo "spare-table-bad: no line matches '$$pattern'"; exit 1; }; \
	done < tests/cases/spare_table_bad.expected
	test ! -e $(SPARE_BAD_DIR)/bad/spares.csv
	@echo "spare-table-bad: the table failed on every broken spare and on the layout without spares"
