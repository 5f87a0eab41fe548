# REVISION 2 SOURCES
# The 1.0 trees are copied into the build folder and patched there, in a fixed
# order, so that the 1.0 sources of the work tree stay as they were released.
# The copy is made afresh whenever a patch or a file of the trees changes.
REV2_DIR        ?= build/rev2
REV2_SRC        := $(REV2_DIR)/src
REV2_TREES      := rtl tb model tests
REV2_PATCHES    := eco/rev2_rtl.patch eco/rev2_model.patch eco/rev2_bench.patch eco/rev2_vectors.patch
REV2_TREE_FILES := $(shell find $(REV2_TREES) -type f -not -path '*/__pycache__/*')
REV2_SOURCES    := $(REV2_SRC)/.patched

# Offsets are allowed, fuzz and rejects are not, so a hunk whose context has
# moved fails the copy instead of landing in the wrong place.
REV2_PATCH = patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch --quiet

# $(call rev2_copy,FOLDER,PATCHES)
define rev2_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(REV2_TREES) $(1)/
	find $(1) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  $(REV2_PATCH) -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
endef

rev2-sources: $(REV2_SOURCES)

$(REV2_SOURCES): $(REV2_PATCHES) $(REV2_TREE_FILES) flow/rev2_sources.mk
	$(call rev2_copy,$(REV2_SRC).new,$(REV2_PATCHES))
	rm -rf $(REV2_SRC)
	mv $(REV2_SRC).new $(REV2_SRC)
	touch $@

# MODEL SELF-CHECK
# Also regenerates the vectors from the patched model and compares them with
# the patched ones.
test-rev2-model: $(REV2_SOURCES)
	python3 $(REV2_SRC)/model/selftest.py

# VECTORS PATCH
# The vectors of revision 2 come from its own model. The patch is rewritten
# from the first three patches, and its file dates are left out so that a
# second run gives the same bytes.
rev2-vectors-patch:
	$(call rev2_copy,$(REV2_DIR)/vectors/b,$(filter-out eco/rev2_vectors.patch,$(REV2_PATCHES)))
	python3 $(REV2_DIR)/vectors/b/model/gen_cases.py --quiet
	rm -rf $(REV2_DIR)/vectors/a
	mkdir -p $(REV2_DIR)/vectors/a/tests
	cp -r tests/cases $(REV2_DIR)/vectors/a/tests/
	cd $(REV2_DIR)/vectors && diff -ruN -x README.rst a/tests/cases b/tests/cases > vectors.diff; test $$? -le 1
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(REV2_DIR)/vectors/vectors.diff > eco/rev2_vectors.patch

.PHONY: rev2-sources test-rev2-model rev2-vectors-patch
