ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

# the newest database of the flow, or the one given on the command line
EBP_DB ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,build/ebp/$(stage).odb)))
CHECKS_OUT ?= build/checks
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECKS_CORNERS = ss ff

.PHONY: checks checks-database check-scan check-xprop check-control-reset check-vt check-stall check-clocks check-utilization \
	$(foreach corner,$(CHECKS_CORNERS),check-stall-$(corner) check-clocks-$(corner) check-model-$(corner)) \
	check-model check-pins check-scan-enable $(foreach corner,$(CHECKS_CORNERS),check-scan-enable-$(corner))

checks: check-floorplan check-scan check-xprop check-control-reset check-vt check-stall check-clocks check-utilization check-model check-pins \
	check-scan-enable

checks-database:
	@test -n "$(EBP_DB)" -a -f "$(EBP_DB)" || { echo "FAIL no database: '$(EBP_DB)'"; exit 1; }
	mkdir -p $(CHECKS_OUT)

# scan shift through every chain on the netlist of the database, or on the
# netlist given as EBP_SCAN_NETLIST
CHECKS_SCAN = $(CHECKS_OUT)/scan
EBP_SCAN_NETLIST ?= $(CHECKS_SCAN)/ebp.v

# cell models from the slow corner's Liberty; the clock gate's comes from sim/
CHECKS_CELLS = $(foreach lib,$(EBP_SLOW_LIBS),read_liberty -ignore_miss_func $(lib);)

check-scan: checks-database
	mkdir -p $(CHECKS_SCAN)
	$(if $(filter $(CHECKS_SCAN)/ebp.v,$(EBP_SCAN_NETLIST)),EBP_DB=$(EBP_DB) EBP_NETLIST=$(EBP_SCAN_NETLIST) \
		$(CHECKS_OPENROAD) checks/scan_netlist.tcl > $(CHECKS_SCAN)/netlist.log)
	yosys -q -l $(CHECKS_SCAN)/cells.log -p '$(CHECKS_CELLS) write_verilog -noattr $(CHECKS_SCAN)/cells.v'
	set -o pipefail; EBP_NETLIST=$(EBP_SCAN_NETLIST) EBP_CHAINS=$(CHECKS_SCAN)/chains.txt \
		$(CHECKS_OPENROAD) checks/scan_trace.tcl | grep -E "^(chain|scan|FAIL)" | tee $(CHECKS_OUT)/scan.log
	iverilog -g2005 -o $(CHECKS_SCAN)/bench -s scan_bench checks/scan_bench.v $(EBP_SCAN_NETLIST) \
		$(CHECKS_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/ICG_ASAP7_75t_L.v rtl/macros/*.v
	set -o pipefail; vvp -n $(CHECKS_SCAN)/bench +chains=$(CHECKS_SCAN)/chains.txt | tee -a $(CHECKS_OUT)/scan.log
	grep -q "^PASS" $(CHECKS_OUT)/scan.log

# four-state simulation of the RTL from unknown registers, with a little traffic
EBP_RTL ?= rtl

check-xprop:
	mkdir -p $(CHECKS_OUT)
	iverilog -g2005 -o $(CHECKS_OUT)/xprop.vvp -s xprop_bench checks/xprop_bench.v $(EBP_RTL)/*.v \
		$(EBP_RTL)/macros/*.v sim/ICGx1_ASAP7_75t_R.v
	set -o pipefail; vvp -n $(CHECKS_OUT)/xprop.vvp | tee $(CHECKS_OUT)/xprop.log
	grep -q "^PASS" $(CHECKS_OUT)/xprop.log

# the directed control-reset bench alone, as sign-off's coverage and mutants
# checks run it beside the testbench: the write cases of the Interface
# chapter's Control reset section on the RTL
check-control-reset:
	rm -rf $(CHECKS_OUT)/control_reset
	mkdir -p $(CHECKS_OUT)/control_reset
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
		--Mdir $(CHECKS_OUT)/control_reset/obj --top-module control_reset_tb -o bench \
		$(EBP_RTL)/*.v $(EBP_RTL)/macros/*.v sim/ICGx1_ASAP7_75t_R.v tests/control_reset_tb.sv \
		> $(CHECKS_OUT)/control_reset/build.log 2>&1 || { tail -20 $(CHECKS_OUT)/control_reset/build.log; exit 1; }
	set -o pipefail; $(CHECKS_OUT)/control_reset/obj/bench +period_ns=0.943 | grep -v "^- " \
		| tee $(CHECKS_OUT)/control_reset.log
	grep -q "^BENCH PASS" $(CHECKS_OUT)/control_reset.log && ! grep -q "BENCH FAIL" $(CHECKS_OUT)/control_reset.log

# share of SLVT cells; the specification's limit
EBP_SLVT_LIMIT = 28

check-vt: checks-database
	set -o pipefail; EBP_DB=$(EBP_DB) EBP_SLVT_LIMIT=$(EBP_SLVT_LIMIT) $(CHECKS_OPENROAD) checks/vt.tcl \
		| tee $(CHECKS_OUT)/vt.log

check-utilization: checks-database
	set -o pipefail; EBP_DB=$(EBP_DB) $(CHECKS_OPENROAD) checks/utilization.tcl | tee $(CHECKS_OUT)/utilization.log

# stall path at both corners; SPEF files per corner when extracted
EBP_SPEF_SS ?=
EBP_SPEF_FF ?=
checks_spef = $(EBP_SPEF_$(subst ss,SS,$(subst ff,FF,$(1))))
checks_filter = grep -E -v "^\[(INFO|WARNING)"

check-stall: $(foreach corner,$(CHECKS_CORNERS),check-stall-$(corner))

$(foreach corner,$(CHECKS_CORNERS),check-stall-$(corner)): check-stall-%: checks-database
	set -o pipefail; EBP_DB=$(EBP_DB) EBP_SDC=$(EBP_SDC) EBP_CORNER=$* EBP_SPEF=$(call checks_spef,$*) \
		$(CHECKS_OPENROAD) checks/stall.tcl | tee $(CHECKS_OUT)/stall_$*.log | $(checks_filter)

# insertion delay, skew and clock slew at both corners, after the tree; the
# control clock's mean insertion delay may differ from the core clock's by the
# plan's margin
EBP_CLOCK_MATCH = 30

check-clocks: $(foreach corner,$(CHECKS_CORNERS),check-clocks-$(corner))

$(foreach corner,$(CHECKS_CORNERS),check-clocks-$(corner)): check-clocks-%: checks-database
	set -o pipefail; EBP_DB=$(EBP_DB) EBP_SDC=$(EBP_SDC) EBP_CORNER=$* EBP_SPEF=$(call checks_spef,$*) \
		EBP_CLOCK_MATCH=$(EBP_CLOCK_MATCH) $(CHECKS_OPENROAD) checks/clocks.tcl | tee $(CHECKS_OUT)/clocks_$*.log | $(checks_filter)

# port timing of the Liberty models in a top of their own against flat timing
# of the database with its parasitics, at both corners; the two must agree
# within the tolerance (ps)
EBP_MODEL_VIEWS ?= views
EBP_MODEL_TOLERANCE = 3
CHECKS_STA = sta -no_init -no_splash -threads 4 -exit
checks_model = $(EBP_MODEL_VIEWS)/ebp_$(subst ss,slow,$(subst ff,fast,$(1))).lib

check-model: $(foreach corner,$(CHECKS_CORNERS),check-model-$(corner))

$(foreach corner,$(CHECKS_CORNERS),check-model-$(corner)): check-model-%: checks-database
	set -o pipefail; EBP_SIDE=flat EBP_DB=$(EBP_DB) EBP_SDC=$(EBP_SDC) EBP_CORNER=$* EBP_SPEF=$(call checks_spef,$*) \
		EBP_FLAT=$(CHECKS_OUT)/model_$*_flat.txt EBP_TOP=$(CHECKS_OUT)/model_top_$*.v \
		$(CHECKS_OPENROAD) checks/model_check.tcl | tee $(CHECKS_OUT)/model_$*_flat.log | $(checks_filter)
	set -o pipefail; EBP_SIDE=model EBP_CORNER=$* EBP_MODEL=$(call checks_model,$*) \
		EBP_SDC=$(EBP_MODEL_VIEWS)/ebp_func.sdc EBP_FLAT=$(CHECKS_OUT)/model_$*_flat.txt \
		EBP_TOP=$(CHECKS_OUT)/model_top_$*.v EBP_TOLERANCE=$(EBP_MODEL_TOLERANCE) \
		$(CHECKS_STA) checks/model_check.tcl | tee $(CHECKS_OUT)/model_$*.log | $(checks_filter)

# every scan enable and clock gate test enable timed from scan_en in shift
# mode, with its setup and hold slack at each corner in a table
EBP_SHIFT_SDC ?= flow/sdc/ebp_shift.sdc

check-scan-enable: $(foreach corner,$(CHECKS_CORNERS),check-scan-enable-$(corner))

$(foreach corner,$(CHECKS_CORNERS),check-scan-enable-$(corner)): check-scan-enable-%: checks-database
	set -o pipefail; EBP_DB=$(EBP_DB) EBP_SDC=$(EBP_SHIFT_SDC) EBP_CORNER=$* EBP_SPEF=$(call checks_spef,$*) \
		EBP_TABLE=$(CHECKS_OUT)/scan_enable_$*.tsv $(CHECKS_OPENROAD) checks/scan_enable.tcl \
		| tee $(CHECKS_OUT)/scan_enable_$*.log | $(checks_filter)

# pin order files of both neighbours against the abstract
EBP_PINS_VIEWS ?= views

check-pins:
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; tclsh checks/pin_lef.tcl $(EBP_PINS_VIEWS)/ebp.lef $(EBP_TECH_LEF) $(EBP_PINS_VIEWS)/ebp_west.pins \
		$(EBP_PINS_VIEWS)/ebp_east.pins | tee $(CHECKS_OUT)/pins.log

# probe of the repair's pin access check on a routed database: clean as
# written, and failing on a cell whose only pin nothing can reach
EBP_PROBE_DB ?= build/ebp/eco/6_final.odb
EBP_PROBE_CELL ?= accumulate.lane\[39\].unit.holding\[0\]$$_DFF_P_

.PHONY: probe-pin-access

probe-pin-access:
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; EBP_IN=$(EBP_PROBE_DB) EBP_PROBE_CELL='$(EBP_PROBE_CELL)' \
		$(EBP_OPENROAD) checks/pin_access_probe.tcl 2>&1 | tee $(CHECKS_OUT)/pin_access_probe.log | grep "^probe"
	grep -q "^probe: pass" $(CHECKS_OUT)/pin_access_probe.log
