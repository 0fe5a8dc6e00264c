# Release 1.1 layout, the start of the recovery ECO of release 1.2
#
# Release 1.1 is rebuilt from the committed sources of its release commit, extracted from this
# repository's history into a folder of their own and built there by that commit's own Makefile
# (release 1.0 from its sources, then the functional ECO), on the thread count at which its flow
# repeats exactly. The commit's Makefile reads release 1.0 from the same history, so it is given
# this checkout's git folder. Nothing outside the checkout is read.
RELEASE_1_1_COMMIT := feccf450f319b585694bf076c36bdd8d22df82b3
RELEASE_1_1_THREADS := 8
R11 := build/release_1_1
R11_ECO := $(R11)/build/eco
# The database, GDS and netlists of release 1.1 that the recovery starts from
R11_ODB := $(R11_ECO)/6_final.odb
R11_GDS := $(R11_ECO)/6_final.gds
R11_SYNTH := $(R11_ECO)/1_synth.v

.PHONY: release-1-1

$(R11)/.source: FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null || \
	  { echo "FAIL release-1-1: commit $(RELEASE_1_1_COMMIT) is not in this checkout's history (a shallow clone?)"; exit 1; }
	@tree=$$(git rev-parse $(RELEASE_1_1_COMMIT)^{tree}); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$tree" ]; then \
	  echo "[release-1-1] extracting $(RELEASE_1_1_COMMIT) into $(R11)"; \
	  find $(R11) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
	  git archive --format=tar $(RELEASE_1_1_COMMIT) | tar -x -C $(R11); \
	  echo "$$tree" > $@; fi

# The commit's own Makefile decides what to redo, by its own content stamps, in an environment
# of its own: only the paths of the tools and kits, the git folder and the thread count.
$(R11_GDS) $(R11_ODB) $(R11_SYNTH): release-1-1
release-1-1: $(R11)/.source
	env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PYTHON_EXE="$$PYTHON_EXE" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
	  GIT_DIR="$$(git rev-parse --absolute-git-dir)" FLOW_THREADS=$(RELEASE_1_1_THREADS) \
	  $(MAKE) --no-print-directory -C $(R11) eco-gds
