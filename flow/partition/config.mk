export DESIGN_NAME = bmod_partition
export DESIGN_NICKNAME = bmod_partition
export PLATFORM = asap7

# SOURCES
RTL_DIR ?= rtl
RTL_PACKAGES = $(RTL_DIR)/bmod_pkg.sv $(RTL_DIR)/bmod_const_pkg.sv
export VERILOG_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = flow/partition/bmod_partition_func.sdc
export BMOD_SDC = flow/partition/bmod_partition_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# CORNERS
# Synthesis maps at the slow corner, and later stages load slow and fast together.
# The typical libraries serve the abstract's typical view alone.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941

# REPORTS
# The flow's own reports are replaced by flow/scripts/place_report.tcl.
export SKIP_REPORT_METRICS = 1

include flow/partition/floorplan.mk
include flow/partition/place.mk
include flow/partition/cts.mk
