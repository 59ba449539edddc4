export DESIGN_NAME = ebp
export DESIGN_NICKNAME = ebp
export PLATFORM = asap7

EBP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# rtl/macros holds simulation models of the memories, which come from Liberty here
export VERILOG_FILES ?= $(sort $(wildcard $(EBP_ROOT)/rtl/*.v))
export SDC_FILE = $(EBP_ROOT)/flow/sdc/ebp_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

EBP_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(EBP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(EBP_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# vt plan: LVT maps the logic and the flip-flops and builds the clock trees.
# SLVT is offered only to timing repair from placement on, and may make at
# most 28% of the cells. RVT is loaded for the clock gate that the wrapper
# names. The synthesis dont-use list on make's command line bars SLVT and RVT
# from mapping.
export ASAP7_USE_VT = LVT SLVT RVT

# synthesis at the slow corner, with plain adders and one ABC pass for delay
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
