# Chervil-BPM hand-off views

# Views of a finished layout, by default the sign-off ECO's
VIEWS_SOURCE ?= $(ECO_BUILD)/final
VIEWS_DIR ?= build/views
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func mbist shift
VIEWS_THREADS = 4
VIEWS_OPENROAD = NUM_CORES=$(VIEWS_THREADS) openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

# Name the source files by their absolute paths. The flow's own rules name the same files by
# relative paths, so make treats these as plain files and never rebuilds a flow stage for them.
VIEWS_FROM = $(abspath $(VIEWS_SOURCE))
VIEWS_DATABASE = $(VIEWS_FROM)/$(DESIGN).odb
VIEWS_NOMINAL_SPEF = $(VIEWS_FROM)/$(DESIGN)_typ.spef
VIEWS_INPUTS = $(VIEWS_DATABASE) $(VIEWS_FROM)/$(DESIGN).gds $(VIEWS_FROM)/$(DESIGN).lef $(VIEWS_NOMINAL_SPEF)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN), .gds .lef .v _physical.v _spares.csv \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views views-bad
views: $(VIEWS_DIR)/MANIFEST.txt

$(VIEWS_INPUTS):
	@echo "views: $@ is missing. Finish the layout in $(VIEWS_SOURCE) first, or set VIEWS_SOURCE to a finished build."
	@exit 1

$(VIEWS_DIR)/records $(VIEWS_DIR)/logs:
	mkdir -p $@

# Record each view's sources and command once the command has passed. The absolute paths of
# the source and views folders are written as $(VIEWS_SOURCE) and $(VIEWS_DIR), so that no
# machine path enters the manifest.
views_quote = $(subst ','\'',$(1))
views_paths = $(subst $(VIEWS_FROM),$$(VIEWS_SOURCE),$(subst $(abspath $(VIEWS_DIR)),$$(VIEWS_DIR),$(1)))
views_record = printf 'source %s\ncommand %s\n' '$(call views_quote,$(call views_paths,$(2)))' \
  '$(call views_quote,$(call views_paths,$(3)))' > $(VIEWS_DIR)/records/$(notdir $(1))

# GDS with seal ring and fill, and the abstract, as the finish stage wrote them
VIEWS_COPY = cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_FROM)/$(DESIGN).gds | $(VIEWS_DIR)/records
	$(VIEWS_COPY)
	$(call views_record,$@,$^,$(VIEWS_COPY))

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_FROM)/$(DESIGN).lef | $(VIEWS_DIR)/records
	$(VIEWS_COPY)
	$(call views_record,$@,$^,$(VIEWS_COPY))

# Netlists with and without the physical cells
VIEWS_NETLIST = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) \
  -log $(VIEWS_DIR)/logs/netlist.log flow/scripts/views_netlist.tcl

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: $(VIEWS_DATABASE) flow/scripts/views_netlist.tcl \
  | $(VIEWS_DIR)/records $(VIEWS_DIR)/logs
	$(VIEWS_NETLIST) > /dev/null || { rm -f $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v; false; }
	grep '^views:' $(VIEWS_DIR)/logs/netlist.log
	$(call views_record,$(VIEWS_DIR)/$(DESIGN).v,$^,$(VIEWS_NETLIST))
	$(call views_record,$(VIEWS_DIR)/$(DESIGN)_physical.v,$^,$(VIEWS_NETLIST))

# Parasitics of each corner, scaled as sign-off scales them from the typical corner's file,
# which holds the nominal extraction
VIEWS_SPEF = VIEWS_CORNER=$* VIEWS_NOMINAL_SPEF=$(VIEWS_NOMINAL_SPEF) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) \
  -log $(VIEWS_DIR)/logs/spef_$*.log flow/scripts/views_spef.tcl

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_NOMINAL_SPEF) flow/scripts/views_spef.tcl | $(VIEWS_DIR)/records $(VIEWS_DIR)/logs
	$(VIEWS_SPEF) > /dev/null || { rm -f $@; false; }
	grep '^views:' $(VIEWS_DIR)/logs/spef_$*.log
	$(call views_record,$@,$^,$(VIEWS_SPEF))

# Timing model of each corner in a session of its own, on that corner's parasitics
VIEWS_LIBERTY = CORNER=$* DATABASE=$(VIEWS_DATABASE) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.spef LIBERTY_FILE=$@ \
  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/liberty_$*.log flow/scripts/timing_model.tcl

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DATABASE) flow/scripts/timing_model.tcl \
  $(VIEWS_CONSTRAINTS) | $(VIEWS_DIR)/records $(VIEWS_DIR)/logs
	$(VIEWS_LIBERTY) > /dev/null || { rm -f $@; false; }
	grep '^timing model:\|^worst slack' $(VIEWS_DIR)/logs/liberty_$*.log
	$(call views_record,$@,$^,$(VIEWS_LIBERTY))

# Constraints of each mode in a session of its own
VIEWS_SDC = VIEWS_MODE=$* VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) \
  -log $(VIEWS_DIR)/logs/sdc_$*.log flow/scripts/views_sdc.tcl

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DATABASE) flow/scripts/views_sdc.tcl $(VIEWS_CONSTRAINTS) \
  | $(VIEWS_DIR)/records $(VIEWS_DIR)/logs
	$(VIEWS_SDC) > /dev/null || { rm -f $@; false; }
	grep '^views:' $(VIEWS_DIR)/logs/sdc_$*.log
	$(call views_record,$@,$^,$(VIEWS_SDC))

# Spare cells by type and place, for a metal-only change
VIEWS_SPARES = REPORT_DB=$(VIEWS_DATABASE) SPARE_DIR=$(VIEWS_DIR)/spares $(VIEWS_OPENROAD) \
  -log $(VIEWS_DIR)/logs/spares.log tools/spare_table.tcl

$(VIEWS_DIR)/$(DESIGN)_spares.csv: $(VIEWS_DATABASE) tools/spare_table.tcl | $(VIEWS_DIR)/records $(VIEWS_DIR)/logs
	$(VIEWS_SPARES) > /dev/null || { rm -rf $(VIEWS_DIR)/spares; false; }
	cp $(VIEWS_DIR)/spares/spares.csv $@
	$(call views_record,$@,$^,$(VIEWS_SPARES))

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_FILES) tools/views_manifest.py
	python3 tools/views_manifest.py --views $(VIEWS_DIR) $(notdir $(VIEWS_FILES))

# The views must stop on an empty source folder, and the manifest on an empty view, a record
# that names a machine path, a cut GDS and a SPEF without a date line
VIEWS_BAD = build/views_bad
VIEWS_BAD_CASES = empty_view machine_path cut_gds undated_spef

views-bad: $(VIEWS_DIR)/MANIFEST.txt
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/empty_source
	if $(MAKE) --no-print-directory views VIEWS_SOURCE=$(VIEWS_BAD)/empty_source VIEWS_DIR=$(VIEWS_BAD)/views \
	  > $(VIEWS_BAD)/empty_source.log 2>&1; \
	then echo "views-bad: make views passed on an empty source folder"; exit 1; fi
	grep "views: .*/$(VIEWS_BAD)/empty_source/$(DESIGN)\..* is missing" $(VIEWS_BAD)/empty_source.log

# Link the good views into each case
	for case in $(VIEWS_BAD_CASES); do \
	  mkdir -p $(VIEWS_BAD)/$$case/records; \
	  for name in $(notdir $(VIEWS_FILES)); do \
	    ln -s $(abspath $(VIEWS_DIR))/$$name $(VIEWS_BAD)/$$case/$$name; \
	    cp $(VIEWS_DIR)/records/$$name $(VIEWS_BAD)/$$case/records/; \
	  done; \
	done

# Spoil one view or record in each case
	rm $(VIEWS_BAD)/empty_view/$(DESIGN).lef
	touch $(VIEWS_BAD)/empty_view/$(DESIGN).lef
	printf 'source %s\ncommand cp %s %s\n' $(VIEWS_FROM)/$(DESIGN).lef $(VIEWS_FROM)/$(DESIGN).lef \
	  $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_BAD)/machine_path/records/$(DESIGN).lef
	rm $(VIEWS_BAD)/cut_gds/$(DESIGN).gds
	head -c 100000 $(VIEWS_DIR)/$(DESIGN).gds > $(VIEWS_BAD)/cut_gds/$(DESIGN).gds
	rm $(VIEWS_BAD)/undated_spef/$(DESIGN)_slow.spef
	head -n 20 $(VIEWS_DIR)/$(DESIGN)_slow.spef | grep -v '^\*DATE ' > $(VIEWS_BAD)/undated_spef/$(DESIGN)_slow.spef

# Run the manifest on each case
	for case in $(VIEWS_BAD_CASES); do \
	  echo "views-bad: manifest of the $$case case"; \
	  if python3 tools/views_manifest.py --views $(VIEWS_BAD)/$$case $(notdir $(VIEWS_FILES)) \
	    > $(VIEWS_BAD)/$$case.log 2>&1; \
	  then echo "views-bad: the manifest passed the $$case case"; exit 1; fi; \
	done
	grep "FAIL: $(DESIGN).lef is empty" $(VIEWS_BAD)/empty_view.log
	grep "FAIL: the record of $(DESIGN).lef names the machine path $(VIEWS_FROM)/$(DESIGN).lef" \
	  $(VIEWS_BAD)/machine_path.log
	grep "FAIL: $(DESIGN).gds ends before its ENDLIB record" $(VIEWS_BAD)/cut_gds.log
	grep "FAIL: $(DESIGN)_slow.spef has no \*DATE line in its header" $(VIEWS_BAD)/undated_spef.log
	@echo "views-bad: make views stopped on the empty source, and the manifest on every spoiled view and record"
