# ECO CHECKS
# v1.0's own checks and hand-off views, pointed at release 1.1: the ECO'd tile from its own folder,
# the top's database, netlist and parasitics from v1.0, and the top's layout as streamed again with
# the new tile. Everything they write goes under build/eco.
.PHONY: eco-own-checks eco-views eco-views-check
ECO_CHECKS := $(ECO_DIR)/checks
ECO_VIEWS := $(ECO_DIR)/views
ECO_LEVELS := TILE_BUILD=$(ECO_TILE) TOP_BUILD=build/cgra_top

# The ECO keeps v1.0's floorplan, so the tile's starting utilization is read from v1.0's. Like every
# variable set on make's command line, TILE_START_DB reaches check_targets.tcl in the environment.
ECO_CHECK_SETTINGS := $(ECO_LEVELS) CHECKS_DIR=$(ECO_CHECKS) TILE_START_DB=build/cgra_tile/2_floorplan.odb
ECO_VIEW_SETTINGS := $(ECO_LEVELS) VIEWS_DIR=$(ECO_VIEWS)

# FAULT CASES
# $(call eco_fault,TARGET,SETTINGS,PATTERN[,PATTERN]): v1.0's fault case, which must end in success and
# whose log must hold the check's own verdict on the fault. A tool that stops on the faulty input
# fails the case too, although v1.0's recipe alone would take it as the check failing.
eco_fault = { $(MAKE) $(2) $(1) > $(ECO_CHECKS)/$(1).log 2>&1; code=$$?; cat $(ECO_CHECKS)/$(1).log; \
    test $$code -eq 0 && grep -q '$(3)' $(ECO_CHECKS)/$(1).log $(if $(4),&& grep -q '$(4)' $(ECO_CHECKS)/$(1).log) || \
    { echo "$(1): no fault found by the check itself, see $(ECO_CHECKS)/$(1).log"; false; }; }

# OWN CHECKS
# check-targets reads the flat timing's figures, so it starts only once they are written, even under -j.
eco-own-checks:
	mkdir -p $(ECO_CHECKS)/cgra_tile $(ECO_CHECKS)/cgra_top
	status=0; \
	$(MAKE) -k $(ECO_CHECK_SETTINGS) scan-shift flat-timing || status=1; \
	$(MAKE) $(ECO_CHECK_SETTINGS) check-targets || status=1; \
	$(call eco_fault,scan-shift-fault,$(ECO_CHECK_SETTINGS),SCAN SHIFT FAIL,FAIL chain) || status=1; \
	$(call eco_fault,flat-timing-fault,$(ECO_CHECK_SETTINGS),^FLAT TIMING FAIL) || status=1; \
	$(call eco_fault,check-targets-fault,$(ECO_CHECK_SETTINGS),^FAIL cgra_tile has .* SLVT cells) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The tile's from its ECO folder; the top's from v1.0's database with the new tile's LEF and Liberty
# as block views, and with the top's layout from 'make eco-top'.
eco-views:
	$(MAKE) LEVEL=cgra_tile BUILD_DIR=$(ECO_TILE) $(ECO_VIEW_SETTINGS) level-views
	$(MAKE) LEVEL=cgra_top VIEW_GDS=$(ECO_TOP)/7_final.gds $(ECO_VIEW_SETTINGS) level-views

eco-views-check:
	mkdir -p $(ECO_CHECKS)
	status=0; \
	$(MAKE) $(ECO_VIEW_SETTINGS) views-check || status=1; \
	$(call eco_fault,views-check-fault,$(ECO_VIEW_SETTINGS),pin north_in\[5\] of the database is not in the LEF,cgra_tile_ff.lib is characterised at) \
	    || status=1; \
	exit $$status
