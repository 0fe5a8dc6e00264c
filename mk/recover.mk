# Recovery ECO of release 1.2 on the release 1.1 layout
REC := build/recover
export SDC_CAPTURE ?= flow/constraints/capture.sdc
REC_PAIRS := func_SS func_TT func_FF shift_SS shift_TT shift_FF capture_SS capture_TT capture_FF

# Timing sessions run one thread each, nine side by side
REC_TIME_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
REC_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
export RECOVER_LIB_DIR := $(abspath $(REC))/liberty

# Hold floors of the removal search
# Release 1.1's worst hold slack at SS, TT and FF in func and shift (run release_1_1_clean). A
# buffer whose output has less hold slack than its corner's floor is not searched.
export RECOVER_HOLD_FLOOR_SS ?= 8.682
export RECOVER_HOLD_FLOOR_TT ?= 7.072
export RECOVER_HOLD_FLOOR_FF ?= 3.131
# Endpoints within this much of the floor are searched through each candidate
export RECOVER_WINDOW_PS ?= 300
# Hold margin above the floor, and setup slack that a removed buffer's driver keeps above the worst
RECOVER_PLAN_MARGIN_PS ?= 3
RECOVER_PLAN_SETUP_MARGIN_PS ?= 20

# Delay of the test-mode release of presetn into the APB reset synchronizer
export RECOVER_RESET_DELAY_PINS ?= u_apb_reset_sync.caught$$_DFF_PN0_/RESETN u_apb_reset_sync.held$$_DFF_PN0_/RESETN
export RECOVER_RESET_DELAY_BUFFERS ?= 4

# Threshold-voltage swap: setup headroom of each round, and setup margin above the floors
export RECOVER_VT_THRESHOLDS_PS ?= 300 150 80
export RECOVER_VT_MARGIN_PS ?= 2
# Output edge at SS above which a cell keeps its threshold voltage (the Liberty limit is 320 ps)
export RECOVER_VT_SLEW_LIMIT_PS ?= 160

rec_vars := RECOVER_HOLD_FLOOR_SS RECOVER_HOLD_FLOOR_TT RECOVER_HOLD_FLOOR_FF RECOVER_WINDOW_PS $(lib_vars) LIBS_TT
rec_sdc := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(wildcard flow/constraints/*.sdc)) /opt/signoff/sdc.tcl

.PHONY: recover-check recover-power recover-start recover-plan recover-patch recover-patch-time recover-vt recover-time recover-finish recover-gds

# The hand-off, sign-off and own-check targets run again with this folder as their build folder,
# where these rules would stand twice.
ifneq ($(abspath $(B)),$(abspath $(REC)))

# Extract a database and time it in every mode and corner
# $(1): folder, $(2): database, $(3): candidate list written by the extraction, or empty
define recover_time
	@mkdir -p $(1)/logs
	RECOVER_ODB=$(2) RECOVER_SPEF=$(1)/wires.spef $(if $(3),RECOVER_CANDIDATES=$(3)) \
	  $(REC_OPENROAD) -log $(1)/logs/extract.log eco/recover_extract.tcl
	$(if $(3),,: > $(1)/no_candidates.txt)
	@echo "[recover] timing $(2) in $(words $(REC_PAIRS)) sessions"
	@pids=""; for pair in $(REC_PAIRS); do \
	  mode=$${pair%_*}; corner=$${pair#*_}; \
	  case $$mode in func) sdc=$(SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; capture) sdc=$(SDC_CAPTURE);; esac; \
	  floor=$$(eval echo \$$RECOVER_HOLD_FLOOR_$$corner); \
	  RECOVER_ODB=$(2) RECOVER_SPEF=$(1)/wires.spef RECOVER_CANDIDATES=$(if $(3),$(3),$(1)/no_candidates.txt) \
	    RECOVER_MODE=$$mode RECOVER_CORNER=$$corner RECOVER_SDC=$$sdc RECOVER_HOLD_FLOOR_PS=$$floor \
	    RECOVER_TABLE=$(1)/$$pair.tsv.part $(REC_TIME_OPENROAD) -log $(1)/logs/$$pair.log eco/recover_time.tcl \
	    > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for pair in $(REC_PAIRS); do \
	  if grep -q "^worst" $(1)/$$pair.tsv.part 2>/dev/null && ! grep -q "\[ERROR\|^Error\|FAIL" $(1)/logs/$$pair.log; then \
	    mv $(1)/$$pair.tsv.part $(1)/$$pair.tsv; grep "setup .* hold" $(1)/logs/$$pair.log; \
	  else echo "FAIL recover: the $$pair session failed ($(1)/logs/$$pair.log)"; failed=1; fi; \
	done; test $$failed = 0
endef

# Release 1.1 in every mode and corner, with the candidates' paths
$(REC)/stamps/start: $(R11_ODB) FORCE
	$(call stamp,$(R11_ODB) eco/recover_extract.tcl eco/recover_time.tcl eco/recover_liberty.tcl $(rec_sdc),$(rec_vars))

$(REC)/start/done: $(REC)/stamps/start
	rm -rf $(REC)/start
	$(call recover_time,$(REC)/start,$(R11_ODB),$(REC)/start/candidates.txt)
	touch $@

# Buffers to remove
$(REC)/stamps/plan: $(REC)/start/done eco/recover_plan.py FORCE
	$(call stamp,$(REC)/start/done $(wildcard $(REC)/start/*.tsv) eco/recover_plan.py,RECOVER_PLAN_MARGIN_PS RECOVER_PLAN_SETUP_MARGIN_PS RECOVER_HOLD_FLOOR_SS RECOVER_HOLD_FLOOR_TT RECOVER_HOLD_FLOOR_FF)

$(REC)/reports/removals.txt: $(REC)/stamps/plan
	@mkdir -p $(REC)/reports $(REC)/logs
	python3 eco/recover_plan.py $(addprefix $(REC)/start/,$(addsuffix .tsv,$(REC_PAIRS))) \
	  --hold-floor SS=$(RECOVER_HOLD_FLOOR_SS) --hold-floor TT=$(RECOVER_HOLD_FLOOR_TT) --hold-floor FF=$(RECOVER_HOLD_FLOOR_FF) \
	  --margin $(RECOVER_PLAN_MARGIN_PS) --setup-margin $(RECOVER_PLAN_SETUP_MARGIN_PS) \
	  --removals $@.part --summary $(REC)/reports/recover_plan_summary.txt | tee $(REC)/logs/recover_plan.log
	mv $@.part $@

# Remove them, delay the test-mode reset release, and route the changed nets
$(REC)/stamps/patch: $(REC)/reports/removals.txt $(R11_ODB) FORCE
	$(call stamp,$< $(R11_ODB) eco/recover_patch.tcl eco/recover_liberty.tcl,RECOVER_RESET_DELAY_PINS RECOVER_RESET_DELAY_BUFFERS CTS_DELAY_BUFFER DRT_END_ITERATION $(view_vars) SIGNAL_LAYERS CLOCK_LAYERS)

$(REC)/7_1_patch.odb: $(REC)/stamps/patch
	RECOVER_START=$(R11_ODB) RECOVER_BUILD=$(REC) RECOVER_REMOVALS=$(REC)/reports/removals.txt \
	  $(REC_OPENROAD) -log $(REC)/logs/7_1_patch.log eco/recover_patch.tcl
	@grep -q "^buffers_removed" $(REC)/reports/recover_patch_summary.txt

# The patched layout in every mode and corner, against release 1.1
$(REC)/stamps/patch_time: $(REC)/7_1_patch.odb FORCE
	$(call stamp,$< eco/recover_extract.tcl eco/recover_time.tcl eco/recover_liberty.tcl eco/recover_check.py $(rec_sdc),$(rec_vars))

$(REC)/patch/done: $(REC)/stamps/patch_time $(REC)/start/done
	rm -rf $(REC)/patch
	$(call recover_time,$(REC)/patch,$(REC)/7_1_patch.odb,)
	python3 eco/recover_check.py --start $(REC)/start/*.tsv --final $(REC)/patch/*.tsv --new-mode capture \
	  --report $(REC)/reports/recover_patch_check.txt --report-only
	touch $@

# Slower threshold voltage where setup allows
worst_of = $$(awk -F'\t' '$$1 == "worst" {print $$$(2)}' $(REC)/start/$(1).tsv)
$(REC)/stamps/7_2_vt: $(REC)/patch/done eco/recover_vt.tcl FORCE
	$(call stamp,$(REC)/7_1_patch.odb $(REC)/patch/wires.spef $(wildcard $(REC)/start/func_*.tsv) eco/recover_vt.tcl eco/recover_liberty.tcl $(SDC_FUNC) $(wildcard flow/constraints/*.sdc),RECOVER_VT_THRESHOLDS_PS RECOVER_VT_MARGIN_PS RECOVER_VT_SLEW_LIMIT_PS $(lib_vars) LIBS_TT)

$(REC)/7_2_vt.odb: $(REC)/stamps/7_2_vt
	RECOVER_ODB=$(REC)/7_1_patch.odb RECOVER_SPEF=$(REC)/patch/wires.spef RECOVER_BUILD=$(REC) \
	  RECOVER_SETUP_FLOOR_SS=$(call worst_of,func_SS,4) RECOVER_SETUP_FLOOR_TT=$(call worst_of,func_TT,4) \
	  RECOVER_SETUP_FLOOR_FF=$(call worst_of,func_FF,4) RECOVER_HOLD_FLOOR_SS=$(call worst_of,func_SS,5) \
	  RECOVER_HOLD_FLOOR_TT=$(call worst_of,func_TT,5) RECOVER_HOLD_FLOOR_FF=$(call worst_of,func_FF,5) \
	  $(REC_OPENROAD) -log $(REC)/logs/7_2_vt.log eco/recover_vt.tcl

# The recovered layout in every mode and corner, against release 1.1
$(REC)/stamps/final_time: $(REC)/7_2_vt.odb FORCE
	$(call stamp,$< eco/recover_extract.tcl eco/recover_time.tcl eco/recover_liberty.tcl eco/recover_check.py $(rec_sdc),$(rec_vars))

$(REC)/final/done: $(REC)/stamps/final_time $(REC)/start/done
	rm -rf $(REC)/final
	$(call recover_time,$(REC)/final,$(REC)/7_2_vt.odb,)
	python3 eco/recover_check.py --start $(REC)/start/*.tsv --final $(REC)/final/*.tsv --new-mode capture \
	  --report $(REC)/reports/recover_check.txt --report-only
	touch $@

# Fill, extraction and stream-out by the flow's own stages, with release 1.1's netlist, chains
# and clone list beside them for the checks that read them
$(REC)/6_3_hold.odb: $(REC)/final/done
	cp $(REC)/7_2_vt.odb $@
	cp $(R11_SYNTH) $(REC)/1_synth.v
	cp $(R11_ECO)/reports/scan_chains.txt $(R11_ECO)/reports/clones.txt $(REC)/reports/

$(REC)/stamps/6_3_finish: $(REC)/6_3_hold.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/load.tcl flow/tree_stage.tcl flow/tree_constraints.tcl $(sdc_files),FILL_CELLS SDC_FUNC $(lib_vars))

$(REC)/6_final.odb: $(REC)/stamps/6_3_finish
	FLOW_BUILD=$(REC) QT_QPA_PLATFORM=offscreen $(REC_OPENROAD) -log $(REC)/logs/6_4_finish.log flow/finish.tcl

$(REC)/6_final.gds: $(REC)/6_final.odb flow/gds.py
	FLOW_BUILD=$(REC) $(PYTHON_EXE) flow/gds.py > $(REC)/logs/6_5_gds.log

recover-start: $(REC)/start/done
recover-plan: $(REC)/reports/removals.txt
recover-patch: $(REC)/7_1_patch.odb
recover-patch-time: $(REC)/patch/done
recover-vt: $(REC)/7_2_vt.odb
recover-time: $(REC)/final/done
recover-finish: $(REC)/6_final.odb
recover-gds: $(REC)/6_final.gds

# Leakage and threshold-voltage mix at TT, before and after
$(REC)/reports/recover_power.txt: $(REC)/final/done eco/recover_power.tcl eco/recover_liberty.tcl
	RECOVER_ODB=$(R11_ODB) RECOVER_SPEF=$(REC)/start/wires.spef RECOVER_REPORT=$(REC)/reports/recover_power_start.txt \
	  $(REC_TIME_OPENROAD) -log $(REC)/logs/recover_power_start.log eco/recover_power.tcl
	RECOVER_ODB=$(REC)/7_2_vt.odb RECOVER_SPEF=$(REC)/final/wires.spef RECOVER_REPORT=$(REC)/reports/recover_power_final.txt \
	  $(REC_TIME_OPENROAD) -log $(REC)/logs/recover_power_final.log eco/recover_power.tcl
	{ echo "layout vt cells area_um2 leakage_w"; sed 's/^/release_1_1 /' $(REC)/reports/recover_power_start.txt; \
	  sed 's/^/recovered /' $(REC)/reports/recover_power_final.txt; } | tr ' ' '\t' > $@
	cat $@

recover-power: $(REC)/reports/recover_power.txt

# No mode's or corner's worst slack below release 1.1's, and capture met
recover-check: $(REC)/final/done
	python3 eco/recover_check.py --start $(REC)/start/*.tsv --final $(REC)/final/*.tsv --new-mode capture \
	  --report $(REC)/reports/recover_check.txt
endif
