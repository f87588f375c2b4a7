ECO_PATCH := eco/seed_and_id.patch
ECO_BUILD := $(BUILD)/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_OUT := $(ROOT)/$(ECO_BUILD)/signoff
ECO_STATUS := $(ROOT)/$(ECO_BUILD)/status
ECO_JOBS ?= 3

# The tree is the committed one, so build/ and other people's uncommitted edits stay out. Its stamp names
# the patch's hash and the commit, so a new patch or a new commit rebuilds it.
ECO_HASH := $(shell cat $(ECO_PATCH) 2>/dev/null | sha256sum | cut -c1-16)-$(shell git rev-parse --short=12 HEAD 2>/dev/null)
ECO_STAMP := $(ECO_BUILD)/tree.$(ECO_HASH).stamp

.PHONY: eco-tree eco-function eco-sources eco-limits
eco-tree: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH)
	rm -rf $(ECO_TREE) $(ECO_TREE).new $(ECO_BUILD)/tree.*.stamp
	mkdir -p $(ECO_TREE).new
	git archive HEAD | tar -x -C $(ECO_TREE).new
	patch -d $(ECO_TREE).new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH)
	mv $(ECO_TREE).new $(ECO_TREE)
	touch $@

# Each step's exit status is kept, so that all three run, and the target fails at the end if any failed.
eco-function: eco-tree
	@rm -rf $(ECO_STATUS)
	@mkdir -p $(ECO_STATUS)
	cd $(ECO_TREE) && python3 -m unittest discover -s model -p 'test_*.py'; echo $$? > $(ECO_STATUS)/model
	cd $(ECO_TREE) && $(SIGNOFF) signoff/vjet_tile.toml --only design,bench,coverage -j $(ECO_JOBS) \
		--out $(ECO_OUT)/tile.function; echo $$? > $(ECO_STATUS)/vjet_tile
	cd $(ECO_TREE) && $(SIGNOFF) signoff/vjet_top.toml --only design,bench,coverage -j $(ECO_JOBS) \
		--out $(ECO_OUT)/top.function; echo $$? > $(ECO_STATUS)/vjet_top
	@failed=0; for step in model vjet_tile vjet_top; do \
		status=$$(cat $(ECO_STATUS)/$$step 2>/dev/null || echo missing); \
		echo "$$step: $$status"; [ "$$status" = 0 ] || failed=1; \
	done; [ $$failed = 0 ]

# The ECO configurations' checks that read only the sources, as CI runs them. Every other check of theirs
# needs the ECO's netlists and layouts, which come from release 1.2's databases.
eco-sources: eco-limits eco-old-netlists-cases
	@failed=0; for config in vjet_tile_eco vjet_top_eco; do \
		(cd $(ECO_TREE) && $(SIGNOFF) signoff/$$config.toml --only lock,design,bench -j $(ECO_JOBS) \
			--out $(ECO_OUT)/$$config.sources) || failed=1; \
	done; [ $$failed = 0 ]

# The judge of the run on release 1.2's netlists (eco-old-netlists-tile) must fail on its bad inputs: a
# gate-level check that passed, and a failure outside the threshold run.
.PHONY: eco-old-netlists-cases
eco-old-netlists-cases:
	@for case in old_netlists_pass old_netlists_other; do \
		if python3 eco/old_netlists.py judge tests/cases/$$case/report.json --expect $(ECO_OLD_EXPECT_tile); then \
			echo "case $$case: the judge passed on a bad input"; exit 1; fi; \
		echo "case $$case: failed as it must"; \
	done

# Sign-off finds no locked limits beside the copy, so the copy's lock check is not applicable. The copy's
# limits must equal the checkout's, which the checkout's own lock check compares, and each ECO
# configuration must include its level's.
eco-limits: eco-tree
	@for file in signoff/*.limits.toml; do \
		cmp $$file $(ECO_TREE)/$$file || { echo "eco-limits: $$file differs in the patched copy"; exit 1; }; \
	done
	@for level in vjet_tile vjet_top; do \
		grep -q '^include = .*"signoff/'$$level'.limits.toml"' $(ECO_TREE)/signoff/$${level}_eco.toml || \
			{ echo "eco-limits: signoff/$${level}_eco.toml does not include its limits"; exit 1; }; \
	done
	@echo "eco-limits: the patched copy's limits equal the checkout's"
