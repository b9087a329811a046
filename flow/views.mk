# HAND-OFF VIEWS
# Views of a finished block for chip integration, written from VIEWS_RESULTS and sign-off's parasitics, each
# read back once. The views are build products and are never committed.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(WORK)/views
VIEWS_SPEF_DIR ?= build/signoff/ofe/parasitics
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_JOBS ?= 2
VIEWS_THREADS ?= 1
STA ?= sta

VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_REPORTS = $(VIEWS_DIR)/reports
VIEWS_WIDTH = $(shell awk 'BEGIN { printf "%.2f", 1.5 * $(OFE_HEIGHT) }')
VIEWS_NOTCH = $(shell awk 'BEGIN { printf "%.3f %.3f", 0.75 * $(OFE_HEIGHT), 0.5 * $(OFE_HEIGHT) }')
views_libs = $(abspath $(wildcard $(GRADE_DIR)/$(1)/asap7sc7p5t_*) $(GRADE_DIR)/$(1)/fakeram_256x64.lib \
             $(GRADE_DIR)/$(1)/fakeram7_64x256.lib)
VIEWS_ENV = OFE_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(VIEWS_THREADS) \
            VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ODB=$(abspath $(VIEWS_ODB))
# Logs are long, so each tool writes its own and only the script's own lines are shown.
views_run = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; grep -h '^views:' $(2) || true

VIEWS_FILES = $(VIEWS_DIR)/ofe.gds $(VIEWS_DIR)/ofe.lef $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/ofe_physical.v \
              $(VIEWS_DIR)/ofe_pins.csv \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/ofe_func_$(corner).lib \
                $(VIEWS_DIR)/spef/ofe_$(corner).spef \
                $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/ofe_$(mode)_$(corner).sdc))
VIEWS_CHECKS = $(VIEWS_WORK)/gds.ok $(VIEWS_WORK)/lef.ok $(VIEWS_WORK)/physical.ok \
               $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/read_$(mode)_$(corner).ok))

.SECONDARY: $(VIEWS_WORK)/abstract.lef \
            $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrival_$(corner).json $(VIEWS_WORK)/model_$(corner).sdc)
.PHONY: views views-all test-check-lef
views:
	$(if $(wildcard $(VIEWS_ODB)),,$(error views: no $(VIEWS_ODB); set VIEWS_RESULTS))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEWS_JOBS) views-all

views-all: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@echo "views: written to $(VIEWS_DIR) from $(VIEWS_RESULTS)"

# GDS
# The flow's stream of the block. The SRAMs stay the kit's empty abstract cells.
$(VIEWS_DIR)/ofe.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_WORK)/gds.ok: $(VIEWS_DIR)/ofe.gds scripts/views/read_gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views/read_gds.py $< --top ofe --size $(VIEWS_WIDTH) $(OFE_HEIGHT) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

# ABSTRACT AND NETLISTS
$(VIEWS_WORK)/abstract.lef $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/ofe_physical.v $(VIEWS_WORK)/instances &: \
    $(VIEWS_ODB) scripts/views/write_physical.tcl
	mkdir -p $(VIEWS_WORK) $(VIEWS_REPORTS)
	$(call views_run,$(VIEWS_ENV) VIEWS_INSTANCES_FILE=$(abspath $(VIEWS_WORK)/instances) \
	  VIEWS_ABSTRACT=$(abspath $(VIEWS_WORK)/abstract.lef) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/write_physical.tcl, \
	  $(VIEWS_REPORTS)/write_physical.log)

# OpenROAD's abstract carries the notch's blockage on every layer, so its obstructions are redrawn.
$(VIEWS_DIR)/ofe.lef: $(VIEWS_WORK)/abstract.lef scripts/views/abstract_lef.py
	$(PYTHON) scripts/views/abstract_lef.py $< --die $(VIEWS_WIDTH) $(OFE_HEIGHT) --notch $(VIEWS_NOTCH) --out $@

$(VIEWS_WORK)/lef.ok: $(VIEWS_DIR)/ofe.lef scripts/views/check_lef.py
	$(PYTHON) scripts/views/check_lef.py $< --die $(VIEWS_WIDTH) $(OFE_HEIGHT) --notch $(VIEWS_NOTCH) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

$(VIEWS_WORK)/physical.ok: $(VIEWS_DIR)/ofe.lef $(VIEWS_DIR)/ofe_physical.v $(VIEWS_WORK)/instances \
    scripts/views/read_physical.tcl
	$(call views_run,$(VIEWS_ENV) VIEWS_INSTANCES=$$(cat $(VIEWS_WORK)/instances) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/read_physical.tcl, \
	  $(VIEWS_REPORTS)/read_physical.log)
	touch $@

$(VIEWS_DIR)/ofe_pins.csv: $(VIEWS_DIR)/ofe.lef scripts/views/pin_table.py scripts/views/check_lef.py
	$(PYTHON) scripts/views/pin_table.py $< --notch $(VIEWS_NOTCH) --csv $@ --rst $(VIEWS_REPORTS)/pins.rst \
	  --source $(VIEWS_ODB)

# PARASITICS
$(VIEWS_DIR)/spef/ofe_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# The port budgets count from a register near the mean clock arrival, and its arrival differs by corner, so every
# corner gets its own SDC.
$(VIEWS_WORK)/arrival_%.json: $(VIEWS_ODB) $(VIEWS_DIR)/spef/ofe_%.spef constraints/ofe_func.sdc \
    scripts/views/clock_arrival.tcl
	mkdir -p $(@D) $(VIEWS_REPORTS)
	$(call views_run,env -u OFE_SCAN_FREE $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/spef/ofe_$*.spef) VIEWS_PROJECT_SDC=$(CURDIR)/constraints/ofe_func.sdc \
	  VIEWS_ARRIVALS=$(abspath $@) VIEWS_LATENCY=$(abspath $(VIEWS_REPORTS)/clock_latency_$*.rpt) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/clock_arrival.tcl, \
	  $(VIEWS_REPORTS)/clock_arrival_$*.log)

define views_sdc
$(VIEWS_DIR)/sdc/ofe_$(1)_%.sdc: constraints/ofe_$(1).sdc $(VIEWS_WORK)/arrival_%.json scripts/views/write_sdc.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/views/write_sdc.py $$< --arrivals $(VIEWS_WORK)/arrival_$$*.json --corner $$* \
	  --database $(VIEWS_ODB) --out $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

$(VIEWS_WORK)/model_%.sdc: constraints/ofe_func.sdc $(VIEWS_WORK)/arrival_%.json scripts/views/write_sdc.py
	$(PYTHON) scripts/views/write_sdc.py $< --arrivals $(VIEWS_WORK)/arrival_$*.json --corner $* \
	  --database $(VIEWS_ODB) --model --out $@

# TIMING MODELS
$(VIEWS_DIR)/lib/ofe_func_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/spef/ofe_%.spef $(VIEWS_WORK)/model_%.sdc \
    scripts/views/write_model.tcl
	mkdir -p $(@D)
	$(call views_run,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/spef/ofe_$*.spef) VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK)/model_$*.sdc) \
	  VIEWS_MODEL=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/write_model.tcl, \
	  $(VIEWS_REPORTS)/write_model_$*.log)

# READ-BACK IN OPENSTA
# The func read-back must also give the port slacks that the project's SDC gave with the same arrivals.
$(VIEWS_WORK)/read_func_%.ok: $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/spef/ofe_%.spef $(VIEWS_DIR)/sdc/ofe_func_%.sdc \
    $(VIEWS_DIR)/lib/ofe_func_%.lib $(VIEWS_WORK)/arrival_%.json scripts/views/read_timing.tcl
	$(call views_run,VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/ofe_$*.spef VIEWS_SDC=$(VIEWS_DIR)/sdc/ofe_func_$*.sdc \
	  VIEWS_MODEL=$(VIEWS_DIR)/lib/ofe_func_$*.lib VIEWS_ARRIVALS=$(VIEWS_WORK)/arrival_$*.json \
	  VIEWS_REPORT=$(VIEWS_REPORTS)/read_func_$*.rpt \
	  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/read_timing.tcl, \
	  $(VIEWS_REPORTS)/read_func_$*.log)
	touch $@

$(VIEWS_WORK)/read_shift_%.ok: $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/spef/ofe_%.spef $(VIEWS_DIR)/sdc/ofe_shift_%.sdc \
    scripts/views/read_timing.tcl
	$(call views_run,VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/ofe_$*.spef VIEWS_SDC=$(VIEWS_DIR)/sdc/ofe_shift_$*.sdc \
	  VIEWS_REPORT=$(VIEWS_REPORTS)/read_shift_$*.rpt \
	  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/read_timing.tcl, \
	  $(VIEWS_REPORTS)/read_shift_$*.log)
	touch $@

# The check of the abstract fails on a LEF with a shape in the notch, a pin off the edge or a wrong size.
test-check-lef: $(VIEWS_DIR)/ofe.lef
	$(PYTHON) tests/test_check_lef.py $< --die $(VIEWS_WIDTH) $(OFE_HEIGHT) --notch $(VIEWS_NOTCH)
