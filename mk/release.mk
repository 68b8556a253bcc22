# ------------------------------------------------------------------------------
# release.mk  Release 1.0 layouts held to their recorded digests
# ------------------------------------------------------------------------------

# The ECO of release 1.1 leaves release 1.0's sources and scripts as they
# are, so make must rebuild release 1.0's databases, netlists and GDS bit for
# bit. The digests come from release 1.0's clean build.
RELEASE_DIGESTS := signoff/release-1.0.digests

.PHONY: check-release-layouts
check-release-layouts:
	python3 scripts/layout_digest.py --check $(RELEASE_DIGESTS)
