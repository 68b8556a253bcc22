# ------------------------------------------------------------------------------
# ports.mk  Port list of the compact top against release 1.1
# ------------------------------------------------------------------------------

PORTS_REFERENCE    ?= build/jlte_top_stop/7_final.v
PORTS_COMPACT      ?= $(COMPACT_TOP)/7_final.v
PORTS_OK           ?= $(COMPACT_TOP)/checks/ports.ok
PORTS_MODULE       := jlte_top

.PHONY: check-compact-ports check-port-list-bad

# ==============================================================================
# Compact top
# ==============================================================================
# Release 2.0 keeps release 1.1's ports, by name, direction and range. The
# target names no stage file, so that it never starts a stage, and the
# script fails on a missing netlist. Before the route, PORTS_COMPACT may
# name an earlier stage's netlist, which has the same ports.
check-compact-ports:
	@rm -f $(PORTS_OK)
	@mkdir -p $(dir $(PORTS_OK))
	python3 scripts/check_port_list.py $(PORTS_REFERENCE) $(PORTS_COMPACT) $(PORTS_MODULE) \
	    | tee $(dir $(PORTS_OK))ports.log
	@touch $(PORTS_OK)

# ==============================================================================
# Bad input
# ==============================================================================
# The committed header narrows fab_rsp_valid by one bit. The target passes
# only when the check fails with that one difference; a pass, an unread
# file or any other difference fails it.
PORTS_BAD_CASE     := tests/cases/port_list_changed.v
PORTS_BAD_EXPECTED  = check-port-list: port fab_rsp_valid is input [7:0] in $(PORTS_REFERENCE) but input [6:0] in $(PORTS_BAD_CASE)
PORTS_BAD_SUMMARY  := check-port-list: 1 difference in the ports of $(PORTS_MODULE)

check-port-list-bad:
	@status=0; \
	output=$$(python3 scripts/check_port_list.py $(PORTS_REFERENCE) $(PORTS_BAD_CASE) $(PORTS_MODULE)) || status=$$?; \
	echo "$$output"; \
	if [ $$status != 1 ]; then \
	    echo "check-port-list-bad: the check exited with $$status on $(PORTS_BAD_CASE), expected 1"; exit 1; \
	fi; \
	if [ "$$output" != "$$(printf '%s\n%s' "$(PORTS_BAD_EXPECTED)" "$(PORTS_BAD_SUMMARY)")" ]; then \
	    echo "check-port-list-bad: the check did not report exactly the narrowed fab_rsp_valid"; exit 1; \
	fi; \
	echo "check-port-list-bad: the check fails on $(PORTS_BAD_CASE) as expected"
