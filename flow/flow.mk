SHELL := /bin/bash

EBP_BUILD ?= build/ebp
EBP_THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
EBP_PLATFORM = $(FLOW_HOME)/platforms/asap7
EBP_LIB_DIR = $(EBP_PLATFORM)/lib/NLDM

# synthesis through ORFS; the platform overwrites DONT_USE_CELLS, so it goes on
# make's command line. Yosys names some nets after the source file's absolute
# path, and run 11's netlist differed from run 10's in those names alone, so
# the checkout's path is taken out of the netlist that the stages read. DFFHQx4 has no scan twin, and SLVT and RVT stay out of
# mapping (see config.mk).
EBP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL *_ASAP7_75t_R
EBP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(EBP_BUILD))/orfs \
	NUM_CORES=$(EBP_THREADS) \
	DONT_USE_CELLS="$(EBP_SYNTH_DONT_USE)"
EBP_ORFS_RESULTS = $(EBP_BUILD)/orfs/results/asap7/ebp/base

.PHONY: synth floorplan place check-floorplan picture cts route final

synth: $(EBP_BUILD)/1_synth.v

$(EBP_BUILD)/1_synth.v: flow/config.mk flow/sdc/ebp_func.sdc $(wildcard rtl/*.v)
	mkdir -p $(EBP_BUILD)/logs
	set -o pipefail; $(EBP_ORFS) synth 2>&1 | tee $(EBP_BUILD)/logs/1_synth.log
	sed 's|$(CURDIR)/||g' $(EBP_ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(EBP_BUILD)/orfs/reports/asap7/ebp/base/synth_stat.txt $(EBP_BUILD)/1_synth_stat.txt
	echo "fingerprint 1_synth: cells $$(awk '/ cells$$/ {print $$1; exit}' $(EBP_BUILD)/1_synth_stat.txt)," \
		"netlist $$(sha256sum $@ | cut -c1-16)" | tee $(EBP_BUILD)/1_synth.fingerprint

# libraries and settings shared by the stages
# RVT brings only the clock gate of the RTL and the port driver of the SDC
EBP_LIB_NAMES = AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz \
	SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz
ebp_libs = $(foreach vt,LVT SLVT,$(foreach name,$(EBP_LIB_NAMES),$(EBP_LIB_DIR)/asap7sc7p5t_$(subst @,$(1),$(subst %,$(vt),$(name))))) \
	$(EBP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(EBP_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
EBP_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
export EBP_PLATFORM
export EBP_TECH_LEF = $(EBP_PLATFORM)/lef/asap7_tech_1x_201209.lef
export EBP_LEFS = $(foreach vt,L SL R,$(EBP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(EBP_MACROS),$(EBP_PLATFORM)/lef/$(macro).lef)
export EBP_SLOW_LIBS = $(call ebp_libs,SS)
export EBP_FAST_LIBS = $(call ebp_libs,FF)
export EBP_MACRO_LIBS = $(foreach macro,$(EBP_MACROS),$(EBP_LIB_DIR)/$(macro).lib)
export EBP_SDC = flow/sdc/ebp_func.sdc
export EBP_REPORTS = $(EBP_BUILD)/reports
export EBP_SIGNAL_LAYERS = M2-M7
export EBP_CLOCK_LAYERS = M4-M7

# every stage loads both corners. The tree stages' setting of both used to
# be target-specific, and make passes such a setting on to every
# prerequisite built for that target: under make signoff every stage from
# the floorplan on ran with both corners (and the router's GUI session),
# while make place ran placement with the slow corner alone, and the two
# placements differed (253 against 230 buffers of electrical repair on run
# 11's input). Each stage's settings now depend on nothing but the stage:
# one value here, and private target-specific ones below.
export EBP_CORNERS = slow fast

# scan flip-flops may be resized; RVT serves only the clock gate named in the RTL
export EBP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

EBP_OPENROAD = openroad -no_init -no_splash -threads $(EBP_THREADS) -exit

# one database after every stage: $(1) script, $(2) input
define ebp_stage
	mkdir -p $(EBP_BUILD)/logs $(EBP_REPORTS)
	set -o pipefail; EBP_IN=$(2) EBP_OUT=$@ $(EBP_OPENROAD) flow/scripts/$(1).tcl 2>&1 \
		| tee $(EBP_BUILD)/logs/$(notdir $(basename $@)).log
endef

# floorplan stages; every setting change rebuilds from the floorplan on
export EBP_CORE_MARGIN = 2.16
export EBP_MACRO_HALO = 2.0
export EBP_ROW_MIN_WIDTH = 5.0
# rows stay out of a channel between two macros narrower than this, halos
# taken off: the grid cannot reach them (run 10, VDD drop)
export EBP_MIN_CHANNEL = 2.0
export EBP_PIN_KEEPOUT = 2.16
export EBP_BAND_DENSITY = 50
export EBP_TAP_DISTANCE = 25

floorplan: $(EBP_BUILD)/2_6_scan_swap.odb

$(EBP_BUILD)/2_1_floorplan.odb: $(EBP_BUILD)/1_synth.v flow/flow.mk flow/scripts/open.tcl flow/scripts/floorplan.tcl
	$(call ebp_stage,floorplan,$<)

$(EBP_BUILD)/2_2_pins.odb: $(EBP_BUILD)/2_1_floorplan.odb flow/scripts/pins.tcl flow/scripts/plan.tcl
	$(call ebp_stage,pins,$<)

$(EBP_BUILD)/2_3_macros.odb: $(EBP_BUILD)/2_2_pins.odb flow/scripts/macros.tcl flow/scripts/plan.tcl
	$(call ebp_stage,macros,$<)

$(EBP_BUILD)/2_4_taps.odb: $(EBP_BUILD)/2_3_macros.odb flow/scripts/taps.tcl
	$(call ebp_stage,taps,$<)

$(EBP_BUILD)/2_5_pdn.odb: $(EBP_BUILD)/2_4_taps.odb flow/scripts/pdn.tcl
	$(call ebp_stage,pdn,$<)

$(EBP_BUILD)/2_6_scan_swap.odb: $(EBP_BUILD)/2_5_pdn.odb flow/scripts/scan_swap.tcl
	$(call ebp_stage,scan_swap,$<)

# placement stages
export EBP_PLACE_DENSITY = 0.60
export EBP_ROUTABILITY_DRIVEN = 0
export EBP_CELL_PADDING = 1
export EBP_SCAN_BAND = 4.32

place: $(EBP_BUILD)/3_place.odb $(EBP_REPORTS)/3_place.rpt

$(EBP_BUILD)/3_1_global_place.odb: $(EBP_BUILD)/2_6_scan_swap.odb flow/scripts/global_place.tcl
	$(call ebp_stage,global_place,$<)

$(EBP_BUILD)/3_2_scan_stitch.odb: $(EBP_BUILD)/3_1_global_place.odb flow/scripts/scan_stitch.tcl
	$(call ebp_stage,scan_stitch,$<)

$(EBP_BUILD)/3_3_detail_place.odb: $(EBP_BUILD)/3_2_scan_stitch.odb flow/scripts/detail_place.tcl
	$(call ebp_stage,detail_place,$<)

$(EBP_BUILD)/3_place.odb: $(EBP_BUILD)/3_3_detail_place.odb
	cp $< $@

# cells, Vt share, utilization, setup, the stall and the global route's overflow
$(EBP_REPORTS)/3_place.rpt: $(EBP_BUILD)/3_place.odb flow/scripts/report.tcl
	set -o pipefail; EBP_IN=$< $(EBP_OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(EBP_BUILD)/logs/3_place_report.log
	grep -E "^(cells|threshold|utilization|worst slack|tns|stall register)|Total  " $(EBP_BUILD)/logs/3_place_report.log > $@

# floorplan and scan targets on the placed design
check-floorplan: $(EBP_BUILD)/3_place.odb flow/check_floorplan.tcl
	EBP_IN=$< EBP_FLOORPLAN=$(EBP_BUILD)/2_1_floorplan.odb $(EBP_OPENROAD) flow/check_floorplan.tcl

# layout picture of the placed design
export EBP_PICTURE_WIDTH = 480

picture: $(EBP_BUILD)/placed.png

$(EBP_BUILD)/placed.png: $(EBP_BUILD)/3_place.odb flow/scripts/picture.tcl
	EBP_IN=$< EBP_OUT=$@ $(EBP_OPENROAD) flow/scripts/picture.tcl

# the clock gates planned (split into compact groups, each gate at its
# group's centroid), the clock trees, then the control tree's delay and
# timing repair at both corners
cts: $(EBP_BUILD)/4_cts.odb

# a gate drives at most this many registers, spread over at most this many
# um (width plus height)
export EBP_GATE_GROUP = 8
export EBP_GATE_SPAN = 16

$(EBP_BUILD)/4_0_gates.odb: $(EBP_BUILD)/3_place.odb flow/scripts/gates.tcl
	$(call ebp_stage,gates,$<)

$(EBP_BUILD)/4_1_clock_tree.odb: $(EBP_BUILD)/4_0_gates.odb flow/scripts/cts.tcl
	$(call ebp_stage,cts,$<)

$(EBP_BUILD)/4_cts.odb: $(EBP_BUILD)/4_1_clock_tree.odb flow/scripts/cts_repair.tcl
	$(call ebp_stage,cts_repair,$<)

# routing on M2 to M7; the global route is judged before the detailed one
route: $(EBP_BUILD)/5_route.odb

# the router's usage map is filled only with the GUI running, so this stage
# runs it off screen
$(EBP_BUILD)/5_1_grt.odb: private EBP_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(EBP_THREADS) -exit
$(EBP_BUILD)/5_1_grt.odb: $(EBP_BUILD)/4_cts.odb flow/scripts/global_route.tcl
	$(call ebp_stage,global_route,$<)

$(EBP_BUILD)/5_route.odb: $(EBP_BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl
	$(call ebp_stage,detail_route,$<)

# fill, the final database with its DEF, netlist and SDC, and the GDS, streamed
# from the DEF's folder because the KLayout technology finds its LEFs from there
final: $(EBP_BUILD)/6_final.gds

$(EBP_BUILD)/6_final.odb: $(EBP_BUILD)/5_route.odb flow/scripts/final.tcl
	$(call ebp_stage,final,$<)

$(EBP_BUILD)/klayout.lyt: $(EBP_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(EBP_TECH_LEF) $(EBP_LEFS) --reference-dir $(EBP_BUILD) --use-relative-paths

# the fakeram and fakeregfile macros have no layout and stay black boxes
$(EBP_BUILD)/6_final.gds: $(EBP_BUILD)/6_final.odb $(EBP_BUILD)/klayout.lyt
	cd $(EBP_BUILD) && set -o pipefail && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ebp \
		-rd in_def=6_final.def \
		-rd in_files="$(foreach vt,L SL R,$(EBP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file="" -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log

