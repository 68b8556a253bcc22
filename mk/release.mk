# ------------------------------------------------------------------------------
# release.mk  Release layouts held to their recorded digests
# ------------------------------------------------------------------------------

# The ECO of release 1.1 leaves release 1.0's sources and scripts as they
# are, so make must rebuild release 1.0's databases, netlists and GDS bit for
# bit. The digests come from release 1.0's clean build.
RELEASE_DIGESTS := signoff/release-1.0.digests

# Release 1.1's ECO layouts are held to the digests of its first clean build
# in the same way, so that a change to the patch set's testbench, to a
# document or to the flow's make files shows whether it moved a shape.
RELEASE_1_1_DIGESTS := signoff/release-1.1.digests

.PHONY: check-release-layouts check-release-1.1-layouts
check-release-layouts:
	python3 scripts/layout_digest.py --check $(RELEASE_DIGESTS)

check-release-1.1-layouts:
	python3 scripts/layout_digest.py --check $(RELEASE_1_1_DIGESTS)

# Release 2.0's compact top is held to the digests of the build that was
# signed off in the same way.
RELEASE_2_0_DIGESTS := signoff/release-2.0.digests

.PHONY: check-release-2.0-layouts
check-release-2.0-layouts:
	python3 scripts/layout_digest.py --check $(RELEASE_2_0_DIGESTS)

# Release 3.0's two levels at the 1.2 GHz grade are held to the digests of
# their first build in the same way.
RELEASE_3_0_DIGESTS := signoff/release-3.0.digests

.PHONY: check-release-3.0-layouts
check-release-3.0-layouts:
	python3 scripts/layout_digest.py --check $(RELEASE_3_0_DIGESTS)
