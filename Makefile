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
        check-global-place check-floorplan check-floorplan-faults clean-flow FORCE

help:
	@echo "Flow stages:  make synth | floorplan | pdn | scan | global_place | clone | place | report"
	@echo "Flow checks:  make ci-flow (check-global-place, check-floorplan, check-floorplan-faults)"
	@echo "Other:        make flow-env | clean-flow"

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
	$(call stamp,$< flow/scan_swap.py flow/flow_common.py,SCAN_CELL $(view_vars))

$(B)/4_1_scan.odb: $(B)/stamps/4_1_scan
	$(OPENROAD_PYTHON) -log $(B)/logs/4_1_scan.log flow/scan_swap.py

$(B)/stamps/4_2_global_place: $(B)/4_1_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/load.tcl $(sdc_files),PLACE_DENSITY SDC_FUNC $(lib_vars))

$(B)/4_2_global_place.odb: $(B)/stamps/4_2_global_place
	$(OPENROAD) -log $(B)/logs/4_2_global_place.log flow/global_place.tcl

$(B)/stamps/4_3_clone: $(B)/4_2_global_place.odb FORCE
	$(call stamp,$< flow/clone_registers.py flow/flow_common.py,CLONE_FANOUT CLONE_CLUSTER_LOADS $(view_vars))

$(B)/4_3_clone.odb: $(B)/stamps/4_3_clone
	$(OPENROAD_PYTHON) -log $(B)/logs/4_3_clone.log flow/clone_registers.py

$(B)/stamps/4_4_place: $(B)/4_3_clone.odb FORCE
	$(call stamp,$< flow/place.tcl flow/load.tcl $(sdc_files),SDC_FUNC SETUP_MARGIN_PS HOLD_MARGIN_PS $(lib_vars))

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
	@$(foreach name,$(sort FLOW_BUILD PLATFORM_DIR SDC_SHIFT $(synth_vars) $(floorplan_vars) $(pdn_vars) $(lib_vars) \
	  SCAN_CELL PLACE_DENSITY SDC_FUNC CLONE_FANOUT CLONE_CLUSTER_LOADS SETUP_MARGIN_PS HOLD_MARGIN_PS),\
	  echo "export $(name)='$($(name))'";)

# ---------------------------------------------------------------------------
# Project targets
SIGNOFF_CONFIG := signoff/aurichalcite_sr.toml
SIGNOFF_CORES ?= 8

.PHONY: test model-test signoff-function signoff-early ci

# Model
model-test:
	python3 -m unittest discover -s model -v

# Testbench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed database
signoff-early: $(B)/4_2_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/4_2_global_place.odb -j $(SIGNOFF_CORES)

# Everything that CI runs
test ci: model-test signoff-function ci-flow signoff-early
