# ------------------------------------------------------------------------------
# eco.mk  Release 1.1 patch set and its functional ECO
# ------------------------------------------------------------------------------

# ==============================================================================
# Patched sources
# ==============================================================================
# Release 1.0's sources stay as they are. The patch set of the ECO is applied
# to a copy of rtl/, tb/, model/ and tests/ under build/, which the ECO's
# synthesis, benches and sign-off read. The copy is made again when a source
# or a patch changes its content.
ECO_NAME        := stop_on_forbidden
ECO_DIR         := eco/$(ECO_NAME)
ECO_SRC         := build/eco/$(ECO_NAME)
ECO_PATCHES     := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES       := rtl tb model tests
ECO_TREE_FILES   = $(shell find $(ECO_TREES) -type f | sort)
STAMPS_ECO      := build/eco/stamps

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(STAMPS_ECO)/src: FORCE
	@$(STAMP) $@ $(ECO_TREE_FILES) $(ECO_PATCHES) --

$(ECO_SRC)/applied: $(STAMPS_ECO)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@
