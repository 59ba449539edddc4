# hand-off views of the final layout; the input may be any final database
# with its GDS beside it
EBP_VIEWS_IN ?= $(EBP_ECO)/6_final.odb
EBP_VIEWS ?= $(EBP_BUILD)/views
EBP_VIEWS_COMMITTED = views
EBP_VIEWS_TEXT = ebp.lef ebp_slow.lib ebp_fast.lib ebp_func.sdc ebp_shift.sdc ebp_west.pins ebp_east.pins

.PHONY: views views-commit

views: $(EBP_VIEWS)/ebp.gds $(EBP_VIEWS)/ebp.v $(EBP_VIEWS)/ebp_SS.spef $(EBP_VIEWS)/ebp_FF.spef \
	$(addprefix $(EBP_VIEWS)/,$(EBP_VIEWS_TEXT))

# one session a corner and mode: $(1) corner, $(2) mode. Each Liberty
# view's timing groups are then put in a fixed order (flow/scripts/lib_order.py),
# since the writer's order of a pin's arcs to two clocks changed between two
# runs of one commit (run 12 and run 12b), and sign-off compares in order
define ebp_views
	mkdir -p $(EBP_VIEWS) $(EBP_BUILD)/logs
	set -o pipefail; EBP_IN=$(EBP_VIEWS_IN) EBP_VIEWS=$(EBP_VIEWS) EBP_CORNERS=$(1) EBP_MODE=$(2) \
		EBP_SDC=flow/sdc/ebp_$(2).sdc $(EBP_OPENROAD) flow/scripts/views.tcl 2>&1 \
		| tee $(EBP_BUILD)/logs/views_$(2)_$(1).log
endef

$(EBP_VIEWS)/ebp.gds: $(basename $(EBP_VIEWS_IN)).gds
	mkdir -p $(EBP_VIEWS)
	cp $< $@

# abstract, netlist, parasitics and the slow model
$(EBP_VIEWS)/ebp.lef $(EBP_VIEWS)/ebp.v $(EBP_VIEWS)/ebp_SS.spef $(EBP_VIEWS)/ebp_FF.spef $(EBP_VIEWS)/ebp_slow.lib \
		$(EBP_VIEWS)/arrivals_func_slow.tcl &: $(EBP_VIEWS_IN) flow/scripts/views.tcl flow/sdc/ebp_func.sdc \
		flow/scripts/lib_order.py
	$(call ebp_views,slow,func)
	python3 flow/scripts/lib_order.py $(EBP_VIEWS)/ebp_slow.lib $(EBP_VIEWS)/ebp_slow.lib

$(EBP_VIEWS)/ebp_fast.lib $(EBP_VIEWS)/ebp_func.sdc &: $(EBP_VIEWS)/arrivals_func_slow.tcl
	$(call ebp_views,fast,func)
	python3 flow/scripts/lib_order.py $(EBP_VIEWS)/ebp_fast.lib $(EBP_VIEWS)/ebp_fast.lib

$(EBP_VIEWS)/arrivals_shift_slow.tcl: $(EBP_VIEWS)/arrivals_func_slow.tcl flow/sdc/ebp_shift.sdc
	$(call ebp_views,slow,shift)

$(EBP_VIEWS)/ebp_shift.sdc: $(EBP_VIEWS)/arrivals_shift_slow.tcl
	$(call ebp_views,fast,shift)

# pin order of the west and east edges, for the neighbours, checked against
# the abstract
$(EBP_VIEWS)/ebp_west.pins $(EBP_VIEWS)/ebp_east.pins &: $(EBP_VIEWS_IN) flow/scripts/pin_order.tcl $(EBP_VIEWS)/ebp.lef
	mkdir -p $(EBP_VIEWS) $(EBP_BUILD)/logs
	set -o pipefail; EBP_IN=$(EBP_VIEWS_IN) EBP_CORNERS=slow EBP_PINS=$(EBP_VIEWS)/ebp \
		$(EBP_OPENROAD) flow/scripts/pin_order.tcl 2>&1 | tee $(EBP_BUILD)/logs/views_pins.log
	tclsh checks/pin_lef.tcl $(EBP_VIEWS)/ebp.lef $(EBP_TECH_LEF) $(EBP_VIEWS)/ebp_west.pins $(EBP_VIEWS)/ebp_east.pins \
		|| { rm -f $(EBP_VIEWS)/ebp_west.pins $(EBP_VIEWS)/ebp_east.pins; exit 1; }

# the text views are committed; this copies the built ones over them
views-commit: views
	mkdir -p $(EBP_VIEWS_COMMITTED)
	cp $(addprefix $(EBP_VIEWS)/,$(EBP_VIEWS_TEXT)) $(EBP_VIEWS_COMMITTED)/
