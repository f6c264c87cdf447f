LEVEL ?= cgra_tile
THREADS ?= 4
TILE_THREADS ?= 4
TOP_THREADS ?= 8
RF_ENTRIES ?=
SYNTH_VT ?= LVT
CLOCK_PERIOD_PS ?= 1111
UTILIZATION ?= 0.52
PLACE_DENSITY ?= 0.65
SETUP_REPAIR ?= 1

BUILD_DIR := build/$(LEVEL)
DESIGN_JSON := $(if $(filter cgra_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
BLOCK_VIEWS := $(if $(filter cgra_top,$(LEVEL)),build/cgra_tile/cgra_tile.lef build/cgra_tile/cgra_tile_ss.lib build/cgra_tile/cgra_tile_ff.lib)

export LEVEL BUILD_DIR THREADS RF_ENTRIES SYNTH_VT CLOCK_PERIOD_PS UTILIZATION PLACE_DENSITY SETUP_REPAIR

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE := tclsh flow/run_stage.tcl
COMMON := flow/platform.tcl flow/cell_count.tcl flow/common.tcl
SDC := constraints/$(LEVEL).sdc

.PHONY: all tile top synth floorplan pdn place cts route eco final gds abstract block-views check-floorplan check-floorplan-fault regfile-report ci-flow early clean
.PHONY: ci xcheck signoff power-sources pictures picture-files plan-picture scan-shift scan-shift-fault scan-enable scan-enable-fault flat-timing flat-timing-fault check-targets check-targets-fault own-checks

all: top

# LEVELS
# Each level's thread count is pinned, since the router's results follow it.
tile:
	$(MAKE) LEVEL=cgra_tile THREADS=$(TILE_THREADS) gds block-views

top: tile
	$(MAKE) LEVEL=cgra_top THREADS=$(TOP_THREADS) gds

# STAGES
synth:
	$(STAGE) $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.log \
	    "flow/synth.tcl flow/platform.tcl flow/cell_count.tcl $(DESIGN_JSON) $(RTL_FILES)" \
	    "RF_ENTRIES=$(RF_ENTRIES) SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)" \
	    yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.log \
	    "flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl flow/scan.tcl $(COMMON) $(SDC) $(BUILD_DIR)/1_synth.v $(BLOCK_VIEWS)" \
	    "UTILIZATION=$(UTILIZATION)" \
	    $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/3_pdn.log \
	    "flow/pdn.tcl $(COMMON) $(BUILD_DIR)/2_floorplan.odb $(BLOCK_VIEWS)" \
	    "" \
	    $(OPENROAD) flow/pdn.tcl

place: pdn
	$(STAGE) $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.log \
	    "flow/place.tcl flow/scan.tcl $(COMMON) $(SDC) $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/1_synth_sync.txt $(BLOCK_VIEWS)" \
	    "PLACE_DENSITY=$(PLACE_DENSITY) SETUP_REPAIR=$(SETUP_REPAIR)" \
	    $(OPENROAD) flow/place.tcl

TOP_CLOCK := $(if $(filter cgra_top,$(LEVEL)),flow/cts_cgra_top.tcl flow/clock_top.tcl)
STAGE_SCRIPTS := flow/scan.tcl flow/report_regfile.tcl $(COMMON) $(SDC) $(BLOCK_VIEWS)

cts: place
	$(STAGE) $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/5_cts.log \
	    "flow/cts.tcl $(TOP_CLOCK) $(STAGE_SCRIPTS) $(BUILD_DIR)/4_place.odb" \
	    "" \
	    $(OPENROAD) flow/cts.tcl

# The top's route runs in attempts, since the router's incremental mode can fail there (see its settings).
ROUTE_ATTEMPTS := $(if $(filter cgra_top,$(LEVEL)),flow/route_attempts.sh)
ROUTE_COMMAND = $(if $(ROUTE_ATTEMPTS),sh flow/route_attempts.sh) $(OPENROAD) flow/route.tcl

route: cts
	$(STAGE) $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.log \
	    "flow/route.tcl flow/route_$(LEVEL).tcl $(ROUTE_ATTEMPTS) $(STAGE_SCRIPTS) $(BUILD_DIR)/5_cts.odb" \
	    "" \
	    $(ROUTE_COMMAND)

# The ECO's edits, its detailed route in a session of its own, then Vt swaps on the routed database.
eco: route
	$(STAGE) $(BUILD_DIR)/6_eco_placed.odb $(BUILD_DIR)/6_eco.log \
	    "flow/eco.tcl $(TOP_CLOCK) $(STAGE_SCRIPTS) $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef" \
	    "" \
	    $(OPENROAD) flow/eco.tcl
	$(STAGE) $(BUILD_DIR)/6_eco_routed.odb $(BUILD_DIR)/6_eco_route.log \
	    "flow/eco_route.tcl $(STAGE_SCRIPTS) $(BUILD_DIR)/6_eco_placed.odb" \
	    "" \
	    $(OPENROAD) flow/eco_route.tcl
	$(STAGE) $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/6_eco_vt.log \
	    "flow/eco_vt.tcl $(STAGE_SCRIPTS) $(BUILD_DIR)/6_eco_routed.odb $(BUILD_DIR)/6_eco.spef" \
	    "" \
	    $(OPENROAD) flow/eco_vt.tcl

final: eco
	$(STAGE) $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.log \
	    "flow/final.tcl $(STAGE_SCRIPTS) $(BUILD_DIR)/6_eco.odb" \
	    "" \
	    $(OPENROAD) flow/final.tcl

# GDS
# KLayout streams the final DEF with the kit's layer map; the cells stay instances of the kit's
# layouts, and at the top the tiles are instances of the tile's own GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_LEFS := $(if $(filter cgra_top,$(LEVEL)),build/cgra_tile/cgra_tile.lef)
BLOCK_GDS := $(if $(filter cgra_top,$(LEVEL)),build/cgra_tile/7_final.gds)

gds: final
	$(STAGE) $(BUILD_DIR)/7_final.gds $(BUILD_DIR)/7_final_gds.log \
	    "flow/stream.py $(BUILD_DIR)/7_final.def $(BLOCK_LEFS) $(BLOCK_GDS)" \
	    "" \
	    klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(BUILD_DIR)/7_final.def \
	    -rd gds=$(BUILD_DIR)/7_final.gds -rd top=$(LEVEL) -rd "lefs=$(KIT_LEFS) $(BLOCK_LEFS)" -rd "layouts=$(KIT_GDS) $(BLOCK_GDS)"

# BLOCK VIEWS
# Each Liberty view is written in a session with only its own corner loaded, from the routed
# database and its extracted parasitics.
VIEW_SOURCE ?= 7_final
VIEW_STAGE = $(if $(filter 7_final,$(VIEW_SOURCE)),final,$(if $(filter 5_cts,$(VIEW_SOURCE)),cts,place))

block-views: $(VIEW_STAGE)
	$(STAGE) $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/5_views_lef.log \
	    "flow/abstract.tcl $(COMMON) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lef VIEW_SOURCE=$(VIEW_SOURCE)" \
	    env VIEW=lef CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD_DIR)/$(LEVEL)_ss.lib $(BUILD_DIR)/5_views_ss.log \
	    "flow/abstract.tcl $(COMMON) $(SDC) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lib CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE)" \
	    env VIEW=lib CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD_DIR)/$(LEVEL)_ff.lib $(BUILD_DIR)/5_views_ff.log \
	    "flow/abstract.tcl $(COMMON) $(SDC) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lib CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE)" \
	    env VIEW=lib CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD_DIR)/$(LEVEL)_tt.lib $(BUILD_DIR)/5_views_tt.log \
	    "flow/abstract.tcl $(COMMON) $(SDC) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lib CORNER=TT VIEW_SOURCE=$(VIEW_SOURCE)" \
	    env VIEW=lib CORNER=TT VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl

abstract: block-views

# CHECKS AND REPORTS
CHECK_DB ?= $(BUILD_DIR)/4_place.odb

check-floorplan:
	env CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a placed database with a pin on the wrong edge and a cut chain.
check-floorplan-fault:
	env CHECK_DB=$(CHECK_DB) FAULT_DB=$(BUILD_DIR)/fault_floorplan.odb $(OPENROAD) flow/floorplan_fault.tcl
	if env CHECK_DB=$(BUILD_DIR)/fault_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl; then \
	    echo "floorplan check passed a faulty database"; exit 1; \
	else \
	    echo "floorplan check failed on the faulty database, as it must"; \
	fi

regfile-report:
	env REPORT_DB=$(CHECK_DB) $(OPENROAD) flow/report_regfile.tcl

# The tile through placement without setup repair, then its floorplan and scan check.
ci-flow:
	$(MAKE) LEVEL=cgra_tile SETUP_REPAIR=0 place
	$(MAKE) LEVEL=cgra_tile check-floorplan

early:
	signoff run signoff/$(LEVEL).toml --early $(CHECK_DB)

# The landing checks, as CI runs them.
ci:
	bash tests/ci.sh

# Four-state check that no control output of the top is unknown after reset (Icarus).
XCHECK_ARGS ?=
XCHECK_DESIGN ?= design.json
XCHECK_DIR := build/xcheck

xcheck: $(XCHECK_DESIGN)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s cgra_top_xcheck_tb $(shell jq -r '.files[]' $(XCHECK_DESIGN)) \
	    tb/models/ICGx1_ASAP7_75t_R.sv tb/cgra_top_xcheck_tb.sv
	vvp -n $(XCHECK_DIR)/xcheck.vvp $(XCHECK_ARGS)

# OWN CHECKS
# Each level's final files, and the folder under which the checks write.
# Only these go to the scripts' environment: a derived name such as FLAT_DIR, once exported, would
# reach a sub-make as its environment's value and hold there against the sub-make's own settings.
TILE_BUILD ?= build/cgra_tile
TOP_BUILD ?= build/cgra_top
CHECKS_DIR ?= build
export TILE_BUILD TOP_BUILD CHECKS_DIR

# Scan shift through every chain of each level's final netlist.
scan-shift:
	tclsh tests/scan_shift.tcl cgra_tile
	tclsh tests/scan_shift.tcl cgra_top

# The shift check must fail on a tile netlist with one flop's scan input tied low.
SCAN_FAULT_NETLIST ?= $(CHECKS_DIR)/cgra_tile/fault_scan.v

scan-shift-fault:
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'"'"'b0)/' $(TILE_BUILD)/7_final.v > $(SCAN_FAULT_NETLIST)
	if tclsh tests/scan_shift.tcl cgra_tile $(SCAN_FAULT_NETLIST); then \
	    echo "scan shift check passed a cut chain"; exit 1; \
	else \
	    echo "scan shift check failed on the cut chain, as it must"; \
	fi

# The scan enable held low reaches every scan flop and tile in func and capture mode, the ground on which
# the top's SDC cuts the chains' setup there. One level and mode a session.
SCAN_ENABLE = env TILE_BUILD=$(TILE_BUILD) $(OPENROAD) flow/check_scan_enable.tcl

scan-enable:
	for mode in func capture; do \
	    for level in cgra_tile cgra_top; do \
	        build=$$(test $$level = cgra_tile && echo $(TILE_BUILD) || echo $(TOP_BUILD)); \
	        log=$(CHECKS_DIR)/$$level/scan_enable_$$mode.log; \
	        env LEVEL=$$level BUILD_DIR=$$build MODE=$$mode $(SCAN_ENABLE) > $$log 2>&1; code=$$?; \
	        grep -v '^\[' $$log; test $$code -eq 0 || exit 1; \
	    done; \
	done

# The enable check must fail on a tile with one scan flop's SE pin moved onto its D net.
scan-enable-fault:
	if env LEVEL=cgra_tile BUILD_DIR=$(TILE_BUILD) MODE=capture FAULT_SE=1 $(SCAN_ENABLE); then \
	    echo "scan enable check passed a flop whose SE is not held"; exit 1; \
	else \
	    echo "scan enable check failed on the free SE pin, as it must"; \
	fi

# Flat timing of the top with the tiles' netlists and parasitics, one mode and corner a session.
FLAT_DIR ?= $(CHECKS_DIR)/cgra_top/flat_timing
TILE_SPEF ?= $(TILE_BUILD)/7_final.spef
FLAT_RUNS := $(foreach mode,func shift capture,$(foreach corner,SS FF,$(FLAT_DIR)/$(mode)_$(corner)/figures.txt))
FLAT_INPUTS := $(TILE_BUILD)/7_final.v $(TOP_BUILD)/7_final.v $(TILE_SPEF) $(TOP_BUILD)/7_final.spef \
    flow/flat_timing.tcl flow/platform.tcl constraints/cgra_top.sdc

$(FLAT_DIR)/%/figures.txt: $(FLAT_INPUTS)
	mkdir -p $(FLAT_DIR)
	env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_DIR)/$* TILE_SPEF=$(TILE_SPEF) \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || \
	    { tail -5 $(FLAT_DIR)/$*.log; rm -f $@; exit 1; }

flat-timing: $(FLAT_RUNS)
	tclsh tests/flat_timing.tcl $(FLAT_DIR)

# The flat check must fail when every tile copy's wires have twenty times their resistance.
FLAT_FAULT_DIR ?= $(FLAT_DIR)_fault

flat-timing-fault:
	mkdir -p $(FLAT_FAULT_DIR)
	awk '/^\*RES/ {res = 1} /^\*(CONN|CAP|END)/ {res = 0} res && NF == 4 && $$1 ~ /^[0-9]+$$/ {$$4 = $$4 * 20} {print}' \
	    $(TILE_BUILD)/7_final.spef > $(FLAT_FAULT_DIR)/fault_resistance.spef
	if $(MAKE) flat-timing FLAT_DIR=$(FLAT_FAULT_DIR) TILE_SPEF=$(FLAT_FAULT_DIR)/fault_resistance.spef \
	        > $(FLAT_FAULT_DIR)/check.log 2>&1; then \
	    cat $(FLAT_FAULT_DIR)/check.log; echo "flat timing passed the slowed tiles"; exit 1; \
	fi; \
	cat $(FLAT_FAULT_DIR)/check.log; \
	if grep -q '^FLAT TIMING FAIL' $(FLAT_FAULT_DIR)/check.log && ! grep -q '^FAIL no figures' $(FLAT_FAULT_DIR)/check.log; then \
	    echo "flat timing failed on the slowed tiles, as it must"; \
	else \
	    echo "flat timing stopped on the slowed tiles before judging them"; exit 1; \
	fi

# SLVT share, utilization, and the top's clock at every register from flat timing.
check-targets:
	$(OPENROAD) flow/check_targets.tcl

# The target check must fail on a tile with half of its logic cells swapped to SLVT.
TARGETS_FAULT_DB ?= $(CHECKS_DIR)/cgra_tile/fault_targets.odb

check-targets-fault:
	env FAULT_DB=$(TARGETS_FAULT_DB) $(OPENROAD) flow/targets_fault.tcl
	if env TILE_DB=$(TARGETS_FAULT_DB) $(OPENROAD) flow/check_targets.tcl; then \
	    echo "target check passed a tile over the SLVT cap"; exit 1; \
	else \
	    echo "target check failed on the SLVT-heavy tile, as it must"; \
	fi

own-checks: scan-shift scan-enable flat-timing check-targets

# HAND-OFF VIEWS
# The integrator's views of both levels, from the final databases that 'make top' leaves. Each Liberty
# view is written in a session with only its own corner loaded, and without the SDC's driving cells.
.PHONY: views level-views views-check views-check-fault views-clock
VIEWS_DIR ?= build/views
VIEW_THREADS ?= 2
VIEW_OUT = $(VIEWS_DIR)/$(LEVEL)
VIEW_LOGS = $(VIEWS_DIR)/logs/$(LEVEL)
FINAL = $(BUILD_DIR)/7_final
VIEW_GDS ?= $(FINAL).gds
HANDOFF = env VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEW_THREADS) openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/handoff.tcl
HANDOFF_BLOCKS = $(if $(filter cgra_top,$(LEVEL)),$(addprefix $(TILE_BUILD)/,cgra_tile.lef cgra_tile_ss.lib cgra_tile_ff.lib))
HANDOFF_INPUTS = flow/handoff.tcl $(COMMON) $(FINAL).odb $(HANDOFF_BLOCKS) $(if $(HANDOFF_BLOCKS),$(TILE_BUILD)/cgra_tile_tt.lib)
VIEW_BLOCK_GDS = $(if $(filter cgra_top,$(LEVEL)),$(VIEWS_DIR)/cgra_tile/cgra_tile.gds)

views: top
	$(MAKE) LEVEL=cgra_tile level-views
	$(MAKE) LEVEL=cgra_top level-views

level-views:
	mkdir -p $(VIEW_LOGS)
	$(STAGE) $(VIEW_OUT)/$(LEVEL).gds $(VIEW_LOGS)/gds.log \
	    "flow/handoff_gds.py $(VIEW_GDS) $(VIEW_BLOCK_GDS)" "" \
	    klayout -zz -r flow/handoff_gds.py -rd action=build -rd top=$(LEVEL) -rd gds=$(VIEW_GDS) \
	    -rd out=$(VIEW_OUT)/$(LEVEL).gds $(if $(VIEW_BLOCK_GDS),-rd blocks=cgra_tile=$(VIEW_BLOCK_GDS))
	$(STAGE) $(VIEW_OUT)/$(LEVEL).lef $(VIEW_LOGS)/lef.log "$(HANDOFF_INPUTS)" "VIEW=lef" env VIEW=lef $(HANDOFF)
	$(STAGE) $(VIEW_OUT)/$(LEVEL).v $(VIEW_LOGS)/netlist.log "$(FINAL).v" "" cp $(FINAL).v $(VIEW_OUT)/$(LEVEL).v
	$(STAGE) $(VIEW_OUT)/$(LEVEL)_power.v $(VIEW_LOGS)/netlist_power.log "$(HANDOFF_INPUTS)" "VIEW=netlist" \
	    env VIEW=netlist $(HANDOFF)
	$(STAGE) $(VIEW_OUT)/$(LEVEL).spef $(VIEW_LOGS)/spef.log "$(FINAL).spef" "" cp $(FINAL).spef $(VIEW_OUT)/$(LEVEL).spef
	for corner in SS TT FF; do \
	    $(STAGE) $(VIEW_OUT)/$(LEVEL)_$$(echo $$corner | tr A-Z a-z).lib $(VIEW_LOGS)/lib_$$corner.log \
	        "$(HANDOFF_INPUTS) $(SDC) $(FINAL).spef" "VIEW=lib CORNER=$$corner" env VIEW=lib CORNER=$$corner $(HANDOFF) || exit 1; \
	done
	for mode in func shift capture; do \
	    $(STAGE) $(VIEW_OUT)/$(LEVEL)_$$mode.sdc $(VIEW_LOGS)/sdc_$$mode.log \
	        "$(HANDOFF_INPUTS) $(SDC) /opt/signoff/sdc.tcl $(FINAL).spef" "VIEW=sdc MODE=$$mode" env VIEW=sdc MODE=$$mode $(HANDOFF) || exit 1; \
	done

# Each view read back in the tool that takes it, and each level's models against its routed timing.
views-check:
	tclsh tests/handoff_views.tcl $(VIEWS_DIR)

# The readback must fail on a tile LEF without one pin, and on a tile whose fast model is the slow one.
FAULT_VIEWS = $(VIEWS_DIR)/fault

views-check-fault:
	rm -rf $(FAULT_VIEWS)
	for case in pin corner; do mkdir -p $(FAULT_VIEWS)/$$case && cp -r $(VIEWS_DIR)/cgra_tile $(FAULT_VIEWS)/$$case/ || exit 1; done
	awk '$$1 == "PIN" && $$2 == "north_in[5]" {skip = 1} !skip {print} skip && $$1 == "END" && $$2 == "north_in[5]" {skip = 0}' \
	    $(VIEWS_DIR)/cgra_tile/cgra_tile.lef > $(FAULT_VIEWS)/pin/cgra_tile/cgra_tile.lef
	cp $(VIEWS_DIR)/cgra_tile/cgra_tile_ss.lib $(FAULT_VIEWS)/corner/cgra_tile/cgra_tile_ff.lib
	for case in pin corner; do \
	    if tclsh tests/handoff_views.tcl $(FAULT_VIEWS)/$$case cgra_tile; then \
	        echo "view readback passed the $$case fault"; exit 1; \
	    else \
	        echo "view readback failed on the $$case fault, as it must"; \
	    fi; \
	done

# Clock insertion at every register, the tiles' included, from both levels' netlist and SPEF views.
views-clock:
	mkdir -p $(VIEWS_DIR)/logs
	for corner in SS FF; do \
	    env CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/handoff_clock.tcl \
	        > $(VIEWS_DIR)/logs/clock_$$corner.log 2>&1 || { tail -5 $(VIEWS_DIR)/logs/clock_$$corner.log; exit 1; }; \
	    grep '^clock ' $(VIEWS_DIR)/logs/clock_$$corner.log; \
	done

# SIGN-OFF
# The tile's sign-off runs while the top is built. The top's sign-off then runs in a make of its own beside
# the own checks: under one jobserver the flat timing runs took every slot and the sign-off waited for
# them. -j 2 keeps the flat timing runs to two at a time, about 8 GB each.
.PHONY: signoff-tile signoff-top checks
TILE_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 8

signoff-tile: tile
	signoff run signoff/cgra_tile.toml -j $(TILE_SIGNOFF_CORES) --out build/signoff/cgra_tile

signoff-top: views
	signoff run signoff/cgra_top.toml -j $(TOP_SIGNOFF_CORES) --out build/signoff/cgra_top

signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-tile views || status=1; \
	$(MAKE) -k signoff-top & top=$$!; \
	$(MAKE) -k checks || status=1; \
	wait $$top || status=1; \
	exit $$status

# OWN CHECKS WITH THEIR FAULT CASES
# $(call fault_case,TARGET,PATTERN[,PATTERN]): the fault case must end in success and its log must hold the
# check's own verdict on the fault, so that a tool stopping on the faulty input fails the case.
FAULT_LOGS := $(CHECKS_DIR)/fault_logs
fault_case = { $(MAKE) $(1) > $(FAULT_LOGS)/$(1).log 2>&1; code=$$?; cat $(FAULT_LOGS)/$(1).log; \
    test $$code -eq 0 && grep -q '$(2)' $(FAULT_LOGS)/$(1).log $(if $(3),&& grep -q '$(3)' $(FAULT_LOGS)/$(1).log) || \
    { echo "$(1): no fault found by the check itself, see $(FAULT_LOGS)/$(1).log"; false; }; }

# check-targets reads the flat timing's figures, so it starts only once they are written.
checks: views
	mkdir -p $(FAULT_LOGS) $(CHECKS_DIR)/cgra_tile $(CHECKS_DIR)/cgra_top
	status=0; \
	$(MAKE) -k -j2 scan-shift scan-enable flat-timing views-check || status=1; \
	$(MAKE) check-targets || status=1; \
	$(call fault_case,scan-shift-fault,SCAN SHIFT FAIL,FAIL chain) || status=1; \
	$(call fault_case,scan-enable-fault,^SCAN ENABLE FAIL,is X in capture mode) || status=1; \
	$(call fault_case,flat-timing-fault,^FLAT TIMING FAIL) || status=1; \
	$(call fault_case,check-targets-fault,^FAIL cgra_tile has .* SLVT cells) || status=1; \
	$(call fault_case,views-check-fault,pin north_in\[5\] of the database is not in the LEF,cgra_tile_ff.lib is characterised at) \
	    || status=1; \
	exit $$status

# BUMPS
# signoff/cgra_top_power.toml is generated from the top's grid and committed; rerun after a grid change.
power-sources:
	env BUILD_DIR=build/cgra_top $(OPENROAD) flow/power_sources.tcl

# PICTURES
PICTURE_LEFS = $(KIT_LEFS) $(if $(filter cgra_top,$(LEVEL)),build/cgra_tile/cgra_tile.lef)

pictures:
	$(MAKE) LEVEL=cgra_tile picture-files
	$(MAKE) LEVEL=cgra_top picture-files

picture-files:
	echo 'read_db $(BUILD_DIR)/4_place.odb; write_def $(BUILD_DIR)/4_place.def' > $(BUILD_DIR)/picture_def.tcl
	$(OPENROAD) $(BUILD_DIR)/picture_def.tcl
	for stage in 4_place 7_final; do \
	    klayout -zz -r flow/picture.py -rd def=$(BUILD_DIR)/$$stage.def -rd png=$(BUILD_DIR)/$$stage.png \
	        -rd lefs="$(PICTURE_LEFS)" || exit 1; \
	done

# The top's floorplan: tile outlines, the strip's units in colours, pins and the clock trunk.
PLAN_DB ?= build/cgra_top/7_final.odb
plan-picture:
	openroad -python -no_splash -exit flow/picture_shapes.py $(PLAN_DB) build/cgra_top/plan_shapes.txt
	klayout -zz -r flow/picture_plan.py -rd shapes=build/cgra_top/plan_shapes.txt -rd png=build/cgra_top/plan.png -rd size=600

clean:
	rm -rf $(BUILD_DIR)/*
