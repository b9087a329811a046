FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 6
DESIGN_JSON ?= design.json
WORK ?= build/flow
GRADE_DIR ?= build/grade

RESULTS = $(WORK)/results/asap7/ofe/base
REPORTS = $(WORK)/reports/asap7/ofe/base

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list goes on make's command line. DFFHQx4 is
# barred so that flops map to DFFHQN, which has a scan twin; R cells are read only for the SDC's port drivers;
# flops and latches stay LVT.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R \
           DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
       WORK_HOME=$(abspath $(WORK)) \
       GRADE_DIR=$(abspath $(GRADE_DIR)) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"

# The outline is fixed at RTL freeze (commit 86c06ab), where scripts/floorplan_height.py derived this height from
# the synthesized area at 52% utilization.
OFE_HEIGHT = 176.04

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: grade synth floorplan place cts route final flow-ci check-floorplan test-check-floorplan clean \
        model-test cases check-cases unit-test bench-m25 random-start script-tests function early ci

# LIBERTY
GRADED = $(GRADE_DIR)/SS/fakeram_256x64.lib
grade: $(GRADED)
$(GRADED): scripts/grade_liberty.py
	$(PYTHON) scripts/grade_liberty.py --out $(GRADE_DIR) --jobs $(NUM_CORES)

# FLOW
synth: grade
	$(ORFS) synth

floorplan: synth
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) floorplan

place: floorplan
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) place

# The tree, its repair in a session of its own (flow/cts_repair.tcl), and the stage's copy. The do- targets run
# unconditionally, so the stage is a file rule on the placed database: a later make final or make signoff keeps a
# finished tree and everything routed from it.
cts: place
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) do-4_1_cts
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair run
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) do-4_cts

route: cts
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) route

# Fill, the final report and the GDS.
final: route
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) finish

# Global placement leaves cells overlapping, so the check reads a legalized copy.
flow-ci: floorplan
	$(ORFS) OFE_HEIGHT=$(OFE_HEIGHT) 3_3_place_gp
	SOURCE_ODB=$(RESULTS)/3_3_place_gp.odb TARGET_ODB=$(RESULTS)/3_3_place_gp_legal.odb \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/legalize_copy.tcl
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp_legal.odb

# CHECKS
CHECK_ODB ?= $(RESULTS)/3_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_CONFIG=flow/config.mk $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

test-check-floorplan:
	$(PYTHON) tests/test_check_floorplan.py $(CHECK_ODB)

clean:
	rm -rf $(WORK)

# MODEL, VECTORS AND BENCH
model-test:
	$(PYTHON) model/ofe_model.py

cases:
	$(PYTHON) tests/make_cases.py

check-cases:
	$(PYTHON) tests/make_cases.py --check

unit-test:
	OUT=build/unit/warp tests/unit/run_warp.sh

# The bench's runs at the other legal size of the filter array.
bench-m25:
	tests/run_bench_m25.sh

# The bench's first run from random register values, where no assertion may fire before the reset has acted.
random-start:
	tests/run_bench_random_start.sh

# Tests of the project's own scripts that need no build products.
script-tests:
	$(PYTHON) tests/test_unit_area.py
	$(PYTHON) tests/test_register_pairs.py
	$(PYTHON) tests/test_scan_function.py
	$(PYTHON) tests/test_eco_stage.py

# The trunk drawing on a small block built from the kit's LEFs; needs OpenROAD, no flow results.
.PHONY: test-trunk-wires
test-trunk-wires:
	OPENROAD=$(OPENROAD) FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/test_trunk_wires.py --work build/trunkchk

function: grade
	signoff run signoff/ofe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Early sign-off of the legalized global placement, which flow-ci leaves behind.
early: grade
	signoff run signoff/ofe.toml --early $(RESULTS)/3_3_place_gp_legal.odb

# CI: the functional checks and the flow to global placement run side by side. The flow
# itself runs one step at a time (ORFS = make -j 1), because its floorplan steps share files.
ci-flow: flow-ci
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory test-check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp_legal.odb

ci-function: model-test check-cases unit-test bench-m25 random-start script-tests test-trunk-wires reset-unknowns \
             function

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

# PICTURE
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE ?= $(REPORTS)/placement.png
picture:
	ODB=$(PICTURE_ODB) BOXES=$(REPORTS)/placement.boxes $(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(REPORTS)/placement.boxes $(PICTURE)

# LAYOUT CHECKS
.PHONY: clock-layers layout-cases test-clock-layers test-check-floorplan-routed

# The routed database by default; CHECK_ODB on the command line picks another.
clock-layers: CHECK_ODB = $(RESULTS)/6_final.odb
CLOCK_LAYERS_REPORT ?= $(REPORTS)/clock_layers.txt
clock-layers:
	mkdir -p $(dir $(CLOCK_LAYERS_REPORT))
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_layers.tcl 2>&1 | tee $(CLOCK_LAYERS_REPORT)

# Two small routed test databases (the flow's gcd example on the L outline), with and without the clock layer hook.
LAYOUT_CASES ?= build/layoutchk
LAYOUT_ODB = results/asap7/gcd/base/5_route.odb
layout-cases:
	LAYOUT_CASES=$(LAYOUT_CASES) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) tests/build_layout_cases.sh

test-clock-layers: layout-cases
	$(PYTHON) tests/test_clock_layers.py $(LAYOUT_CASES)/trunk/$(LAYOUT_ODB) $(LAYOUT_CASES)/stock/$(LAYOUT_ODB)

# The floorplan check's notch cases on a routed database; the block's placed database covers the rest in CI.
test-check-floorplan-routed: layout-cases
	$(PYTHON) tests/test_check_floorplan.py --only pin --only shapes $(LAYOUT_CASES)/trunk/$(LAYOUT_ODB)

# The ECO stage's judge on the routed gcd case: under the marks it lists nothing, with lowered marks it lists nets,
# and without its inputs it fails.
.PHONY: test-eco-judge
test-eco-judge: layout-cases grade
	$(PYTHON) tests/test_eco_judge.py $(LAYOUT_CASES)/trunk/$(LAYOUT_ODB) --grade $(GRADE_DIR) \
	  --work $(LAYOUT_CASES)/judge 2>&1 | tee $(LAYOUT_CASES)/test_eco_judge.txt

# The ECO session's setup check on the gcd case in LVT and SLVT: where the transition repair takes a path below zero
# its buffers are taken back and the round ends at or above zero, and a round that ends below zero stops the stage.
.PHONY: test-eco-setup
test-eco-setup: grade
	LAYOUT_VARIANTS=eco LAYOUT_CASES=$(LAYOUT_CASES) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	  tests/build_layout_cases.sh
	$(PYTHON) tests/test_eco_setup.py $(LAYOUT_CASES)/eco/$(LAYOUT_ODB) --grade $(GRADE_DIR) --cores $(NUM_CORES) \
	  --work $(LAYOUT_CASES)/setup 2>&1 | tee $(LAYOUT_CASES)/test_eco_setup.txt

# CLOCK TRANSITIONS
.PHONY: clock-slew test-clock-slew

# The signed database and its sign-off parasitics by default, one session per corner. The target fails unless
# every corner's session exits cleanly with its PASS line.
clock-slew: CHECK_ODB = $(ECO_OUT)/6_final.odb
CLOCK_SLEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_SLEW_REPORT ?= $(REPORTS)/clock_slew.txt
clock-slew:
	mkdir -p $(dir $(CLOCK_SLEW_REPORT))
	rm -f $(CLOCK_SLEW_REPORT)
	status=0; \
	for corner in SS TT FF; do \
	  CORNER=$$corner GRADE_DIR=$(GRADE_DIR) CHECK_ODB=$(CHECK_ODB) CLOCK_SLEW_SPEF_DIR=$(CLOCK_SLEW_SPEF_DIR) \
	    timeout 3600 $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/check_clock_slew.tcl 2>&1 | \
	    tee -a $(CLOCK_SLEW_REPORT) || status=1; \
	done; \
	failed=$$(for corner in SS TT FF; do \
	  grep -q "^clock_slew: $$corner PASS " $(CLOCK_SLEW_REPORT) || echo -n " $$corner"; done); \
	if [ -n "$$failed" ] || [ $$status -ne 0 ]; then \
	  echo "clock_slew: FAIL (corners not passed:$${failed:- none, but a session exited with an error})" | \
	    tee -a $(CLOCK_SLEW_REPORT); \
	  exit 1; \
	fi; \
	echo "clock_slew: PASS at SS, TT and FF" | tee -a $(CLOCK_SLEW_REPORT)

# The routed gcd case with parasitics extracted from it passes; edited copies and broken inputs must fail.
test-clock-slew: layout-cases grade
	$(PYTHON) tests/test_clock_slew.py $(LAYOUT_CASES)/trunk/$(LAYOUT_ODB) $(LAYOUT_CASES)/spef --extract \
	  --grade $(GRADE_DIR) --work $(LAYOUT_CASES)/slew 2>&1 | tee $(LAYOUT_CASES)/test_clock_slew.txt

# SCAN SHIFT AND RESET UNKNOWNS
.PHONY: scan-shift test-scan-shift reset-unknowns test-reset-unknowns

SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_NETLIST ?=
SCAN_SOURCE = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))

scan-shift:
	mkdir -p build/scanchk
	$(PYTHON) scripts/check_scan_shift.py $(SCAN_SOURCE) --out build/scanchk 2>&1 | tee build/scanchk/scan_shift.txt

test-scan-shift:
	$(PYTHON) tests/test_scan_shift.py $(SCAN_SOURCE)

reset-unknowns:
	mkdir -p build/resetchk
	$(PYTHON) scripts/check_reset_unknowns.py --out build/resetchk 2>&1 | tee build/resetchk/reset_unknowns.txt

test-reset-unknowns:
	$(PYTHON) tests/test_reset_unknowns.py

# The scan flops' next state in every graded library is a plain scan multiplexer (README, open items: the RTL
# comparison, which reads the kit's form with its redundant term differently).
.PHONY: scan-function
scan-function: grade
	$(PYTHON) scripts/check_scan_function.py $(GRADE_DIR)/*/asap7sc7p5t_SEQ_*

# SIGN-OFF
# Rebuilds every result from synthesis to GDS, repairs the routed database by the ECO stage, then runs the
# sign-off, the project's own checks and the hand-off views on the repaired database (scripts/signoff.sh). Every
# check runs; the target fails if any of them fails. On release run 8R's database the ECO stage's attempt 4 took
# the pins over the data transition limit from 32 to 16 with setup and hold met (implementation notes, ECO stage),
# so it is part of the sign-off build. SIGNOFF_FLAGS passes --record or --release to the sign-off.
SIGNED = $(ECO_OUT)
SIGNOFF_OUT ?= build/signoff/ofe
SIGNOFF_FLAGS ?=
# Cores for the sign-off run alone; the flow's stages keep NUM_CORES, at which their results repeat.
SIGNOFF_JOBS ?= $(NUM_CORES)
.PHONY: signoff
# Make runs a recipe line that names $(MAKE) even under make -n, so the sequence of checks sits in a script and
# its line must never name $(MAKE): make -n signoff then only prints.
signoff: final
	$(MAKE) --no-print-directory $(ECO_OUT)/6_final.odb
	SIGNED=$(SIGNED) FLOW_WORK=$(WORK) SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  scripts/signoff.sh

# ECO
# Transition repair on the routed database as a stage of its own, in rounds. The first repairs the routed database
# (flow variant eco1); the second reads the first's own extraction and repairs what the first round's legalization
# and reroute left over its marks (run 13: three data pins at 75.8 ps on a net that the round had read under 63 ps
# before its repair). A judge then reads the last round's own extraction (flow/eco_judge.tcl), and a third and a
# fourth round run while it lists nets. The last round's result is flow variant eco, which the final report, the
# GDS and the sign-off read. A round that finds nothing to change keeps its input as it is. ECO_WORK names the run
# to patch.
ECO_WORK ?= $(WORK)
ECO_IN = $(ECO_WORK)/results/asap7/ofe/base
ECO_MID = $(ECO_WORK)/results/asap7/ofe/eco1
ECO_OUT = $(ECO_WORK)/results/asap7/ofe/eco
ECO_LIBS = $(wildcard $(GRADE_DIR)/SS/asap7sc7p5t_*_LVT_* $(GRADE_DIR)/SS/asap7sc7p5t_*_SLVT_* \
                      $(GRADE_DIR)/SS/asap7sc7p5t_*_RVT_* $(GRADE_DIR)/SS/fakeram*.lib)
ECO_FAST_LIBS = $(wildcard $(GRADE_DIR)/FF/asap7sc7p5t_*_LVT_* $(GRADE_DIR)/FF/asap7sc7p5t_*_SLVT_* \
                           $(GRADE_DIR)/FF/asap7sc7p5t_*_RVT_* $(GRADE_DIR)/FF/fakeram*.lib)
ECO_FILL = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
             DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# The stage is a file rule on the routed database, so that make signoff runs it once for each routed database.
ECO_INPUTS = $(ECO_IN)/6_final.odb flow/eco.tcl flow/eco_route.tcl flow/eco_pin_nets.tcl scripts/eco_route.sh \
             flow/eco_judge.tcl scripts/eco_stage.sh flow/trunk_wires.tcl scripts/clock_layers.tcl
$(ECO_OUT)/6_final.odb: $(ECO_INPUTS)
	$(MAKE) --no-print-directory eco
# The repair's mark for data transitions, and the judge's limit, both in ps (implementation notes, ECO stage).
ECO_MARK = 63.0
ECO_JUDGE_LIMIT = 69.0
# The repair session of one round: $(1) the input folder, $(2) the output folder, $(3) its log, $(4) its number.
define eco_session
	OFE_ECO_ROUND=$(4) OFE_ECO_MARK=$(ECO_MARK) ECO_IN=$(abspath $(1)) ECO_OUT=$(abspath $(2)) OFE_ROOT=$(CURDIR) OFE_ECO_LIBS="$(abspath $(ECO_LIBS))" \
	  OFE_ECO_FAST_LIBS="$(abspath $(ECO_FAST_LIBS))" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	  FILL_CELLS="$(ECO_FILL)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(3)
endef
# One round: $(1) the input folder, $(2) the output folder, $(3) its flow variant, $(4) its number.
define eco_round
	mkdir -p $(2) $(ECO_WORK)/logs/asap7/ofe/$(3)
	$(call eco_session,$(1),$(2),$(ECO_WORK)/logs/asap7/ofe/$(3)/eco.log,$(4))
	ECO_OUT=$(abspath $(2)) NUM_CORES=$(NUM_CORES) FILL_CELLS="$(ECO_FILL)" OPENROAD="$(OPENROAD)" \
	  scripts/eco_route.sh $(ECO_WORK)/logs/asap7/ofe/$(3)
	cp $(1)/1_2_yosys.v $(2)/1_2_yosys.v
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(abspath $(ECO_WORK)) GRADE_DIR=$(abspath $(GRADE_DIR)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(3) OFE_HEIGHT=$(OFE_HEIGHT) do-6_report do-gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
endef
# The rounds after the second run while the judge lists nets on the last one (scripts/eco_stage.sh). The judge's
# limit lies under the specification's 70 ps by the spread between the flow's extraction and sign-off's
# (implementation notes, ECO stage).
.PHONY: eco eco-round eco-session eco-judge
# Make runs a recipe line that names $(MAKE) even under make -n, so the script gets make's name by another variable.
ECO_MAKE = $(MAKE)
eco:
	ECO_ROOT=$(abspath $(ECO_WORK)) MAKE="$(ECO_MAKE)" scripts/eco_stage.sh
eco-round:
	$(call eco_round,$(ECO_ROUND_IN),$(ECO_WORK)/results/asap7/ofe/$(ECO_ROUND_VARIANT),$(ECO_ROUND_VARIANT),$(ECO_ROUND))
# The repair session alone, without its reroute and report, on any folder with a routed database, its SDC and SPEF.
eco-session:
	mkdir -p $(ECO_SESSION_OUT)
	$(call eco_session,$(ECO_SESSION_IN),$(ECO_SESSION_OUT),$(ECO_SESSION_OUT)/eco.log,$(or $(ECO_ROUND),1))
eco-judge:
	ECO_OUT=$(abspath $(ECO_JUDGE_DIR)) OFE_ROOT=$(CURDIR) OFE_ECO_LIBS="$(abspath $(ECO_LIBS))" \
	  OFE_ECO_MARK=$(ECO_MARK) OFE_ECO_JUDGE_LIMIT=$(ECO_JUDGE_LIMIT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco_judge.tcl 2>&1 \
	  | tee $(ECO_JUDGE_DIR)/eco_judge.log

# HAND-OFF VIEWS
include flow/views.mk
