export DESIGN_NAME = tandil_bmod
export DESIGN_NICKNAME = tandil_bmod
export PLATFORM = asap7

# SOURCES
RTL_DIR ?= rtl
RTL_PACKAGES = $(RTL_DIR)/bmod_pkg.sv $(RTL_DIR)/bmod_const_pkg.sv
# The hardened partition is read from its abstract's Liberty, never from its RTL.
export VERILOG_FILES = $(RTL_PACKAGES) \
  $(filter-out $(RTL_PACKAGES) $(RTL_DIR)/bmod_partition.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = flow/top/tandil_bmod_func.sdc

# MACROS
# The partition is hardened: its abstract stands for it, and synthesis keeps it as a black box.
# The table SRAM is used inside the partition only, but the reader elaborates its wrapper too.
BMOD_PARTITION_VIEWS ?= build/partition/abstract
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeram_256x64.lef $(SRAM_VIEWS)/lef/fakeram7_256x32.lef \
                         $(BMOD_PARTITION_VIEWS)/bmod_partition.lef
SLOW_MACRO_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(SRAM_VIEWS)/lib/NLDM/fakeram7_256x32.lib \
                  $(BMOD_PARTITION_VIEWS)/bmod_partition_slow.lib
FAST_MACRO_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(SRAM_VIEWS)/lib/NLDM/fakeram7_256x32.lib \
                  $(BMOD_PARTITION_VIEWS)/bmod_partition_fast.lib
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)

# CORNERS
# Synthesis maps at the slow corner, and later stages load slow and fast together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941

# REPORTS
# The flow's own reports are replaced by flow/scripts/place_report.tcl.
export SKIP_REPORT_METRICS = 1

include flow/top/floorplan.mk
include flow/top/place.mk
include flow/top/cts.mk
include flow/top/route.mk
