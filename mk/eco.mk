# Functional ECO of release 1.1 on the release 1.0 layout
#
# The RTL change is kept as a patch against release 1.0, which is applied to a copy of that
# release's RTL and must give the RTL of this checkout. The patched copy is synthesized with the
# release settings, compared with the release netlist, and the changed cones are copied into the
# routed release database. Fill, extraction and stream-out are the flow's own stages, run on the
# ECO's build folder.
ECO_NAME := handshake
ECO := build/eco
ECO_PATCH := eco/$(ECO_NAME).patch
# touched: route only the nets whose pins changed; all: route every signal net again on its guides
export ECO_REROUTE ?= touched
# Delay buffers on a scan link into a new flop from a flop on another clock net
export ECO_SCAN_LINK_HOLD_BUFFERS ?= 3
# Buffering of new nets whose pins spread over more than ECO_BUFFER_SPAN_UM (half perimeter)
export ECO_BUFFER_CELL ?= BUFx6f_ASAP7_75t_L
export ECO_BUFFER_SPAN_UM ?= 100
export ECO_BUFFER_NEAR_UM ?= 30
export ECO_BUFFER_GROUP_UM ?= 50
ECO_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
eco_rtl := $(addprefix $(ECO)/source/,$(RTL_FILES))

.PHONY: eco-source eco-synth eco-plan eco-patch eco-hold eco-finish eco-gds

# The hand-off, sign-off and own-check targets run again with the ECO's folder as their build
# folder, where these rules would stand twice.
ifneq ($(abspath $(B)),$(abspath $(ECO)))

# Patched copy of the release 1.0 RTL
$(ECO)/stamps/source: $(R10)/.source FORCE
	$(call stamp,$(R10)/.source $(ECO_PATCH) $(RTL_FILES),RTL_FILES)

$(ECO)/source/.patched: $(ECO)/stamps/source
	rm -rf $(ECO)/source
	mkdir -p $(ECO)/source
	cp -r $(R10)/rtl $(ECO)/source/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO)/source < $(ECO_PATCH)
	@# The patch must give exactly the RTL of this checkout
	@for file in $(RTL_FILES); do cmp -s $$file $(ECO)/source/$$file || \
	  { echo "FAIL eco-source: $(ECO_PATCH) on release 1.0 does not give $$file"; exit 1; }; done
	touch $@

# Synthesis with the release settings
$(ECO)/stamps/1_synth: $(ECO)/source/.patched FORCE
	$(call stamp,flow/synth.tcl flow/synth_report.py $(eco_rtl),$(synth_vars))

$(ECO)/1_synth.v: $(ECO)/stamps/1_synth
	@mkdir -p $(ECO)/logs $(ECO)/reports
	FLOW_BUILD=$(ECO) RTL_FILES="$(eco_rtl)" yosys -q -l $(ECO)/logs/1_synth.log -c flow/synth.tcl

# Registers with changed next-state logic, and the gates to copy
$(ECO)/stamps/plan: $(ECO)/1_synth.v $(R10_SYNTH) FORCE
	$(call stamp,$(ECO)/1_synth.v $(R10_SYNTH) eco/netlist_diff.py,TECH_LEF CELL_LEFS LIBS_SS)

$(ECO)/reports/eco_plan.json: $(ECO)/stamps/plan
	python3 eco/netlist_diff.py --start $(R10_SYNTH) --new $(ECO)/1_synth.v --lef $(TECH_LEF) $(CELL_LEFS) \
	  --liberty $(LIBS_SS) --plan $@ | tee $(ECO)/logs/eco_plan.log

# Copy the cones into the routed release database, place and route them
# The stage writes the name of the flow's last stage before fill, so that the flow's finish
# stage runs on it unchanged.
$(ECO)/stamps/patch: $(ECO)/reports/eco_plan.json $(R10_ODB) FORCE
	$(call stamp,$< $(R10_ODB) eco/patch.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),ECO_NAME ECO_REROUTE ECO_SCAN_LINK_HOLD_BUFFERS CTS_DELAY_BUFFER ECO_BUFFER_CELL ECO_BUFFER_SPAN_UM ECO_BUFFER_NEAR_UM ECO_BUFFER_GROUP_UM DRT_END_ITERATION SDC_FUNC $(lib_vars))

# The script writes 6_3_hold.odb, which is renamed as the input of the hold stage.
$(ECO)/6_3_eco.odb: $(ECO)/stamps/patch
	cp $(R10_FLOW)/reports/clones.txt $(R10_FLOW)/reports/scan_chains.txt $(ECO)/reports/
	FLOW_DIR=flow ECO_START_BUILD=$(R10_FLOW) ECO_BUILD=$(ECO) ECO_PLAN=$(ECO)/reports/eco_plan.json ECO_NAME=$(ECO_NAME) \
	  $(ECO_OPENROAD) -log $(ECO)/logs/eco_patch.log eco/patch.tcl
	mv $(ECO)/6_3_hold.odb $@

# The flow's own hold stage, on the ECO's routed database: cells of the hold paths that the
# ECO's routing left short are swapped to their slower threshold-voltage twin, which has the
# same footprint and pins, so that no cell moves and no wire changes. The fifth ECO run needed
# it: a start path into leaf store 0 lost 3.7 ps of hold at FF, to -0.6 ps, beside the new
# wires.
$(ECO)/stamps/6_3_hold: $(ECO)/6_3_eco.odb FORCE
	$(call stamp,$< flow/hold_eco.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),HOLD_ECO_MARGIN_PS SETUP_ECO_MARGIN_PS SDC_FUNC $(lib_vars))

$(ECO)/6_3_hold.odb: $(ECO)/stamps/6_3_hold
	FLOW_BUILD=$(ECO) $(ECO_OPENROAD) -log $(ECO)/logs/6_3_hold.log flow/hold_eco.tcl
	FLOW_BUILD=$(ECO) HOLD_ECO_APPLY=1 $(ECO_OPENROAD) -log $(ECO)/logs/6_3_hold_apply.log flow/hold_eco.tcl

# Fill, extraction and stream-out
$(ECO)/stamps/6_3_finish: $(ECO)/6_3_hold.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),FILL_CELLS SDC_FUNC $(lib_vars))

$(ECO)/6_final.odb: $(ECO)/stamps/6_3_finish
	FLOW_BUILD=$(ECO) QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) -log $(ECO)/logs/6_4_finish.log flow/finish.tcl

$(ECO)/6_final.gds: $(ECO)/6_final.odb flow/gds.py
	FLOW_BUILD=$(ECO) $(PYTHON_EXE) flow/gds.py > $(ECO)/logs/6_5_gds.log

eco-source: $(ECO)/source/.patched
eco-synth: $(ECO)/1_synth.v
eco-plan: $(ECO)/reports/eco_plan.json
eco-patch: $(ECO)/6_3_eco.odb
eco-hold: $(ECO)/6_3_hold.odb
eco-finish: $(ECO)/6_final.odb
eco-gds: $(ECO)/6_final.gds
endif
