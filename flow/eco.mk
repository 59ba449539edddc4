# routed-database repair on sign-off's parasitics of each corner; its rules
# stay out of flow.mk, on which every stage from the floorplan depends
EBP_ECO = $(EBP_BUILD)/eco
EBP_PRE = build/signoff-pre
EBP_ECO_SPEF ?= $(EBP_PRE)/parasitics
# make signoff EBP_RECORD=--record renews runs/signoff.csv from the final run
EBP_RECORD ?=

.PHONY: eco signoff-pre signoff-final views routed-picture probe-slew-round

# sign-off's extraction of the routed database at each corner, with the slack
# and slew that the repair starts from; its misses are expected, so only
# missing parasitics fail the rule
signoff-pre: $(EBP_PRE)/parasitics/SS.spef

$(EBP_PRE)/parasitics/SS.spef $(EBP_PRE)/parasitics/FF.spef &: $(EBP_BUILD)/6_final.gds
	signoff run signoff/ebp.toml -D layout=$(EBP_BUILD) --only lock,parasitics,slack,electrical,clocks \
		--out $(EBP_PRE) -j $(EBP_THREADS) || true
	test -s $(EBP_PRE)/parasitics/SS.spef -a -s $(EBP_PRE)/parasitics/FF.spef

eco: $(EBP_ECO)/6_final.gds

$(EBP_ECO)/6_final.odb: $(EBP_BUILD)/6_final.odb flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/eco_clock.tcl \
		flow/scripts/eco_slew.tcl flow/scripts/eco_vt.tcl flow/scripts/eco_hold.tcl flow/scripts/eco_extract.tcl \
		flow/scripts/eco_open.tcl flow/scripts/eco_round.tcl flow/scripts/eco_setup.tcl $(EBP_ECO_SPEF)/SS.spef $(EBP_ECO_SPEF)/FF.spef
	mkdir -p $(EBP_ECO) $(EBP_BUILD)/logs $(EBP_REPORTS)
	EBP_IN=$< EBP_ECO=$(EBP_ECO) EBP_LOGS=$(EBP_BUILD)/logs EBP_SPEF_SS=$(EBP_ECO_SPEF)/SS.spef \
		EBP_SPEF_FF=$(EBP_ECO_SPEF)/FF.spef EBP_OPENROAD="$(EBP_OPENROAD)" bash flow/scripts/eco.sh

$(EBP_ECO)/klayout.lyt: $(EBP_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(EBP_ECO)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(EBP_TECH_LEF) $(EBP_LEFS) --reference-dir $(EBP_ECO) --use-relative-paths

# the router's short end segments are written as extensions first, since the
# stream's DEF reader joins them away (flow/scripts/def_ends.py)
$(EBP_ECO)/6_final.gds: $(EBP_ECO)/6_final.odb $(EBP_ECO)/klayout.lyt flow/scripts/def_ends.py
	set -o pipefail; python3 flow/scripts/def_ends.py $(EBP_TECH_LEF) $(EBP_ECO)/6_final.def $(EBP_ECO)/6_final_stream.def \
		| tee $(EBP_BUILD)/logs/6_eco_ends.log
	cd $(EBP_ECO) && set -o pipefail && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ebp \
		-rd in_def=6_final_stream.def \
		-rd in_files="$(foreach vt,L SL R,$(EBP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file="" -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee ../logs/6_eco_gds.log

# the whole flow: GDS, sign-off's extraction, the repair, the views, and the
# complete sign-off run on the repaired layout
signoff-final: $(EBP_ECO)/6_final.gds views
	signoff run signoff/ebp.toml -D layout=$(EBP_ECO) --out build/signoff-full -j $(EBP_THREADS) $(EBP_RECORD)

# layout picture of the repaired block, signal layers only
routed-picture: $(EBP_ECO)/routed.png

$(EBP_ECO)/routed.png: $(EBP_ECO)/6_final.gds flow/scripts/routed_picture.py
	klayout -zz -rd gds=$< -rd lyp=$(EBP_PLATFORM)/KLayout/asap7.lyp -rd png=$@ \
		-rd width=$(EBP_PICTURE_WIDTH) -r flow/scripts/routed_picture.py

# the repair's slew rounds on a planted fault: the first round's layout under
# a slew limit tightened to EBP_PROBE_SLEW_PS goes through rounds 2 to 4, and
# on the last round's extraction no pin may be over that limit
EBP_PROBE_SLEW = $(EBP_BUILD)/probe-slew
EBP_PROBE_SLEW_PS ?= 240
EBP_PROBE_SLEW_DB ?= $(EBP_ECO)/round1.odb
EBP_PROBE_SLEW_SPEF ?= $(EBP_ECO)/round1.spef

probe-slew-round:
	rm -rf $(EBP_PROBE_SLEW)
	mkdir -p $(EBP_PROBE_SLEW)
	{ cat $(EBP_SDC); echo "set_max_transition $(EBP_PROBE_SLEW_PS) [current_design]"; } > $(EBP_PROBE_SLEW)/tight.sdc
	EBP_PROBE_SLEW=$(EBP_PROBE_SLEW) EBP_PROBE_SLEW_DB=$(EBP_PROBE_SLEW_DB) EBP_PROBE_SLEW_SPEF=$(EBP_PROBE_SLEW_SPEF) \
		EBP_SDC=$(EBP_PROBE_SLEW)/tight.sdc EBP_OPENROAD="$(EBP_OPENROAD)" bash checks/slew_probe.sh
