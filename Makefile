LEVEL ?= cgra_tile
THREADS ?= 4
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

.PHONY: all tile top synth floorplan pdn place cts abstract views check-floorplan check-floorplan-fault regfile-report ci-flow early clean

all: top

# LEVELS
tile:
	$(MAKE) LEVEL=cgra_tile place views

top: tile
	$(MAKE) LEVEL=cgra_top place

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
	    "flow/place.tcl flow/scan.tcl $(COMMON) $(SDC) $(BUILD_DIR)/3_pdn.odb $(BLOCK_VIEWS)" \
	    "PLACE_DENSITY=$(PLACE_DENSITY) SETUP_REPAIR=$(SETUP_REPAIR)" \
	    $(OPENROAD) flow/place.tcl

cts: place
	$(STAGE) $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/5_cts.log \
	    "flow/cts.tcl $(COMMON) $(SDC) $(BUILD_DIR)/4_place.odb $(BLOCK_VIEWS)" \
	    "" \
	    $(OPENROAD) flow/cts.tcl

# BLOCK VIEWS
# Each Liberty view is written in a session with only its own corner loaded.
VIEW_SOURCE ?= 4_place

views: $(if $(filter 5_cts,$(VIEW_SOURCE)),cts,place)
	$(STAGE) $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/5_views_lef.log \
	    "flow/abstract.tcl $(COMMON) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lef" \
	    env VIEW=lef CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD_DIR)/$(LEVEL)_ss.lib $(BUILD_DIR)/5_views_ss.log \
	    "flow/abstract.tcl $(COMMON) $(SDC) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lib CORNER=SS" \
	    env VIEW=lib CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD_DIR)/$(LEVEL)_ff.lib $(BUILD_DIR)/5_views_ff.log \
	    "flow/abstract.tcl $(COMMON) $(SDC) $(BUILD_DIR)/$(VIEW_SOURCE).odb" "VIEW=lib CORNER=FF" \
	    env VIEW=lib CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl

abstract: views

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

clean:
	rm -rf $(BUILD_DIR)/*
