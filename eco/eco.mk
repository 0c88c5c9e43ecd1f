# ============================================================================
# eco.mk : patched source trees of the ECO revisions
# ============================================================================

ECO_A_SRC  = build/eco_a/src
ECO_AB_SRC = build/eco_ab/src
ECO_STAMPS = build/eco_a/stamps

ECO_TREE = Makefile design.json constraints doc eco flow model rtl scripts signoff tb tests

# Files of the frozen tree in a fixed order, without Python's byte-code caches
ECO_FILES = find $(ECO_TREE) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort

ECO_PATCH = patch -p1 --batch --quiet --no-backup-if-mismatch

.PHONY: eco-src-a eco-src-ab FORCE

eco-src-a:  $(ECO_A_SRC)
eco-src-ab: $(ECO_AB_SRC)

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------

# The stamp holds the digest of the frozen tree and of the patches in eco/,
# and is rewritten only when that digest changes.
$(ECO_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@$(ECO_FILES) | xargs -d '\n' sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Patched trees
# ----------------------------------------------------------------------------

# Each tree is built beside its target and moved into place once every patch
# has applied, so a failed patch leaves no tree that looks finished.
$(ECO_A_SRC): $(ECO_STAMPS)/src.sha
	rm -rf $@ $@.new
	mkdir -p $@.new
	$(ECO_FILES) | tar -cf - --no-recursion -T - | tar -xf - -C $@.new
	$(ECO_PATCH) -d $@.new -i $(CURDIR)/eco/eco_a.patch
	$(if $(wildcard eco/eco_a_bench.patch),$(ECO_PATCH) -d $@.new -i $(CURDIR)/eco/eco_a_bench.patch)
	mv $@.new $@
	touch $@

$(ECO_AB_SRC): $(ECO_A_SRC)
	rm -rf $@ $@.new
	mkdir -p $(@D)
	cp -a $< $@.new
	$(ECO_PATCH) -d $@.new -i $(CURDIR)/eco/eco_ab.patch
	$(if $(wildcard eco/eco_ab_bench.patch),$(ECO_PATCH) -d $@.new -i $(CURDIR)/eco/eco_ab_bench.patch)
	mv $@.new $@
	touch $@
