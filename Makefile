# Redstart-CORR implementation flow

LEVEL ?= corr_tile
THREADS ?= 4

export LEVEL THREADS
export FLOW_DIR = flow
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

include $(FLOW_DIR)/$(LEVEL)/config.mk

export BUILD = build/$(LEVEL)

# Kit views, read where they lie
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SET_RC = $(PLATFORM_DIR)/setRC.tcl

# Synthesis
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_PF = 0.010
export TMPDIR = /tmp

DESIGN_JSON = designs/$(LEVEL).json
export RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(DEFAULT_RTL_FILES))

# Routing and constraints
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export FUNC_SDC = constraints/$(LEVEL).func.sdc

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS)

COMMON = $(FLOW_DIR)/common
STAGE_COMMON = $(COMMON)/platform.tcl $(wildcard $(FLOW_DIR)/$(LEVEL)/platform.tcl)

# A level's own copy of a stage script takes the common one's place. The top
# has its own, which read the tile and SRAM views.
stage = $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/$(1)) $(COMMON)/$(1))

# Each stage's settings land in a file that changes only with them, so make
# restarts from the stage whose settings moved.
SYNTH_VARS = TOP RTL_FILES CLOCK_PERIOD DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_PF
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PIN_LAYER PIN_SIDES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET
PDN_VARS = PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET
PLACE_VARS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

define stage_vars
$(BUILD)/vars/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach v,$(2),$$(v)=$$($$(v)))' | cmp -s - $$@ || echo '$$(foreach v,$(2),$$(v)=$$($$(v)))' > $$@
endef
$(eval $(call stage_vars,synth,$(SYNTH_VARS)))
$(eval $(call stage_vars,floorplan,$(FLOORPLAN_VARS)))
$(eval $(call stage_vars,pdn,$(PDN_VARS)))
$(eval $(call stage_vars,place,$(PLACE_VARS)))

.PHONY: all synth scan floorplan pdn global_place place report picture ci-flow \
  check-floorplan check-floorplan-selftest clean-level FORCE
FORCE:

all: place report picture

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global_place.odb
place: $(BUILD)/4_place.odb
report: $(BUILD)/4_place.timing.rpt
picture: runs/$(LEVEL)_place.png

# CI runs the tile to global placement and holds it to the floorplan targets
ci-flow:
	$(MAKE) LEVEL=corr_tile global_place
	$(MAKE) LEVEL=corr_tile check-floorplan CHECK_DB=build/corr_tile/4_1_global_place.odb

$(BUILD)/1_synth.v: $(call stage,synth.tcl) $(COMMON)/abc_delay.script $(COMMON)/remove_buffers.v \
    $(RTL_FILES) $(wildcard $(DESIGN_JSON)) $(BUILD)/vars/synth.txt
	@mkdir -p $(@D)
	yosys -c $(call stage,synth.tcl) > $(BUILD)/1_synth.log 2>&1 || (tail -20 $(BUILD)/1_synth.log; exit 1)
	@grep -E "^ +[0-9]+ +[0-9.E+-]* *cells$$|Chip area" $(BUILD)/1_synth.stat.rpt || true

$(BUILD)/2_1_scan.odb: $(BUILD)/1_synth.v $(call stage,scan.tcl) $(STAGE_COMMON)
	$(OPENROAD) $(call stage,scan.tcl) > $(BUILD)/2_1_scan.log 2>&1 || (tail -20 $(BUILD)/2_1_scan.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_scan.odb $(call stage,floorplan.py) $(FLOW_DIR)/$(LEVEL)/pins.py \
    $(BUILD)/vars/floorplan.txt
	$(OPENROAD_PYTHON) $(call stage,floorplan.py) > $(BUILD)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/2_floorplan.log; exit 1)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(COMMON)/pdn.tcl $(FLOW_DIR)/$(LEVEL)/pdn.tcl \
    $(STAGE_COMMON) $(BUILD)/vars/pdn.txt
	$(OPENROAD) $(COMMON)/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || (tail -20 $(BUILD)/3_pdn.log; exit 1)

$(BUILD)/4_1_global_place.odb: $(BUILD)/3_pdn.odb $(call stage,global_place.tcl) $(FUNC_SDC) \
    $(STAGE_COMMON) $(BUILD)/vars/place.txt
	$(OPENROAD) $(call stage,global_place.tcl) > $(BUILD)/4_1_global_place.log 2>&1 || (tail -20 $(BUILD)/4_1_global_place.log; exit 1)

$(BUILD)/4_place.odb: $(BUILD)/4_1_global_place.odb $(call stage,detail_place.tcl) $(FUNC_SDC) $(STAGE_COMMON)
	$(OPENROAD) $(call stage,detail_place.tcl) > $(BUILD)/4_place.log 2>&1 || (tail -20 $(BUILD)/4_place.log; exit 1)

$(BUILD)/4_place.timing.rpt: $(BUILD)/4_place.odb $(call stage,report_timing.tcl) $(FUNC_SDC) $(STAGE_COMMON)
	$(OPENROAD) $(call stage,report_timing.tcl) > $(BUILD)/4_place.report.log 2>&1 || (tail -20 $(BUILD)/4_place.report.log; exit 1)
	@sed -n '/^Summary/,/^$$/p' $@

# The picture is drawn by KLayout, which needs no display
PYTHON_EXE ?= python3
runs/$(LEVEL)_place.png: $(BUILD)/4_place.odb $(call stage,picture_cells.py) $(call stage,picture.py)
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) $(call stage,picture_cells.py) $< $(BUILD)/4_place.cells.tsv > $(BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture.log; exit 1)
	$(PYTHON_EXE) $(call stage,picture.py) $(BUILD)/4_place.cells.tsv $@ >> $(BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture.log; exit 1)
	@ls -l $@

# Tile views for the top, from the placed tile, one corner a session
TILE_VIEW_DB ?= build/corr_tile/4_place.odb
TILE_VIEW_DIR = build/corr_tile/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: views
views: $(TILE_VIEW_DIR)/corr_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/corr_tile_$(corner).lib)

$(TILE_VIEW_DIR)/corr_tile.lef: $(TILE_VIEW_DB) $(COMMON)/write_views.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_DIR=$(@D) VIEW_TOP=corr_tile $(OPENROAD) $(COMMON)/write_views.tcl \
	  > $(@D)/corr_tile.lef.log 2>&1 || (tail -20 $(@D)/corr_tile.lef.log; exit 1)

$(TILE_VIEW_DIR)/corr_tile_%.lib: $(TILE_VIEW_DB) $(COMMON)/write_views.tcl constraints/corr_tile.func.sdc
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_DIR=$(@D) VIEW_TOP=corr_tile VIEW_CORNER=$* VIEW_SDC=constraints/corr_tile.func.sdc \
	  $(OPENROAD) $(COMMON)/write_views.tcl > $(@D)/corr_tile_$*.log 2>&1 || (tail -20 $(@D)/corr_tile_$*.log; exit 1)

# The top reads the tile's and the SRAMs' views from synthesis on, and its
# synthesis script wraps the common one
$(BUILD)/1_synth.v: $(COMMON)/synth.tcl $(MACRO_VIEWS)
$(BUILD)/2_1_scan.odb: $(MACRO_VIEWS)

# Floorplan and scan targets
CHECK_DB ?= $(BUILD)/4_place.odb
check-floorplan:
	$(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py $(CHECK_DB)

# A pin moved to the north edge must fail the check
check-floorplan-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/selftest
	$(OPENROAD_PYTHON) $(COMMON)/move_pin.py $< $(BUILD)/selftest/moved_pin.odb
	@if $(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py $(BUILD)/selftest/moved_pin.odb \
	    > $(BUILD)/selftest/check.log 2>&1; then \
	  echo "selftest: the check passed a database with a moved pin"; exit 1; \
	fi
	@grep 'FAIL pin_sides' $(BUILD)/selftest/check.log
	@echo "selftest: the moved pin was caught"

clean-level:
	rm -rf $(BUILD)
