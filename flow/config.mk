OFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(OFE_ROOT)/design.json
GRADE_DIR ?= $(OFE_ROOT)/build/grade

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
export DESIGN_NICKNAME = ofe
export VERILOG_FILES := $(addprefix $(OFE_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS := $(addprefix $(OFE_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("inc") or [])' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(OFE_ROOT)/constraints/ofe_func.sdc
export OFE_SDC = $(SDC_FILE)
export OFE_SCAN_FREE = 1

# LIBRARIES
# The platform is given LVT alone, so that it adds no kit Liberty of its own. Every Liberty file read is an aged
# copy from scripts/grade_liberty.py. Synthesis maps to LVT, and repair may use SLVT; the RVT cells are read
# for the SDC's port drivers.
export ASAP7_USE_VT = LVT
export CORNER = WC
std_libs = $(foreach group,AO_$(1)VT_$(2)_nldm_211120.lib.gz INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
             OA_$(1)VT_$(2)_nldm_211120.lib.gz SEQ_$(1)VT_$(2)_nldm_220123.lib SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz,\
             $(GRADE_DIR)/$(2)/asap7sc7p5t_$(group))
driver_libs = $(GRADE_DIR)/$(1)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
              $(GRADE_DIR)/$(1)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
macro_libs = $(GRADE_DIR)/$(1)/fakeram_256x64.lib $(GRADE_DIR)/$(1)/fakeram7_64x256.lib

export WC_NLDM_LIB_FILES = $(call std_libs,L,SS)
export ADDITIONAL_LIBS = $(call macro_libs,SS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call std_libs,L,SS) $(call std_libs,SL,SS) $(call driver_libs,SS) $(call macro_libs,SS)
export FAST_LIB_FILES = $(call std_libs,L,FF) $(call std_libs,SL,FF) $(call driver_libs,FF) $(call macro_libs,FF)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                        $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

export LAYER_PARASITICS_FILE = $(OFE_ROOT)/flow/layer_rc.tcl

# SYNTHESIS
export SYNTH_SCRIPT = $(OFE_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The stock speed script rewrites the RTL's prefix adders into ripple carries (run 5: a 12-cell MAJ chain in the
# filter's final adder). The area script maps the RTL's structure for delay.
export ABC_AREA = 1

# FLOORPLAN
export OFE_UTILIZATION = 0.52
export OFE_MARGIN = 2.16
export MACRO_HALO = 2
export PRE_FLOORPLAN_TCL = $(OFE_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(OFE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(OFE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(OFE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export TAPCELL_TCL = $(OFE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(OFE_ROOT)/flow/pdn.tcl

# PLACEMENT
# With the 70 ps slew limit at SS, repair_design took 12 minutes after placement at 57,000 cells, and
# timing-driven placement, which repairs inside its own iterations, had not left its first repair after 15.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OFE_ROOT)/flow/scan_stitch.tcl
export OFE_SCAN_CHAINS = 8
export PRE_RESIZE_TCL = $(OFE_ROOT)/flow/pre_resize.tcl

# Transition margins of the repair after global routing, from run 7's estimated against extracted transitions
# (implementation notes, Slew margins): at 10%, 0.3% of the nets near the limit end over it, which the ECO stage
# repairs, where 15% would buffer about 3,500 nets. Placement and the tree's repair run without a margin
# (pre_resize.tcl, cts_repair.tcl).
export SLEW_MARGIN = 10
export CAP_MARGIN = 16

# CLOCK TREE AND REPAIR
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(OFE_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OFE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(OFE_ROOT)/flow/pre_grt.tcl
# The clock trunk nets are drawn as fixed wiring on M6 and M7 after global routing and its repair, before detailed
# routing, which routes around them (implementation notes, Clock trunk wiring drawn by script).
export PRE_DETAIL_ROUTE_TCL = $(OFE_ROOT)/flow/trunk_wires.tcl

# FINISH
# The filler placer fills beside each threshold voltage with its own fillers, and the platform lists only LVT ones
# (DPL-0050 at the first SLVT cell).
fill_cells = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
             DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
export FILL_CELLS = $(call fill_cells,L) $(call fill_cells,SL)
# The SRAMs are LEF abstracts with no layout in the kit: their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(OFE_ROOT)/flow/pre_final.tcl
export SKIP_REPORT_METRICS = 1
