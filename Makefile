# Aurichalcite-SR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_BUILD ?= build/flow
include flow/settings.mk

export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
export MACRO_NAMES := $(macro_names)

B := $(FLOW_BUILD)
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: help flow-env synth floorplan pdn scan global_place clone place report ci-flow \
        stitch cts check-scan global_route detail_route eco hold_eco finish gds \
        check-global-place check-floorplan check-floorplan-faults clean-flow FORCE

help:
	@echo "Flow stages:  make synth | floorplan | pdn | scan | global_place | clone | place | report"
	@echo "              make stitch | cts | global_route | detail_route | eco | hold_eco | finish | gds"
	@echo "Flow checks:  make ci-flow (check-global-place, check-floorplan, check-floorplan-faults)"
	@echo "Other:        make check-scan | signoff | flow-env | clean-flow"

# ---------------------------------------------------------------------------
# Content stamps
# A stage reruns when the hash of its inputs or settings changes, never on dates alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[stamp] $(@F) changed"; fi
endef

view_vars := TECH_LEF CELL_LEFS FLOW_THREADS
lib_vars := $(view_vars) LIBS_SS LIBS_FF DONT_USE_CELLS MAX_FANOUT SIGNAL_LAYERS CLOCK_LAYERS
sdc_files := $(wildcard flow/constraints/*.sdc)

# ---------------------------------------------------------------------------
# Synthesis
synth_vars := DESIGN RTL_FILES NUM_TREES CLOCK_PERIOD_PS SYNTH_ABC_LIBS SYNTH_DFF_LIB SYNTH_LATCH_MAP \
              SYNTH_ABC_SCRIPT SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BUFFER SYNTH_KEEP_REGISTERS LIBS_SS DONT_USE_CELLS \
              MACRO_NAMES $(view_vars)

$(B)/stamps/1_synth: FORCE
	$(call stamp,flow/synth.tcl flow/synth_report.py $(RTL_FILES),$(synth_vars))

$(B)/1_synth.v: $(B)/stamps/1_synth
	@mkdir -p $(B)/logs $(B)/reports
	@test -n "$(RTL_FILES)" || { echo "No RTL files found"; exit 1; }
	yosys -q -l $(B)/logs/1_synth.log -c flow/synth.tcl

$(B)/reports/synth_area.txt: $(B)/1_synth.v flow/synth_report.py
	python3 flow/synth_report.py $(B)/reports/synth_stat.json $@

synth: $(B)/1_synth.v $(B)/reports/synth_area.txt

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, rows, pins and taps
floorplan_vars := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM WEST_CHANNEL_UM MACRO_HALO_UM \
                  LEAF_STORE_X_FRACTION PIN_PITCH_UM SITE TAP_CELL $(view_vars)

$(B)/stamps/2_floorplan: $(B)/1_synth.v $(B)/reports/synth_area.txt FORCE
	$(call stamp,$< flow/floorplan.py flow/flow_common.py,$(floorplan_vars))

$(B)/2_floorplan.odb: $(B)/stamps/2_floorplan
	$(OPENROAD_PYTHON) -log $(B)/logs/2_floorplan.log flow/floorplan.py

floorplan: $(B)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Power grid
pdn_vars := MACRO_HALO_UM PDN_M5_PITCH_UM PDN_M6_PITCH_UM PDN_M7_PITCH_UM PDN_M7_WIDTH_UM PDN_MESH_PITCH_UM PDN_MESH_WIDTH_UM

$(B)/stamps/3_pdn: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/load.tcl,$(pdn_vars) $(view_vars))

$(B)/3_pdn.odb: $(B)/stamps/3_pdn
	$(OPENROAD) -log $(B)/logs/3_pdn.log flow/pdn.tcl

pdn: $(B)/3_pdn.odb

# ---------------------------------------------------------------------------
# Placement
$(B)/stamps/4_1_scan: $(B)/3_pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.py flow/flow_common.py,SCAN_CELL SCAN_EXCLUDE $(view_vars))

$(B)/4_1_scan.odb: $(B)/stamps/4_1_scan
	$(OPENROAD_PYTHON) -log $(B)/logs/4_1_scan.log flow/scan_swap.py

$(B)/stamps/4_2_global_place: $(B)/4_1_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/load.tcl $(sdc_files),PLACE_DENSITY SDC_FUNC $(lib_vars))

$(B)/4_2_global_place.odb: $(B)/stamps/4_2_global_place
	$(OPENROAD) -log $(B)/logs/4_2_global_place.log flow/global_place.tcl

$(B)/stamps/4_3_clone: $(B)/4_2_global_place.odb FORCE
	$(call stamp,$< flow/clone_registers.py flow/flow_common.py,CLONE_FANOUT CLONE_CLUSTER_LOADS GATE_CLONE_SPAN_UM $(view_vars))

$(B)/4_3_clone.odb: $(B)/stamps/4_3_clone
	$(OPENROAD_PYTHON) -log $(B)/logs/4_3_clone.log flow/clone_registers.py

$(B)/stamps/4_4_place: $(B)/4_3_clone.odb FORCE
	$(call stamp,$< flow/place.tcl flow/load.tcl $(sdc_files),SDC_FUNC SETUP_MARGIN_PS HOLD_MARGIN_PS PORT_TREE_SPAN_UM PORT_TREE_BUFFER $(lib_vars))

$(B)/4_4_place.odb: $(B)/stamps/4_4_place
	$(OPENROAD) -log $(B)/logs/4_4_place.log flow/place.tcl

scan: $(B)/4_1_scan.odb
global_place: $(B)/4_2_global_place.odb
clone: $(B)/4_3_clone.odb
place: $(B)/4_4_place.odb

# ---------------------------------------------------------------------------
# Reports after placement
$(B)/stamps/5_report: $(B)/4_4_place.odb FORCE
	$(call stamp,$< flow/report_place.tcl flow/load.tcl $(sdc_files),SDC_FUNC $(lib_vars))

$(B)/reports/place_summary.txt: $(B)/stamps/5_report
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(B)/logs/5_report.log flow/report_place.tcl

report: $(B)/reports/place_summary.txt

# ---------------------------------------------------------------------------
# Scan chains and clock tree
$(B)/stamps/5_1_stitch: $(B)/4_4_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.py flow/flow_common.py,SCAN_CHAINS SCAN_BAND_UM $(view_vars))

$(B)/5_1_stitch.odb: $(B)/stamps/5_1_stitch
	$(OPENROAD_PYTHON) -log $(B)/logs/5_1_stitch.log flow/scan_stitch.py

cts_vars := SCAN_CHAINS SCAN_PORT_BUFFER APB_CLOCK_MUX APB_CLOCK_MUX_LEG APB_CLOCK_MUX_PCLK_LEG CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_CANDIDATES CTS_MACRO_BUFFER CTS_SPREAD_PS CTS_DELAY_ROUNDS CTS_DELAY_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM FAR_CLOCK_SINK_UM FAR_SINK_BUFFER CLOCK_SINK_SLEW_SS_PS GATE_CENTRE_UM PORT_WINDOW_PS SDC_FUNC SETUP_MARGIN_PS HOLD_MARGIN_PS \
            $(lib_vars)

$(B)/stamps/5_2_cts: $(B)/5_1_stitch.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/load.tcl flow/tree_stage.tcl flow/hold_classes.tcl flow/scan_reorder.tcl $(sdc_files),$(cts_vars))

$(B)/5_2_cts.odb: $(B)/stamps/5_2_cts
	$(OPENROAD) -log $(B)/logs/5_2_cts.log flow/cts.tcl

# The branch report fails beyond BRANCH_SPREAD_PS, which stops the flow ahead of routing.
$(B)/stamps/5_2_cts_report: $(B)/5_2_cts.odb FORCE
	$(call stamp,$< flow/cts_report.tcl flow/clock_slew.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),BRANCH_SPREAD_PS CLOCK_SLEW_LIMIT_PS LIBS_TT CTS_WIRE_LAYER SDC_FUNC $(lib_vars))

$(B)/reports/cts_summary.txt: $(B)/stamps/5_2_cts_report
	$(OPENROAD) -log $(B)/logs/5_2_cts_slew.log flow/clock_slew.tcl
	$(OPENROAD) -log $(B)/logs/5_2_cts_report.log flow/cts_report.tcl

stitch: $(B)/5_1_stitch.odb
cts: $(B)/5_2_cts.odb $(B)/reports/cts_summary.txt

check-scan: $(B)/5_1_stitch.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(B)/5_1_stitch.odb

# ---------------------------------------------------------------------------
# Routing, fill and stream-out
$(B)/stamps/6_1_global_route: $(B)/5_2_cts.odb $(B)/reports/cts_summary.txt FORCE
	$(call stamp,$< flow/global_route.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl flow/hold_classes.tcl $(sdc_files),GRT_LAYER_ADJUSTMENT SDC_FUNC SETUP_MARGIN_PS HOLD_MARGIN_PS $(lib_vars))

$(B)/6_1_global_route.odb: $(B)/stamps/6_1_global_route
	$(OPENROAD) -log $(B)/logs/6_1_global_route.log flow/global_route.tcl

$(B)/stamps/6_2_detail_route: $(B)/6_1_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl,DRT_END_ITERATION $(lib_vars))

$(B)/6_2_detail_route.odb: $(B)/stamps/6_2_detail_route
	$(OPENROAD) -log $(B)/logs/6_2_detail_route.log flow/detail_route.tcl

# Repair what the extracted timing of the routed layout misses, and route the changed nets again
# The functional repair comes first, then hold and removal in capture, then a functional check.
eco_scripts := flow/eco.tcl flow/eco_capture.tcl flow/eco_check.tcl flow/reroute.tcl flow/load.tcl \
               flow/tree_stage.tcl flow/tree_constraints.tcl flow/hold_classes.tcl
$(B)/stamps/6_3_eco: $(B)/6_2_detail_route.odb FORCE
	$(call stamp,$< $(eco_scripts) $(sdc_files),ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SCAN_LINK_BUFFERS CTS_DELAY_BUFFER DRT_END_ITERATION SDC_FUNC SDC_CAPTURE $(lib_vars))

$(B)/6_3_eco.odb: $(B)/stamps/6_3_eco
	$(OPENROAD) -log $(B)/logs/6_3_eco.log flow/eco.tcl
	$(OPENROAD) -log $(B)/logs/6_3_eco_capture.log flow/eco_capture.tcl
	$(OPENROAD) -log $(B)/logs/6_3_eco_check.log flow/eco_check.tcl

# Slow the few hold paths that the repair stage's routing left short, by threshold voltage
$(B)/stamps/6_3_hold: $(B)/6_3_eco.odb FORCE
	$(call stamp,$< flow/hold_eco.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),HOLD_ECO_MARGIN_PS SETUP_ECO_MARGIN_PS SDC_FUNC $(lib_vars))

$(B)/6_3_hold.odb: $(B)/stamps/6_3_hold
	$(OPENROAD) -log $(B)/logs/6_3_hold.log flow/hold_eco.tcl
	HOLD_ECO_APPLY=1 $(OPENROAD) -log $(B)/logs/6_3_hold_apply.log flow/hold_eco.tcl

$(B)/stamps/6_3_finish: $(B)/6_3_hold.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),FILL_CELLS SDC_FUNC $(lib_vars))

$(B)/6_final.odb: $(B)/stamps/6_3_finish
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(B)/logs/6_4_finish.log flow/finish.tcl

$(B)/6_final.gds: $(B)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py > $(B)/logs/6_5_gds.log

global_route: $(B)/6_1_global_route.odb
detail_route: $(B)/6_2_detail_route.odb
eco: $(B)/6_3_eco.odb
hold_eco: $(B)/6_3_hold.odb
finish: $(B)/6_final.odb
gds: $(B)/6_final.gds

# ---------------------------------------------------------------------------
# CI: the flow through global placement, held to its checks
check-global-place: $(B)/4_2_global_place.odb
	$(OPENROAD) -log $(B)/logs/check_global_place.log flow/check_global_place.tcl
	@# A constraint that matches nothing only warns in OpenSTA, so fail on warnings while the SDC is read.
	@if sed -n '/^Reading constraints/,/^Constraints read/p' $(B)/logs/check_global_place.log | grep -E '\[(WARNING|ERROR) STA-'; then \
	  echo "FAIL: the constraints raise warnings"; exit 1; fi

check-floorplan: $(B)/4_2_global_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(B)/4_2_global_place.odb

check-floorplan-faults: $(B)/4_2_global_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(B)/4_2_global_place.odb --fault tests/cases/floorplan_fault.json

ci-flow: check-global-place check-floorplan check-floorplan-faults

clean-flow:
	rm -rf $(B)

# Print the flow environment for a shell: eval "$$(make -s flow-env)"
flow-env:
	@$(foreach name,$(sort FLOW_BUILD PLATFORM_DIR SDC_SHIFT SDC_CAPTURE $(synth_vars) $(floorplan_vars) $(pdn_vars) $(lib_vars) \
	  SCAN_CELL PLACE_DENSITY SDC_FUNC CLONE_FANOUT CLONE_CLUSTER_LOADS GATE_CLONE_SPAN_UM SETUP_MARGIN_PS HOLD_MARGIN_PS PORT_TREE_SPAN_UM PORT_TREE_BUFFER \
	  SCAN_CHAINS SCAN_BAND_UM $(cts_vars) BRANCH_SPREAD_PS GRT_LAYER_ADJUSTMENT DRT_END_ITERATION FILL_CELLS \
	  GDS_FILES GDS_BLACK_BOXES),\
	  echo "export $(name)='$($(name))'";)

# ---------------------------------------------------------------------------
# Project targets
SIGNOFF_CONFIG := signoff/aurichalcite_sr.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

.PHONY: test model-test signoff-function signoff-early signoff ci

# Model
model-test:
	python3 -m unittest discover -s model -v

# Testbench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed database
signoff-early: $(B)/4_2_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/4_2_global_place.odb -j $(SIGNOFF_CORES)

# Every check on the recovered layout, then the own checks on its final database
# Run the own checks even when sign-off fails, and fail at the end if either did.
# The hand-off views are built first, since sign-off compares the committed ones with them.
signoff: build/recover/6_final.gds
	rm -f build/recover/signoff.failed
	$(MAKE) handoff FLOW_BUILD=build/recover
	signoff run $(SIGNOFF_CONFIG) -D build=build/recover --out build/recover/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch build/recover/signoff.failed
	$(MAKE) own-checks own-checks-faults FLOW_BUILD=build/recover OWN_PLACED=build/recover/6_final.odb OWN_NETLIST=build/recover/1_synth.v
	$(MAKE) model-check model-check-fault stage-slack FLOW_BUILD=build/recover
	$(MAKE) recover-check
	test ! -e build/recover/signoff.failed

# Everything that CI runs
test ci: model-test signoff-function ci-flow signoff-early

# ---------------------------------------------------------------------------
# Own checks of the targets that signoff does not measure
# They read what the flow has built and fail on a missing input rather than start the flow.
OWN_CHECKS_THREADS ?= 4
OWN_RUN_OPENROAD_PYTHON := openroad -python -no_splash -threads $(OWN_CHECKS_THREADS) -exit
OWN_NETLIST ?= $(B)/1_synth.v
OWN_PLACED ?= $(B)/4_4_place.odb

.PHONY: own-checks own-checks-faults reset-xcheck reset-xcheck-netlist vt-mix clone-count utilization idle-power scan-shift

reset-xcheck:
	python3 scripts/reset_xcheck.py

reset-xcheck-netlist:
	@mkdir -p build/scripts/reset_xcheck_netlist
	NETLIST_DATABASE=$(OWN_PLACED) NETLIST_FILE=build/scripts/reset_xcheck_netlist/netlist.v \
	  openroad -no_init -no_splash -threads $(OWN_CHECKS_THREADS) -exit scripts/write_netlist.tcl
	python3 scripts/reset_xcheck.py --netlist --build build/scripts/reset_xcheck_netlist \
	  build/scripts/reset_xcheck_netlist/netlist.v

vt-mix:
	$(OWN_RUN_OPENROAD_PYTHON) scripts/vt_mix.py $(OWN_PLACED)

clone-count:
	python3 scripts/clone_count.py --netlist $(OWN_NETLIST) --clones $(B)/reports/clones.txt

utilization:
	$(OWN_RUN_OPENROAD_PYTHON) scripts/utilization.py $(OWN_PLACED)

idle-power:
	python3 scripts/idle_power.py $(OWN_PLACED)

# The chains exist from the stitch stage on, so give this check a stitched or later database.
scan-shift:
	python3 scripts/scan_shift.py --threads $(OWN_CHECKS_THREADS) --build build/scripts/scan_shift \
	  --reference $(OWN_NETLIST) --clones $(B)/reports/clones.txt $(OWN_PLACED) $(B)/reports/scan_chains.txt

own-checks: reset-xcheck reset-xcheck-netlist vt-mix clone-count utilization idle-power scan-shift

# Each check must fail on its bad input, so a pass here is the failure.
own_fault = @echo "[own-checks-faults] $(1)"; if $(2); then echo "FAIL: $(1) passed a bad input"; exit 1; \
  else echo "bad input caught by $(1)"; fi

own-checks-faults:
	$(call own_fault,reset_xcheck,python3 scripts/reset_xcheck.py --command-file tests/cases/own_checks/reset_xcheck_no_rst_n.cf)
	$(call own_fault,vt_mix,$(OWN_RUN_OPENROAD_PYTHON) scripts/vt_mix.py $(OWN_PLACED) --limit-pct 2)
	$(call own_fault,clone_count,python3 scripts/clone_count.py --netlist tests/cases/own_checks/synth_merged.v \
	  --clones tests/cases/own_checks/clones_empty.txt)
	$(call own_fault,scan_shift,python3 scripts/scan_shift.py --threads $(OWN_CHECKS_THREADS) \
	  --build build/scripts/scan_shift_fault --reference $(OWN_NETLIST) --clones $(B)/reports/clones.txt \
	  $(OWN_PLACED) $(B)/reports/scan_chains.txt --fault tests/cases/own_checks/scan_shift_moved_flop.json)
	$(call own_fault,scan_shift capture,python3 scripts/scan_shift.py --threads $(OWN_CHECKS_THREADS) \
	  --build build/scripts/scan_capture_fault --reference $(OWN_NETLIST) --clones $(B)/reports/clones.txt \
	  $(OWN_PLACED) $(B)/reports/scan_chains.txt --fault tests/cases/own_checks/scan_capture_tied_input.json)
	$(call own_fault,utilization,$(OWN_RUN_OPENROAD_PYTHON) scripts/utilization.py $(OWN_PLACED) --limit 0.50)
	@# The power case reuses the activity of the last idle-power run, so run own-checks first.
	$(call own_fault,idle_power,python3 scripts/idle_power.py $(OWN_PLACED) --report-only --limit-pct 1)

# Hand-off views, model check and per-stage slack table
include mk/handoff.mk

# The release 1.0 layout, which the ECO of release 1.1 starts from
include mk/release_1_0.mk

# The release 1.1 layout, which the recovery ECO of release 1.2 starts from
include mk/release_1_1.mk
include mk/recover.mk

# The functional ECO of release 1.1 on that layout
include mk/eco.mk
