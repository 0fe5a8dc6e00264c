# Hand-off views, model check and per-stage slack

# Everything here reads what the flow has built, and fails on a missing input rather than start
# the flow. The inputs are named by absolute path, which matches none of the flow's rules.
# The parasitics are the finish stage's extraction. With the kit's one rule set it matched sign-off's
# SS and FF parasitics line for line, and it exists before sign-off runs, which must find the views
# built to compare them with the committed ones.
HANDOFF_THREADS ?= 4
HANDOFF_FROM := $(abspath $(B))
HANDOFF_SPEF := $(HANDOFF_FROM)/6_final.spef
HANDOFF_TIMING_INPUTS := $(HANDOFF_FROM)/6_final.odb $(HANDOFF_SPEF)
HANDOFF_INPUTS := $(HANDOFF_TIMING_INPUTS) $(HANDOFF_FROM)/6_final.gds
HO := $(B)/handoff
FLAT := $(B)/flat_timing
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_env = HANDOFF_DATABASE=$(HANDOFF_FROM)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SPEF)

handoff_views := $(HO)/aurichalcite_sr.gds $(HO)/aurichalcite_sr.lef $(HO)/aurichalcite_sr.v $(HO)/aurichalcite_sr.pg.v \
                 $(HO)/aurichalcite_sr_SS.lib $(HO)/aurichalcite_sr_FF.lib \
                 $(HO)/aurichalcite_sr_SS.spef $(HO)/aurichalcite_sr_FF.spef \
                 $(HO)/aurichalcite_sr_func.sdc $(HO)/aurichalcite_sr_shift.sdc \
                 $(HO)/aurichalcite_sr_capture.sdc
handoff_committed := aurichalcite_sr.lef aurichalcite_sr_SS.lib aurichalcite_sr_FF.lib

.PHONY: handoff handoff-inputs handoff-update model-check model-check-fault stage-slack

# Check the inputs first
handoff-inputs:
	@missing=""; for file in $(HANDOFF_INPUTS); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL handoff: missing$$missing"; \
	  echo "FAIL handoff: build the layout of $(B) first (make gds)"; exit 1; fi

handoff: handoff-inputs
	$(MAKE) --no-print-directory $(handoff_views)
	@echo "handoff: views in $(HO)"

# Copy the generated views that the repository keeps
handoff-update: handoff
	mkdir -p handoff
	cp $(addprefix $(HO)/,$(handoff_committed)) handoff/

# Layout, parasitics and netlists
$(HO)/aurichalcite_sr.gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HO)/aurichalcite_sr_SS.spef $(HO)/aurichalcite_sr_FF.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# The abstract's session writes both netlists after it.
$(HO)/aurichalcite_sr.v $(HO)/aurichalcite_sr.pg.v: $(HO)/aurichalcite_sr.lef
	@test -e $@ || { echo "FAIL handoff: $@ was not written, see $(HO)/logs/views.log"; exit 1; }

$(HO)/aurichalcite_sr.lef: $(HANDOFF_FROM)/6_final.odb scripts/handoff/views.tcl
	@mkdir -p $(@D)/logs
	$(handoff_env) HANDOFF_DIR=$(HO) $(HANDOFF_OPENROAD) -log $(HO)/logs/views.log scripts/handoff/views.tcl

# Constraints with every value written out
$(HO)/aurichalcite_sr_%.sdc: $(HANDOFF_TIMING_INPUTS) scripts/handoff/write_sdc.tcl scripts/handoff/routed_timing.tcl $(sdc_files)
	@mkdir -p $(@D)/logs
	$(handoff_env) HANDOFF_MODE=$* HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) -log $(HO)/logs/sdc_$*.log scripts/handoff/write_sdc.tcl

# Timing models, one corner a session
$(HO)/aurichalcite_sr_%.lib: $(HO)/aurichalcite_sr_func.sdc scripts/handoff/timing_model.tcl scripts/handoff/routed_timing.tcl
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_SDC=$< HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HO)/logs/model_$*.log scripts/handoff/timing_model.tcl

# Flat timing of the routed block, one corner a session
$(FLAT)/%.tsv: $(HO)/aurichalcite_sr_func.sdc scripts/handoff/flat_timing.tcl scripts/handoff/routed_timing.tcl
	@mkdir -p $(@D)
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_SDC=$< HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(FLAT)/$*.log scripts/handoff/flat_timing.tcl

# Models against flat timing, port group by port group
model_check_inputs := $(HO)/aurichalcite_sr_SS.lib $(HO)/aurichalcite_sr_FF.lib $(FLAT)/SS.tsv $(FLAT)/FF.tsv
model_check = python3 scripts/model_check.py --handoff $(HO) --flat $(FLAT) --threads $(HANDOFF_THREADS)

model-check: handoff-inputs
	$(MAKE) --no-print-directory $(model_check_inputs)
	$(model_check) --build $(B)/model_check

# The check must fail on a model with a shifted arc, and for that arc, so a pass here is the failure.
model_check_fault := tests/cases/own_checks/model_check_shifted_arc.json
model_check_fault_says := detail out setup at SS

model-check-fault: handoff-inputs
	$(MAKE) --no-print-directory $(model_check_inputs)
	@echo "[model-check-fault] model_check"
	@mkdir -p $(B)/model_check_fault
	@if $(model_check) --build $(B)/model_check_fault --fault $(model_check_fault) | tee $(B)/model_check_fault/run.log; then \
	  echo "FAIL: model_check passed a bad input"; exit 1; fi
	@grep -qF "model_check: $(model_check_fault_says):" $(B)/model_check_fault/run.log || \
	  { echo "FAIL: model_check failed, but not on $(model_check_fault_says)"; exit 1; }
	@echo "bad input caught by model_check"

# Worst slack by pipeline stage and the cloned registers
stage-slack: handoff-inputs
	$(MAKE) --no-print-directory $(FLAT)/SS.tsv $(FLAT)/FF.tsv
	python3 scripts/stage_slack.py --flat $(FLAT) --clones $(B)/reports/clones.txt --output $(B)/stage_slack/stage_slack.rst
