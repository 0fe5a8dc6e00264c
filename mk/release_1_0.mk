# Release 1.0 layout, the start of every functional ECO of release 1.1
#
# Release 1.0 is rebuilt from the committed sources of its release commit, extracted from this
# repository's history into a folder of their own and built there by that commit's own Makefile,
# on the thread count at which its flow repeats exactly. Nothing outside the checkout is read.
# The extracted tree keeps its default build folder, build/flow, so that its content stamps read
# as they did at release 1.0.
RELEASE_1_0_COMMIT := 2c93ae2166dad70a1798bb79f6b88cdc88c898a6
RELEASE_1_0_THREADS := 8
R10 := build/release_1_0
R10_FLOW := $(R10)/build/flow
# The database, GDS and netlist of release 1.0 that the ECO starts from and is compared with
R10_ODB := $(R10_FLOW)/6_final.odb
R10_GDS := $(R10_FLOW)/6_final.gds
R10_SYNTH := $(R10_FLOW)/1_synth.v

.PHONY: release-1-0

# Extract once a commit: the stamp holds the commit's tree, which names its content.
$(R10)/.source: FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null || \
	  { echo "FAIL release-1-0: commit $(RELEASE_1_0_COMMIT) is not in this checkout's history (a shallow clone?)"; exit 1; }
	@tree=$$(git rev-parse $(RELEASE_1_0_COMMIT)^{tree}); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$tree" ]; then \
	  echo "[release-1-0] extracting $(RELEASE_1_0_COMMIT) into $(R10)"; \
	  find $(R10) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
	  git archive --format=tar $(RELEASE_1_0_COMMIT) | tar -x -C $(R10); \
	  echo "$$tree" > $@; fi

# The commit's own Makefile decides what to redo, by its own content stamps. It runs in an
# environment of its own, so that no setting exported here reaches it: only the paths of the
# tools and kits, its build folder and the thread count, as release 1.0 had them.
$(R10_GDS) $(R10_ODB) $(R10_SYNTH): release-1-0
release-1-0: $(R10)/.source
	env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PYTHON_EXE="$$PYTHON_EXE" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
	  FLOW_BUILD=build/flow FLOW_THREADS=$(RELEASE_1_0_THREADS) \
	  $(MAKE) --no-print-directory -C $(R10) gds
