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
.PHONY: ci xcheck signoff power-sources pictures picture-files plan-picture scan-shift scan-shift-fault flat-timing flat-timing-fault check-targets check-targets-fault own-checks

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

route: cts
	$(STAGE) $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.log \
	    "flow/route.tcl $(STAGE_SCRIPTS) $(BUILD_DIR)/5_cts.odb" \
	    "" \
	    $(OPENROAD) flow/route.tcl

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
# CI passes XCHECK_DESIGN=build/eco/design.json, so that the check reads the patched RTL that 1.1 ships.
XCHECK_ARGS ?=
XCHECK_DESIGN ?= design.json
XCHECK_DIR := build/xcheck

xcheck: $(XCHECK_DESIGN)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s cgra_top_xcheck_tb $(shell jq -r '.files[]' $(XCHECK_DESIGN)) \
	    tb/models/ICGx1_ASAP7_75t_R.sv tb/cgra_top_xcheck_tb.sv
	vvp -n $(XCHECK_DIR)/xcheck.vvp $(XCHECK_ARGS)

# OWN CHECKS
# Each level's final files, and the folder under which the checks write. Release 1.1 moves all three.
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

own-checks: scan-shift flat-timing check-targets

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
# Release 1.1: v1.0's databases are built and the tile takes the ECO beside the top's build. The tile's
# ECO configuration is signed off while the top is still building; the top's follows, since it reads
# the tile's report. The own checks run on the ECO'd netlists and views beside the top's sign-off, once
# the top's views are written. The top's sign-off runs in a make of its own: under one -j 3 jobserver the
# own checks' flat timing runs took every slot and the sign-off waited for them (run r19). -j 2 keeps the
# flat timing runs to two at a time, about 8 GB each.
# v1.0's sign-off stays runnable as signoff-1.0.
.PHONY: signoff-tile signoff-top signoff-1.0 signoff-tile-eco signoff-top-eco
TILE_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 8

signoff-tile-eco: eco-tile
	signoff run signoff/cgra_tile_eco.toml -j $(TILE_SIGNOFF_CORES) --out build/signoff/cgra_tile_eco

signoff-top-eco: eco-top eco-views
	signoff run signoff/cgra_top_eco.toml -j $(TOP_SIGNOFF_CORES) --out build/signoff/cgra_top_eco

signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-tile-eco top || status=1; \
	$(MAKE) eco-top eco-views || status=1; \
	$(MAKE) -k signoff-top-eco & top=$$!; \
	$(MAKE) -k -j2 eco-own-checks eco-views-check || status=1; \
	wait $$top || status=1; \
	exit $$status

signoff-tile: tile
	signoff run signoff/cgra_tile.toml -j $(TILE_SIGNOFF_CORES)

signoff-top: views
	signoff run signoff/cgra_top.toml -j $(TOP_SIGNOFF_CORES)

signoff-1.0:
	status=0; \
	$(MAKE) -k -j2 signoff-tile signoff-top || status=1; \
	$(MAKE) -k own-checks views-check || status=1; \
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

# RELEASE 1.1: FUNCTIONAL ECO OF THE TILE
# v1.0's routed tile is the start. The patches in eco/ are applied to a copy of the tree, the copy is
# synthesized, and the tile's database takes the difference as a scripted stage: the changed registers'
# fan-in cones, new registers stitched into the chains, dead gates removed, the new cells placed with
# every other cell locked, and the changed nets routed again. The top keeps its database and takes the
# new tile's views and layout.
.PHONY: eco-tree eco-synth eco-tile eco-tile-stages eco-top eco-picture
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_TILE := $(ECO_DIR)/cgra_tile
ECO_TOP := $(ECO_DIR)/cgra_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE_SOURCES = $(shell git ls-files rtl tb model designs design.json flow constraints)
ECO_TILE_SCRIPTS := eco/tile_patch.tcl eco/tile_route.tcl eco/tile_eco.sh $(COMMON) flow/scan.tcl flow/report_regfile.tcl constraints/cgra_tile.sdc

eco-tree:
	$(STAGE) $(ECO_DIR)/tree.stamp $(ECO_DIR)/tree.log "eco/tree.sh eco/design_json.py $(ECO_PATCHES) $(ECO_TREE_SOURCES)" "" \
	    sh eco/tree.sh $(ECO_TREE) $(ECO_DIR)

eco-synth: eco-tree
	$(STAGE) $(ECO_TILE)/1_synth.v $(ECO_TILE)/1_synth.log "$(ECO_DIR)/tree.stamp" \
	    "SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)" \
	    sh -c "cd $(ECO_TREE) && env LEVEL=cgra_tile BUILD_DIR=$(abspath $(ECO_TILE)) RF_ENTRIES= TMPDIR=/tmp yosys -c flow/synth.tcl"

# The start is the tile's database before fill, as v1.0's final stage takes it.
eco-tile: eco-synth tile
	$(STAGE) $(ECO_TILE)/6_start.odb $(ECO_TILE)/6_start.log "eco/tile_start.tcl build/cgra_tile/6_eco.odb build/cgra_tile/6_eco.spef" "" \
	    env LEVEL=cgra_tile BUILD_DIR=$(ECO_TILE) THREADS=$(TILE_THREADS) openroad -no_init -no_splash -exit eco/tile_start.tcl
	$(STAGE) $(ECO_TILE)/patch.json $(ECO_TILE)/patch.log "eco/netlist_patch.py flow/platform.tcl $(ECO_TILE)/6_start.v $(ECO_TILE)/1_synth.v" "" \
	    python3 eco/netlist_patch.py --old $(ECO_TILE)/6_start.v --new $(ECO_TILE)/1_synth.v --scratch $(ECO_TILE) --out $(ECO_TILE)/patch.json
	$(STAGE) $(ECO_TILE)/6_route.odb $(ECO_TILE)/6_eco_tile.log \
	    "$(ECO_TILE_SCRIPTS) $(ECO_TILE)/patch.json $(ECO_TILE)/6_start.odb $(ECO_TILE)/6_start.spef" "THREADS=$(TILE_THREADS)" \
	    env LEVEL=cgra_tile BUILD_DIR=$(ECO_TILE) THREADS=$(TILE_THREADS) sh eco/tile_eco.sh
	$(MAKE) LEVEL=cgra_tile BUILD_DIR=$(ECO_TILE) THREADS=$(TILE_THREADS) eco-tile-stages

# v1.0's stages after its timing ECO: Vt swaps, fill, GDS and views, after the clock tree's cells are given
# their start cells back. v1.0's timing ECO itself is left out; the patch's own route is the routed database.
eco-tile-stages:
	$(STAGE) $(BUILD_DIR)/6_eco_routed.odb $(BUILD_DIR)/6_eco_clock.log \
	    "eco/tile_clock_restore.tcl $(COMMON) $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_start.v" "" \
	    $(OPENROAD) eco/tile_clock_restore.tcl
	$(STAGE) $(BUILD_DIR)/6_eco.spef $(BUILD_DIR)/6_eco_spef.log "$(BUILD_DIR)/6_route.spef" "" \
	    cp $(BUILD_DIR)/6_route.spef $(BUILD_DIR)/6_eco.spef
	$(STAGE) $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/6_eco_vt.log \
	    "flow/eco_vt.tcl $(STAGE_SCRIPTS) $(BUILD_DIR)/6_eco_routed.odb $(BUILD_DIR)/6_eco.spef" "" $(OPENROAD) flow/eco_vt.tcl
	$(STAGE) $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.log \
	    "flow/final.tcl $(STAGE_SCRIPTS) $(BUILD_DIR)/6_eco.odb" "" $(OPENROAD) flow/final.tcl
	$(STAGE) $(BUILD_DIR)/7_final.gds $(BUILD_DIR)/7_final_gds.log "flow/stream.py $(BUILD_DIR)/7_final.def" "" \
	    klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(BUILD_DIR)/7_final.def \
	    -rd gds=$(BUILD_DIR)/7_final.gds -rd top=cgra_tile -rd "lefs=$(KIT_LEFS)" -rd "layouts=$(KIT_GDS)"
	for view in lef:SS lib:SS lib:FF lib:TT; do \
	    kind=$${view%%:*}; corner=$${view##*:}; \
	    out=$(BUILD_DIR)/cgra_tile$$( [ $$kind = lef ] && echo .lef || echo _$$(echo $$corner | tr A-Z a-z).lib ); \
	    $(STAGE) $$out $(BUILD_DIR)/5_views_$${kind}_$${corner}.log "flow/abstract.tcl $(COMMON) $(SDC) $(BUILD_DIR)/7_final.odb" \
	        "VIEW=$$kind CORNER=$$corner VIEW_SOURCE=7_final" \
	        env VIEW=$$kind CORNER=$$corner VIEW_SOURCE=7_final $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

# The routed tile with the ECO's new, resized and swapped cells drawn solid red.
eco-picture:
	env BUILD_DIR=$(ECO_TILE) openroad -no_init -no_splash -exit eco/picture_marks.tcl
	klayout -zz -r flow/picture.py -rd def=$(ECO_TILE)/7_final.def -rd png=$(ECO_TILE)/7_final_eco.png \
	    -rd "lefs=$(KIT_LEFS)" -rd marks=$(ECO_TILE)/eco_marks.txt

# The top's layout and netlist stay v1.0's; its GDS is streamed again with the new tile's layout, and its
# database is v1.0's with the tile instances on the new tile's abstract.
eco-top: eco-tile top
	mkdir -p $(ECO_TOP)
	$(STAGE) $(ECO_TOP)/7_final.gds $(ECO_TOP)/7_final_gds.log \
	    "flow/stream.py build/cgra_top/7_final.def $(ECO_TILE)/cgra_tile.lef $(ECO_TILE)/7_final.gds" "" \
	    klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=build/cgra_top/7_final.def \
	    -rd gds=$(ECO_TOP)/7_final.gds -rd top=cgra_top -rd "lefs=$(KIT_LEFS) $(ECO_TILE)/cgra_tile.lef" \
	    -rd "layouts=$(KIT_GDS) $(ECO_TILE)/7_final.gds"
	$(STAGE) $(ECO_TOP)/7_final.odb $(ECO_TOP)/7_final_odb.log "eco/top_db.tcl build/cgra_top/7_final.odb $(ECO_TILE)/cgra_tile.lef" "" \
	    env ECO_TILE=$(ECO_TILE) ECO_TOP=$(ECO_TOP) openroad -no_init -no_splash -exit eco/top_db.tcl

# Own checks, views and their fail-once cases on the ECO'd tile and the top that holds it.
include eco/checks.mk
