# Redstart-CORR implementation flow

LEVEL ?= corr_tile

# Placement, routing and repair repeat exactly only at one thread count, so
# every stage runs on four whatever the caller asks
override THREADS := 4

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
export KIT_SET_RC = $(PLATFORM_DIR)/setRC.tcl
export SET_RC = $(FLOW_DIR)/common/set_rc.tcl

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
STAGE_COMMON = $(COMMON)/platform.tcl $(COMMON)/set_rc.tcl $(BUILD)/vars/platform.txt

# A level's own copy of a stage script takes the common one's place. The
# other stages are common, and a level differs in their settings or in a file
# of its own that the common script sources.
stage = $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/$(1)) $(COMMON)/$(1))
$(BUILD)/4_2_stitch.odb: $(FLOW_DIR)/$(LEVEL)/scan_order.tcl

# Each stage's settings land in a file that changes only with them, so make
# restarts from the stage whose settings moved.
PLATFORM_VARS = SLOW_LIB FAST_LIB MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS
SYNTH_VARS = TOP RTL_FILES CLOCK_PERIOD DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_PF HARDENED_RTL MACRO_SLOW_LIBS
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_SIZE PIN_LAYER PIN_SIDES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET
PDN_VARS = PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET
PLACE_VARS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROOT_CLOCK_GATES HARDENED_MACROS
SPARE_VARS = SPARE_REACH SPARE_PREFIX
STITCH_VARS = SCAN_BAND_ROWS SCAN_CLOCKS HARDENED_MACROS
CTS_VARS = CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BALANCE_CELL CTS_BALANCE_STEP \
  SETUP_MARGIN HOLD_MARGIN DONT_USE_CELLS
GRT_VARS = GRT_BOTTOM_LAYER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_ABOVE ANTENNA_MARGIN HOLD_MARGIN
ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DROUTE_END_ITER ANTENNA_MARGIN
FINAL_VARS = FILL_CELLS

define stage_vars
$(BUILD)/vars/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach v,$(2),$$(v)=$$($$(v)))' | cmp -s - $$@ || echo '$$(foreach v,$(2),$$(v)=$$($$(v)))' > $$@
endef
$(eval $(call stage_vars,platform,$(PLATFORM_VARS)))
$(eval $(call stage_vars,synth,$(SYNTH_VARS)))
$(eval $(call stage_vars,floorplan,$(FLOORPLAN_VARS)))
$(eval $(call stage_vars,pdn,$(PDN_VARS)))
$(eval $(call stage_vars,place,$(PLACE_VARS)))
$(eval $(call stage_vars,spares,$(SPARE_VARS)))
$(eval $(call stage_vars,stitch,$(STITCH_VARS)))
$(eval $(call stage_vars,cts,$(CTS_VARS)))
$(eval $(call stage_vars,grt,$(GRT_VARS)))
$(eval $(call stage_vars,route,$(ROUTE_VARS)))
$(eval $(call stage_vars,final,$(FINAL_VARS)))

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

$(BUILD)/4_1_global_place.odb: $(BUILD)/3_pdn.odb $(call stage,global_place.tcl) $(COMMON)/check_constraints.tcl $(FUNC_SDC) \
    $(STAGE_COMMON) $(BUILD)/vars/place.txt
	$(OPENROAD) $(call stage,global_place.tcl) > $(BUILD)/4_1_global_place.log 2>&1 || (tail -20 $(BUILD)/4_1_global_place.log; exit 1)

# Spare groups are added after global placement and legalized with the rest
# (common/spares.tcl). Every register lies within SPARE_REACH of a group,
# 25 um less than the spare check allows, to leave room for legalization and
# later repair.
$(BUILD)/4_place.odb: $(BUILD)/4_1_global_place.odb $(call stage,detail_place.tcl) $(COMMON)/spares.tcl $(FUNC_SDC) \
    $(STAGE_COMMON) $(BUILD)/vars/spares.txt
	$(OPENROAD) $(call stage,detail_place.tcl) > $(BUILD)/4_place.log 2>&1 || (tail -20 $(BUILD)/4_place.log; exit 1)
	@grep '^spares:' $(BUILD)/4_place.log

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

# Stages after placement: scan chains, clock tree, routing and the final files
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Capacitance scale of each flow corner's parasitics (max RC at slow, min RC
# at fast), as sign-off's corners take them
export RC_CORNER_SCALE = slow 1.12 fast 0.88
RC_CORNER_FILES = $(1).spef $(1).slow.spef $(1).fast.spef
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: stitch cts cts-report global_route route final final-report gds final-picture scan-sim scan-sim-fault
stitch: $(BUILD)/4_2_stitch.odb
cts: $(BUILD)/5_1_cts.odb
cts-report: $(BUILD)/5_1_cts.clock.rpt
global_route: $(BUILD)/5_2_global_route.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb final-report
final-report: $(BUILD)/6_final.timing.rpt $(BUILD)/6_final.clock.rpt
gds: $(BUILD)/6_final.gds
final-picture: runs/$(LEVEL)_final.png

$(BUILD)/4_2_stitch.odb: $(BUILD)/4_place.odb $(call stage,stitch.tcl) $(FUNC_SDC) $(STAGE_COMMON) $(BUILD)/vars/stitch.txt
	$(OPENROAD) $(call stage,stitch.tcl) > $(BUILD)/4_2_stitch.log 2>&1 || (tail -20 $(BUILD)/4_2_stitch.log; exit 1)
	@grep '^chain' $(BUILD)/4_2_stitch.log

$(BUILD)/5_1_cts.odb: $(BUILD)/4_2_stitch.odb $(call stage,cts.tcl) $(COMMON)/slack.tcl $(COMMON)/inner_sinks.tcl $(FUNC_SDC) $(STAGE_COMMON) \
    $(BUILD)/vars/cts.txt
	$(OPENROAD) $(call stage,cts.tcl) > $(BUILD)/5_1_cts.log 2>&1 || (tail -20 $(BUILD)/5_1_cts.log; exit 1)
	@grep -E '^(after|global)' $(BUILD)/5_1_cts.log

# Clock arrival at the registers, one corner a session
$(BUILD)/%.clock.rpt: $(BUILD)/%.odb $(call stage,report_clock.tcl) $(FUNC_SDC)
	@rm -f $@
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_STAGE=$* CLOCK_CORNER=$$corner $(if $(filter 6_final,$*),CLOCK_SPEF=$(BUILD)/6_final.spef) \
	    $(OPENROAD) $(call stage,report_clock.tcl) > $(BUILD)/$*.clock.log 2>&1 || (tail -20 $(BUILD)/$*.clock.log; exit 1); \
	  grep '^clock' $(BUILD)/$*.clock.log >> $@; \
	done
	@cat $@

$(BUILD)/5_2_global_route.odb: $(BUILD)/5_1_cts.odb $(call stage,global_route.tcl) $(COMMON)/slack.tcl $(FUNC_SDC) \
    $(STAGE_COMMON) $(BUILD)/vars/grt.txt
	$(OPENROAD) $(call stage,global_route.tcl) > $(BUILD)/5_2_global_route.log 2>&1 || (tail -20 $(BUILD)/5_2_global_route.log; exit 1)
	@grep -E '^(after|global)|Total  ' $(BUILD)/5_2_global_route.log

$(BUILD)/5_route.odb: $(BUILD)/5_2_global_route.odb $(call stage,detail_route.tcl) $(STAGE_COMMON) $(BUILD)/vars/route.txt
	$(OPENROAD) $(call stage,detail_route.tcl) > $(BUILD)/5_route.log 2>&1 || (tail -20 $(BUILD)/5_route.log; exit 1)
	@grep -E 'DRT-0199|ANT-000' $(BUILD)/5_route.log | tail -3

# A level with an ECO stage after routing names it in FINAL_SOURCE
export FINAL_SOURCE ?= 5_route
$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_SOURCE).odb $(call stage,final.tcl) $(COMMON)/rc_corners.tcl $(STAGE_COMMON) $(BUILD)/vars/final.txt
	$(OPENROAD) $(call stage,final.tcl) > $(BUILD)/6_final.log 2>&1 || (tail -20 $(BUILD)/6_final.log; exit 1)
$(BUILD)/6_final.def $(BUILD)/6_final.v $(call RC_CORNER_FILES,$(BUILD)/6_final): $(BUILD)/6_final.odb

# Spare cells of the final layout, with their places and groups, for a
# metal-only change after the hand-off
$(BUILD)/6_final.spares.tsv: $(BUILD)/6_final.odb $(COMMON)/spare_table.py
	$(OPENROAD_PYTHON) $(COMMON)/spare_table.py $< $@ $(SPARE_PREFIX) > $(BUILD)/6_final.spares.log 2>&1 \
	  || (tail -20 $(BUILD)/6_final.spares.log; exit 1)
	@tail -1 $(BUILD)/6_final.spares.log

$(BUILD)/6_final.timing.rpt: $(BUILD)/6_final.odb $(call stage,report_timing.tcl) $(FUNC_SDC) $(STAGE_COMMON)
	REPORT_STAGE=6_final REPORT_SPEF=$(BUILD)/6_final.spef $(OPENROAD) $(call stage,report_timing.tcl) \
	  > $(BUILD)/6_final.report.log 2>&1 || (tail -20 $(BUILD)/6_final.report.log; exit 1)
	@sed -n '/^Summary/,/^$$/p' $@

# KLayout finds the LEFs that a .lyt names from the DEF's folder, so the
# technology file is made for that folder. A level's macros (MACRO_LEFS,
# MACRO_GDS) come in with the kit's cells. A hardened block (BLOCK_GDS) is
# left empty by the stream (STREAM_EMPTY_CELLS) and then filled from its own
# GDS, whose copies of the kit's cells take the place of the stream's. The
# DEF's blockages have no layer in the map and are dropped, as they should.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(MACRO_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt $(MACRO_GDS) $(BLOCK_GDS) $(if $(BLOCK_GDS),$(COMMON)/merge_blocks.py)
	GDS_ALLOW_EMPTY='$(STREAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_final.gds.log 2>&1 || (tail -20 $(BUILD)/6_final.gds.log; exit 1)
	@if grep -i 'warn\|error' $(BUILD)/6_final.gds.log | grep -v "Matches GDS_ALLOW_EMPTY\|purpose '\?BL\(K\|OCKAGE\)'\? - layer is ignored"; then \
	  echo "stream warnings, see $(BUILD)/6_final.gds.log"; exit 1; fi
	$(if $(BLOCK_GDS),$(PYTHON_EXE) $(COMMON)/merge_blocks.py $@ $(BLOCK_GDS) >> $(BUILD)/6_final.gds.log 2>&1 \
	  || (tail -20 $(BUILD)/6_final.gds.log; rm -f $@; exit 1))
	@ls -l $@

runs/$(LEVEL)_final.png: $(BUILD)/6_final.gds $(COMMON)/picture_layout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(COMMON)/picture_layout.py $< $@ > $(BUILD)/picture_final.log 2>&1 || (tail -20 $(BUILD)/picture_final.log; exit 1)
	@ls -l $@

# Clock tree over the floorplan, from the routed database before any ECO
# unless CLOCK_PICTURE_DB names another. It is drawn again on every call,
# because the database is a setting and not a prerequisite.
CLOCK_PICTURE_DB ?= $(BUILD)/5_route.odb
CLOCK_PICTURE ?= runs/$(LEVEL)_clock_tree.png
CLOCK_PICTURE_PORTS ?= clk
.PHONY: clock-picture
clock-picture:
	@mkdir -p $(dir $(CLOCK_PICTURE))
	$(OPENROAD_PYTHON) $(COMMON)/picture_clock_dump.py $(CLOCK_PICTURE_DB) $(BUILD)/clock_tree.tsv $(CLOCK_PICTURE_PORTS) \
	  > $(BUILD)/clock_picture.log 2>&1 || (tail -20 $(BUILD)/clock_picture.log; exit 1)
	$(PYTHON_EXE) $(COMMON)/picture_clock.py $(BUILD)/clock_tree.tsv $(CLOCK_PICTURE) >> $(BUILD)/clock_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/clock_picture.log; exit 1)
	@grep '^clock ' $(BUILD)/clock_picture.log
	@ls -l $(CLOCK_PICTURE)

# Scan shift test of the final netlist in Verilator, with cells from the
# kit's typical Liberty and our own model of the clock gate. scan-sim-fault
# cuts one link of a chain (SCAN_CUT_CHAIN) in a copy and passes only if the
# test fails on it. A level may name its own bench, models and chain lengths.
SCAN_SIM = $(BUILD)/scan_sim
SCAN_TB ?= tests/scan/scan_shift_tb.sv
SCAN_TB_TOP ?= scan_shift_tb
SCAN_CUT_CHAIN ?= 1
SCAN_SOURCES = rtl/corr_pkg.sv tests/scan/sg13g2_slgcp_1.v $(SCAN_SIM)/cells.v $(SCAN_MODELS)
SCAN_LENGTHS ?= $$(awk '{n[$$1]++} END {for (c in n) printf "+chain%s=%d ", c, n[c]}' $(BUILD)/4_2_stitch.chains)

$(SCAN_SIM)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_SIM)/cells.log 2>&1

$(SCAN_SIM)/cut.v: $(BUILD)/6_final.v tests/scan/cut_link.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/scan/cut_link.py $< $(BUILD)/4_2_stitch.chains $(SCAN_CUT_CHAIN) $@

$(SCAN_SIM)/%/scan_shift: $(SCAN_SOURCES) $(SCAN_TB)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(SCAN_TB_TOP) \
	  $(SCAN_DEFINES) -Mdir $(@D) -o scan_shift $(SCAN_SOURCES) $(if $(filter cut,$*),$(SCAN_SIM)/cut.v,$(BUILD)/6_final.v) \
	  $(SCAN_TB) > $(SCAN_SIM)/$*.build.log 2>&1 || (tail -20 $(SCAN_SIM)/$*.build.log; exit 1)
$(SCAN_SIM)/final/scan_shift: $(BUILD)/6_final.v
$(SCAN_SIM)/cut/scan_shift: $(SCAN_SIM)/cut.v

scan-sim: $(SCAN_SIM)/final/scan_shift
	$< $(SCAN_LENGTHS) > $(SCAN_SIM)/final.log 2>&1 || (tail -20 $(SCAN_SIM)/final.log; exit 1)
	@grep -E '^chain|^SCAN' $(SCAN_SIM)/final.log

scan-sim-fault: $(SCAN_SIM)/cut/scan_shift
	@if $< $(SCAN_LENGTHS) > $(SCAN_SIM)/cut.log 2>&1; then \
	  echo "scan-sim-fault: the test passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -E '^chain [0-9]+:|SCAN FAIL' $(SCAN_SIM)/cut.log
	@echo "scan-sim-fault: the cut chain was caught"

# Tile views for the top, from the routed tile, one corner a session. The
# routed tile's views carry its clock tree and its extracted parasitics.
TILE_VIEW_DB ?= build/corr_tile/6_final.odb
TILE_VIEW_ROUTED = $(if $(filter %6_final.odb,$(TILE_VIEW_DB)),VIEW_PROPAGATED=1 VIEW_SPEF=$(TILE_VIEW_DB:.odb=.spef))
TILE_VIEW_SPEFS = $(if $(TILE_VIEW_ROUTED),$(call RC_CORNER_FILES,$(TILE_VIEW_DB:.odb=)) $(COMMON)/rc_corners.tcl)
TILE_VIEW_DIR = build/corr_tile/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: views
views: $(TILE_VIEW_DIR)/corr_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/corr_tile_$(corner).lib)

$(TILE_VIEW_DIR)/corr_tile.lef: $(TILE_VIEW_DB) $(COMMON)/write_views.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_DIR=$(@D) VIEW_TOP=corr_tile $(OPENROAD) $(COMMON)/write_views.tcl \
	  > $(@D)/corr_tile.lef.log 2>&1 || (tail -20 $(@D)/corr_tile.lef.log; exit 1)

$(TILE_VIEW_DIR)/corr_tile_%.lib: $(TILE_VIEW_DB) $(TILE_VIEW_SPEFS) $(COMMON)/write_views.tcl constraints/corr_tile.func.sdc
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_DIR=$(@D) VIEW_TOP=corr_tile VIEW_CORNER=$* VIEW_SDC=constraints/corr_tile.func.sdc \
	  $(TILE_VIEW_ROUTED) $(OPENROAD) $(COMMON)/write_views.tcl > $(@D)/corr_tile_$*.log 2>&1 || (tail -20 $(@D)/corr_tile_$*.log; exit 1)

# The top reads the tile's and the SRAMs' views from synthesis on
$(BUILD)/1_synth.v: $(MACRO_VIEWS)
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

# Checks of every landing (the README's test command). The top is placed in
# full, because its keep-out check holds only after legalization.
SIGNOFF_JOBS ?= 4
CI_OUT = build/ci
CI_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	python3 -m unittest model/test_model.py
	signoff run signoff/corr_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/corr_tile.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/tile_function
	$(MAKE) ci-flow
	signoff run signoff/corr_tile.toml --early build/corr_tile/4_1_global_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/tile_early
	$(MAKE) LEVEL=corr_tile check-floorplan-selftest
	$(MAKE) LEVEL=corr_top TILE_VIEW_DB=build/corr_tile/4_place.odb views place
	$(MAKE) LEVEL=corr_top check-floorplan CHECK_DB=build/corr_top/4_place.odb
	@# Bounding needs the routed top, so the written views stand in here
	mkdir -p $(TILE_VIEW_DIR)/bounded
	cp $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/corr_tile_$(corner).lib) $(TILE_VIEW_DIR)/bounded/
	signoff run signoff/corr_top.toml --early build/corr_top/4_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/top_early

# Top back end. The top's stages after placement share the flow's own
# settings of the scan pins and the moves of cells off the macros.
LEVEL_STAGE_PARTS = $(wildcard $(FLOW_DIR)/$(LEVEL)/scan_pins.tcl $(FLOW_DIR)/$(LEVEL)/macro_sides.tcl \
  $(FLOW_DIR)/$(LEVEL)/clock_summary.tcl)
$(BUILD)/5_1_cts.odb $(BUILD)/5_2_global_route.odb: $(LEVEL_STAGE_PARTS)

# A level's own settings of a stage (LEVEL_CTS_VARS, LEVEL_GRT_VARS)
$(eval $(call stage_vars,cts_level,$(LEVEL_CTS_VARS)))
$(eval $(call stage_vars,grt_level,$(LEVEL_GRT_VARS)))
$(BUILD)/5_1_cts.odb: $(if $(LEVEL_CTS_VARS),$(BUILD)/vars/cts_level.txt)
$(BUILD)/5_2_global_route.odb: $(if $(LEVEL_GRT_VARS),$(BUILD)/vars/grt_level.txt)

# The top's antenna rounds after detailed routing, and its ECO on the routed
# database
ANTENNA_ROUNDS = $(wildcard $(FLOW_DIR)/$(LEVEL)/antenna_rounds.tcl)
$(BUILD)/5_route.odb: $(ANTENNA_ROUNDS)
$(eval $(call stage_vars,eco,$(ECO_VARS)))
ECO_PARTS = $(FLOW_DIR)/$(LEVEL)/eco.tcl $(COMMON)/rc_corners.tcl $(ANTENNA_ROUNDS) $(LEVEL_STAGE_PARTS) $(COMMON)/slack.tcl $(FUNC_SDC) \
  $(STAGE_COMMON) $(BUILD)/vars/eco.txt
eco_round = ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) $(FLOW_DIR)/$(LEVEL)/eco.tcl > $(BUILD)/$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(2).log; exit 1; }; \
  grep -E '^(routed|input|after the ECO|nets routed|nets with a corner)' $(BUILD)/$(2).log
.PHONY: eco
eco: $(BUILD)/$(FINAL_SOURCE).odb
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(COMMON)/extract.tcl $(COMMON)/rc_corners.tcl
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) $(COMMON)/extract.tcl > $(BUILD)/5_route.extract.log 2>&1 \
	  || (tail -20 $(BUILD)/5_route.extract.log; exit 1)

# The routed netlist, for the clock checks ahead of the ECO rounds
$(BUILD)/5_route.v: $(BUILD)/5_route.odb $(COMMON)/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) $(COMMON)/write_netlist.tcl > $(BUILD)/5_route.netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/5_route.netlist.log; exit 1)

# Each round reads the database and parasitics of the stage before it
ECO_ROUNDS = 5_3_eco 5_4_eco 5_5_eco 5_6_eco 5_7_eco 5_8_eco 5_9_eco
$(BUILD)/5_3_eco.odb: ECO_ROUND_INPUT = 5_route
$(BUILD)/5_4_eco.odb: ECO_ROUND_INPUT = 5_3_eco
$(BUILD)/5_5_eco.odb: ECO_ROUND_INPUT = 5_4_eco
$(BUILD)/5_6_eco.odb: ECO_ROUND_INPUT = 5_5_eco
$(BUILD)/5_7_eco.odb: ECO_ROUND_INPUT = 5_6_eco
$(BUILD)/5_8_eco.odb: ECO_ROUND_INPUT = 5_7_eco
$(BUILD)/5_9_eco.odb: ECO_ROUND_INPUT = 5_8_eco

.SECONDEXPANSION:
$(ECO_ROUNDS:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $$(BUILD)/$$(ECO_ROUND_INPUT).odb $$(BUILD)/$$(ECO_ROUND_INPUT).spef $(ECO_PARTS)
	@$(call eco_round,$(ECO_ROUND_INPUT),$*)
ECO_SPEFS = $(foreach round,$(ECO_ROUNDS),$(call RC_CORNER_FILES,$(BUILD)/$(round)))
$(ECO_SPEFS): $$(firstword $$(subst ., ,$$@)).odb

# Own sign-off checks of what the signoff command leaves out, on the final
# databases unless the inputs are given. Each script prints one PASS or FAIL
# line. checks-selftest feeds each a faulty input and passes only if every
# one fails for the reason planted. The clock checks also hold the top to the
# release targets, and check-clock-route holds the routed top to them before
# the ECO.
CHECKS = build/checks
CHECK_TILE_DB ?= build/corr_tile/6_final.odb
CHECK_TOP_DB ?= build/corr_top/6_final.odb
CHECK_TILE_NETLIST ?= build/corr_tile/6_final.v
CHECK_TOP_NETLIST ?= build/corr_top/6_final.v
CHECK_TILE_SPEF ?= build/corr_tile/6_final.spef
CHECK_TOP_SPEF ?= build/corr_top/6_final.spef
CHECK_TILE_IR ?= build/signoff/corr_tile/ir
CHECK_TOP_IR ?= build/signoff/corr_top/ir
CHECK_SUPPLY = 1.2
CHECK_SCRIPTS = signoff/scripts
TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_ENV = PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF)
STA = sta -no_splash -exit
OPENROAD_CHECK = openroad -python -no_splash -threads $(THREADS) -exit
CHECK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECK_TARGETS = check-flat-timing check-clock-tree check-clock-slew check-clock-route check-gated-flops check-power \
  check-ir-em check-tm2 check-four-state check-outline check-spares

# Release targets of the top's clock tree, with margin for the ECO under the
# specification's limits. Each applies across the hierarchy only, the slew
# at slow (every clock-tree pin) and the clock-pin slew at typical, and a
# miss is named apart from a miss of a limit.
CLOCK_TARGET_INSERTION = 4.3
CLOCK_TARGET_SKEW = 0.50
CLOCK_TARGET_PORT_SKEW = 0.50
CLOCK_TARGET_SLEW = 0.36
CLOCK_TARGET_SINK_SLEW = 0.135
CLOCK_ENV = $(CHECK_ENV) CLOCK_TARGET_INSERTION=$(CLOCK_TARGET_INSERTION) CLOCK_TARGET_SKEW=$(CLOCK_TARGET_SKEW) \
  CLOCK_TARGET_PORT_SKEW=$(CLOCK_TARGET_PORT_SKEW) CLOCK_TARGET_SLEW=$(CLOCK_TARGET_SLEW) \
  CLOCK_TARGET_SINK_SLEW=$(CLOCK_TARGET_SINK_SLEW)
CLOCK_LEVELS = corr_tile flat
CLOCK_TREE_DIR = $(CHECKS)/clock
CLOCK_SLEW_DIR = $(CHECKS)/clock_slew

.PHONY: checks checks-selftest spares-selftest $(CHECK_TARGETS)

# Every check runs, and the list of those that failed comes last
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks: all passed"

# Flat timing, one mode and corner a session
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do for mode in func shift; do \
	  $(CHECK_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(CHECKS)/flat/$${mode}_$$corner.rpt \
	    $(STA) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/flat/$${mode}_$$corner.log || { tail -5 $(CHECKS)/flat/$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# Insertion and skew of clk for the tile alone and across the hierarchy,
# where the port skew of hclk is read too
check-clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; for level in $(CLOCK_LEVELS); do \
	  $(CLOCK_ENV) CLOCK_LEVEL=$$level $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CLOCK_TREE_DIR)/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CLOCK_TREE_DIR)/$$level.log || { tail -5 $(CLOCK_TREE_DIR)/$$level.log; status=1; }; \
	done; exit $$status

# Clock-path slew of the tile alone and of the flat block, one level, corner
# and mode a session
check-clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)
	@status=0; for level in $(CLOCK_LEVELS); do for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	  run=$(CLOCK_SLEW_DIR)/$${level}_$${mode}_$$corner; \
	  $(CLOCK_ENV) CLOCK_LEVEL=$$level FLAT_CORNER=$$corner FLAT_MODE=$$mode CLOCK_SLEW_REPORT=$$run.rpt \
	    $(STA) $(CHECK_SCRIPTS)/clock_slew.tcl > $$run.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$run.log || { tail -5 $$run.log; status=1; }; \
	done; done; done; exit $$status

# Both clock checks across the hierarchy on the routed top before the ECO
# rounds, with the tile's final netlist and parasitics
ROUTE_TOP = build/corr_top/5_route
check-clock-route:
	@$(MAKE) --no-print-directory LEVEL=corr_top $(ROUTE_TOP).v $(ROUTE_TOP).spef
	@status=0; for target in check-clock-tree check-clock-slew; do \
	  $(MAKE) --no-print-directory $$target CLOCK_LEVELS=flat CHECK_TOP_NETLIST=$(ROUTE_TOP).v \
	    CHECK_TOP_SPEF=$(ROUTE_TOP).spef CLOCK_TREE_DIR=$(CHECKS)/clock_route CLOCK_SLEW_DIR=$(CHECKS)/clock_route \
	    || status=1; \
	done; exit $$status

# Each level's own netlist: the top's holds the tiles as cells
check-gated-flops:
	@status=0; for netlist in $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST); do \
	  python3 -B $(CHECK_SCRIPTS)/gated_flops.py $$netlist --liberty $(TYP_LIB) || status=1; \
	done; exit $$status

# Power from simulation of the final netlists. The testbench drives the top's
# netlist with the tile's netlist in each of its four instances, the kit's
# cells written out from the Liberty, our model of the clock gate and the
# SRAMs' models. Each run's report is made at one corner with the parasitics
# of both levels, and check-power judges the three reports.
POWER = $(CHECKS)/power
POWER_CORNER = typ_1p20V_25C
POWER_RUNS = workload partial idle
POWER_TILE_NETLIST ?= build/corr_tile/6_final.v
POWER_TOP_NETLIST ?= build/corr_top/6_final.v
POWER_TILE_SPEF ?= build/corr_tile/6_final.spef
POWER_TOP_SPEF ?= build/corr_top/6_final.spef
POWER_REPORTS = $(foreach run,$(POWER_RUNS),$(POWER)/$(run).rpt)
SRAM_MODELS = $(addprefix $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
POWER_BENCH_FILES = rtl/corr_pkg.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/corr_top.json"))["bench"]["files"]))')
POWER_SOURCES = $(SRAM_MODELS) tests/scan/sg13g2_slgcp_1.v $(POWER)/cells.v $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
  $(POWER_BENCH_FILES) $(CHECK_SCRIPTS)/power_window.sv
POWER_ENV = PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(POWER_CORNER) \
  FLAT_TILE_NETLIST=$(POWER_TILE_NETLIST) FLAT_TOP_NETLIST=$(POWER_TOP_NETLIST) \
  FLAT_TILE_SPEF=$(POWER_TILE_SPEF) FLAT_TOP_SPEF=$(POWER_TOP_SPEF)

.PHONY: power-reports

$(POWER)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(POWER)/cells.log 2>&1 \
	  || (tail -20 $(POWER)/cells.log; exit 1)

# Every flop, latch and SRAM word starts from a random value
# (+verilator+rand+reset+2 in power.py), not from zero
$(POWER)/obj/bench: $(POWER_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --trace-saif --trace-underscore \
	  --top-module corr_tb --Mdir $(@D) -o bench $(POWER_SOURCES) > $(POWER)/build.log 2>&1 \
	  || (tail -20 $(POWER)/build.log; exit 1)

$(POWER_REPORTS): $(POWER)/%.rpt: $(POWER)/obj/bench $(CHECK_SCRIPTS)/power.py $(CHECK_SCRIPTS)/power.tcl \
    $(CHECK_SCRIPTS)/flat_design.tcl $(POWER_TILE_SPEF) $(POWER_TOP_SPEF)
	@$(POWER_ENV) python3 -B $(CHECK_SCRIPTS)/power.py --out $(POWER) --bench $< --run $*

power-reports: $(POWER_REPORTS)

check-power: power-reports
	@python3 -B $(CHECK_SCRIPTS)/power.py --out $(POWER) --reports $(POWER)/idle.rpt $(POWER)/partial.rpt \
	  $(POWER)/workload.rpt

# IR drop and current density from sign-off's files, the tile first, whose
# drop adds to the top's
check-ir-em:
	@mkdir -p $(CHECKS)/ir_em
	@status=0; \
	$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/ir_em.py --ir $(CHECK_TILE_IR) --odb $(CHECK_TILE_DB) --tech-lef $(TECH_LEF) \
	  --supply $(CHECK_SUPPLY) --share 1.0 --drop-out $(CHECKS)/ir_em/corr_tile.drop > $(CHECKS)/ir_em/corr_tile.log 2>&1 \
	  || status=1; \
	$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/ir_em.py --ir $(CHECK_TOP_IR) --odb $(CHECK_TOP_DB) --tech-lef $(TECH_LEF) \
	  --supply $(CHECK_SUPPLY) --share 2.0 --below $(CHECKS)/ir_em/corr_tile.drop > $(CHECKS)/ir_em/corr_top.log 2>&1 \
	  || status=1; \
	grep -hE '^(PASS|FAIL)' $(CHECKS)/ir_em/corr_tile.log $(CHECKS)/ir_em/corr_top.log; exit $$status

check-tm2:
	@mkdir -p $(CHECKS)/tm2
	@status=0; for level in corr_tile corr_top; do \
	  database=$$([ $$level = corr_tile ] && echo $(CHECK_TILE_DB) || echo $(CHECK_TOP_DB)); \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/tm2_spacing.py $$database > $(CHECKS)/tm2/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/tm2/$$level.log || { tail -3 $(CHECKS)/tm2/$$level.log; status=1; }; \
	done; exit $$status

FOUR_STATE_DESIGN = designs/corr_top.json
check-four-state:
	@python3 -B $(CHECK_SCRIPTS)/four_state.py --out $(CHECKS)/four_state --design $(FOUR_STATE_DESIGN)

# Spare groups: every register of a level within 150 um of one, and the
# spares, ties included, under 2% of the tile's cells and under 5% of the
# top's own (the tiles are not counted)
SPARE_CEILING_corr_tile = 2
SPARE_CEILING_corr_top = 5
SPARE_OPTIONS =
check-spares:
	@mkdir -p $(CHECKS)/spares
	@status=0; for level in corr_tile corr_top; do \
	  database=$$([ $$level = corr_tile ] && echo $(CHECK_TILE_DB) || echo $(CHECK_TOP_DB)); \
	  ceiling=$$([ $$level = corr_tile ] && echo $(SPARE_CEILING_corr_tile) || echo $(SPARE_CEILING_corr_top)); \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/spare_distance.py $$database --ceiling $$ceiling --prefix $(SPARE_PREFIX) \
	    $(SPARE_OPTIONS) > $(CHECKS)/spares/$$level.log 2>&1 \
	    || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/spares/$$level.log || { tail -3 $(CHECKS)/spares/$$level.log; status=1; }; \
	done; exit $$status

# Floorplan targets of both levels, and the outlines' aspect ratios, on the
# placed databases, as the plan measures utilization before fill
OUTLINE_TILE_DB ?= build/corr_tile/4_place.odb
OUTLINE_TOP_DB ?= build/corr_top/4_place.odb
check-outline:
	@mkdir -p $(CHECKS)/outline
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=corr_tile check-floorplan CHECK_DB=$(OUTLINE_TILE_DB) || status=1; \
	$(MAKE) --no-print-directory LEVEL=corr_top check-floorplan CHECK_DB=$(OUTLINE_TOP_DB) || status=1; \
	$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/aspect.py $(OUTLINE_TILE_DB) --area core --ratio 2.0 --tolerance 0.05 \
	  > $(CHECKS)/outline/corr_tile.log 2>&1 || status=1; \
	$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/aspect.py $(OUTLINE_TOP_DB) --area die --ratio 0.6667 --tolerance 0.01 \
	  > $(CHECKS)/outline/corr_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)' $(CHECKS)/outline/corr_tile.log $(CHECKS)/outline/corr_top.log; exit $$status

# Faulty inputs. The tile's clock gets 1 ns of source latency, the buffer on
# its heaviest clock net becomes an sg13g2_buf_1, the power reports of idle
# and full load are swapped, the current file is taken from SELFTEST_IR, and
# the tile loses its most isolated spare group.
SELFTEST = $(CHECKS)/selftest
SELFTEST_IR ?= $(CHECK_TILE_IR)
SELFTEST_TM2_AT = 200 722
expect_fail = if $(1) > $(SELFTEST)/$(2).log 2>&1; then echo "selftest: $(2) passed a faulty input"; exit 1; fi; \
  grep -E '$(3)' $(SELFTEST)/$(2).log || { echo "selftest: $(2) failed for another reason"; tail -3 $(SELFTEST)/$(2).log; exit 1; }

# Release target cases, each figure within its limit. The clk insertion
# gets 0.5 ns of source latency, which also takes the top's part over its
# limit, because insertion can pass 4.3 ns only with the tile pins near
# 2.6 ns and the tile's part near 1.8 ns. late_sinks.tcl moves four of the
# top's own clk registers to 0.55 ns after the earliest sink, and two hclk
# registers to 0.55 ns after the mean. One clock pin is given a slew of
# 0.38 ns at slow, and another 0.14 ns at typical.
late_sinks = CLOCK_EXTRA_SDC=$(CHECK_SCRIPTS)/late_sinks.tcl LATE_CLOCK=$(1) LATE_FROM=$(2) LATE_BY=0.55 LATE_COUNT=$(3)
sink_slew = printf '%s\n' 'set pin [lindex [all_registers -clock clk -clock_pins] 0]' 'set_assigned_transition $(1) $$pin' \
  'puts "planted [get_full_name $$pin]"' > $(SELFTEST)/$(2).sdc
expect_target = pin=$$(sed -n 's/^planted //p' $(SELFTEST)/$(1).log); \
  awk -v pin="$$pin" '$$3 == pin && $$1 <= $$2 && $$1 > $$6 {over = 1} END {exit !over}' $(SELFTEST)/$(1).rpt \
  || { echo "selftest: $(1) did not find $$pin over its target"; exit 1; }

checks-selftest:
	@mkdir -p $(SELFTEST)/ir
	@python3 -B $(CHECK_SCRIPTS)/bad_inputs.py ungate $(CHECK_TILE_NETLIST) $(SELFTEST)/ungated.v
	@$(call expect_fail,python3 -B $(CHECK_SCRIPTS)/gated_flops.py $(SELFTEST)/ungated.v --liberty $(TYP_LIB),gated_flops,^FAIL.*under 90%)
	@cp $(SELFTEST_IR)/VSS.current.csv $(SELFTEST_IR)/VDD.voltage.csv $(SELFTEST_IR)/VSS.voltage.csv $(SELFTEST)/ir/
	@python3 -B $(CHECK_SCRIPTS)/bad_inputs.py current $(SELFTEST_IR)/VDD.current.csv $(SELFTEST)/ir/VDD.current.csv
	@$(call expect_fail,$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/ir_em.py --ir $(SELFTEST)/ir --odb $(CHECK_TILE_DB) \
	  --tech-lef $(TECH_LEF) --supply $(CHECK_SUPPLY) --share 1.0,ir_em,^FAIL.*segments over their current limit)
	@$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/bad_inputs.py tm2 $(CHECK_TOP_DB) $(SELFTEST)/tm2_pair.odb $(SELFTEST_TM2_AT) \
	  > $(SELFTEST)/tm2_pair.log 2>&1 || (tail -3 $(SELFTEST)/tm2_pair.log; exit 1)
	@$(call expect_fail,$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/tm2_spacing.py $(SELFTEST)/tm2_pair.odb,tm2_spacing,^FAIL.*under 5 um)
	@echo 'set_clock_latency -source 1.0 [get_clocks clk]' > $(SELFTEST)/late.sdc
	@$(call expect_fail,$(CHECK_ENV) CLOCK_LEVEL=corr_tile CLOCK_EXTRA_SDC=$(SELFTEST)/late.sdc \
	  $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl,clock_tree,^FAIL.*over: tile insertion)
	@python3 -B $(CHECK_SCRIPTS)/bad_inputs.py weak-clock-buffer $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF) \
	  $(SELFTEST)/weak_buffer.v > $(SELFTEST)/weak_buffer.txt
	@$(call expect_fail,$(CHECK_ENV) FLAT_TILE_NETLIST=$(SELFTEST)/weak_buffer.v CLOCK_LEVEL=corr_tile \
	  FLAT_CORNER=slow_1p08V_125C FLAT_MODE=func CLOCK_SLEW_REPORT=$(SELFTEST)/clock_slew.rpt \
	  $(STA) $(CHECK_SCRIPTS)/clock_slew.tcl,clock_slew,^FAIL clock_slew)
	@pin=$$(cut -d ' ' -f 1 $(SELFTEST)/weak_buffer.txt); \
	awk -v pin="$$pin" '$$3 == pin && $$1 > $$2 {over = 1} END {exit !over}' $(SELFTEST)/clock_slew.rpt \
	  || { echo "selftest: clock_slew did not find $$pin over its limit"; exit 1; }
	@echo 'set_clock_latency -source 0.5 [get_clocks clk]' > $(SELFTEST)/late_top.sdc
	@$(call expect_fail,$(CLOCK_ENV) CLOCK_LEVEL=flat CLOCK_EXTRA_SDC=$(SELFTEST)/late_top.sdc \
	  $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl,clock_target_insertion,^FAIL clock_tree: .*; over the release target: insertion$$)
	@$(call expect_fail,$(CLOCK_ENV) CLOCK_LEVEL=flat $(call late_sinks,clk,earliest,4) \
	  $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl,clock_target_skew,^FAIL clock_tree: [^;]*; over the release target: skew$$)
	@$(call expect_fail,$(CLOCK_ENV) CLOCK_LEVEL=flat $(call late_sinks,hclk,mean,2) \
	  $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl,clock_target_port_skew,^FAIL clock_tree: [^;]*; over the release target: hclk port skew$$)
	@$(call sink_slew,0.38,slow_slew)
	@$(call expect_fail,$(CLOCK_ENV) CLOCK_LEVEL=flat FLAT_CORNER=slow_1p08V_125C FLAT_MODE=func \
	  CLOCK_EXTRA_SDC=$(SELFTEST)/slow_slew.sdc CLOCK_SLEW_REPORT=$(SELFTEST)/clock_target_slew.rpt \
	  $(STA) $(CHECK_SCRIPTS)/clock_slew.tcl,clock_target_slew,^FAIL clock_slew: [^;]*; over the release target: clock-path slew$$)
	@$(call expect_target,clock_target_slew)
	@$(call sink_slew,0.14,typical_slew)
	@$(call expect_fail,$(CLOCK_ENV) CLOCK_LEVEL=flat FLAT_CORNER=typ_1p20V_25C FLAT_MODE=func \
	  CLOCK_EXTRA_SDC=$(SELFTEST)/typical_slew.sdc CLOCK_SLEW_REPORT=$(SELFTEST)/clock_target_sink_slew.rpt \
	  $(STA) $(CHECK_SCRIPTS)/clock_slew.tcl,clock_target_sink_slew,^FAIL clock_slew: [^;]*; over the release target: clock-pin slew$$)
	@$(call expect_target,clock_target_sink_slew)
	@$(call expect_fail,python3 -B $(CHECK_SCRIPTS)/four_state.py --out $(SELFTEST)/four_state --define INJECT_X,four_state,^FAIL.*irq x)
	@$(call expect_fail,python3 -B $(CHECK_SCRIPTS)/power.py --out $(SELFTEST)/power \
	  --reports $(POWER)/workload.rpt $(POWER)/partial.rpt $(POWER)/idle.rpt,power,^FAIL.*over: idle)
	@$(MAKE) --no-print-directory spares-selftest
	@echo "checks-selftest: every check failed on its faulty input"

spares-selftest:
	@mkdir -p $(SELFTEST)
	@$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/bad_inputs.py spare-group $(CHECK_TILE_DB) $(SELFTEST)/spare_group.odb $(SPARE_PREFIX) \
	  > $(SELFTEST)/spare_group.log 2>&1 || (tail -3 $(SELFTEST)/spare_group.log; exit 1)
	@grep '^removed' $(SELFTEST)/spare_group.log
	@$(call expect_fail,$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/spare_distance.py $(SELFTEST)/spare_group.odb \
	  --ceiling $(SPARE_CEILING_corr_tile) --prefix $(SPARE_PREFIX),spare_distance,^FAIL.*over 150 um from a spare group)

# Views of a level from its routed database and extracted parasitics, one
# corner a session. The tile's are written by the views target above, and the
# top's here, with the tile's and the SRAMs' Liberty of the same corner.
LEVEL_VIEW_DIR = $(if $(filter corr_tile,$(LEVEL)),$(TILE_VIEW_DIR),$(BUILD)/block_views)
corner_kind = $(if $(filter slow%,$(1)),SLOW,$(if $(filter fast%,$(1)),FAST,TYP))

# The typical corner takes the nominal extraction
corner_spef = $(1)$(foreach name,$(filter $(firstword $(subst _, ,$(2))),slow fast),.$(name)).spef

.PHONY: block-views bounded-views handoff handoff-level handoff-sdc-test handoff-sdc-selftest model-compare model-compare-selftest
block-views: $(BUILD)/block_views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/block_views/$(TOP)_$(corner).lib)

$(BUILD)/block_views/$(TOP).lef: $(BUILD)/6_final.odb $(COMMON)/write_views.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_DIR=$(@D) VIEW_TOP=$(TOP) $(OPENROAD) $(COMMON)/write_views.tcl \
	  > $(@D)/$(TOP).lef.log 2>&1 || (tail -20 $(@D)/$(TOP).lef.log; exit 1)

$(BUILD)/block_views/$(TOP)_%.lib: $(BUILD)/6_final.odb $(call RC_CORNER_FILES,$(BUILD)/6_final) $(COMMON)/write_views.tcl \
    $(COMMON)/rc_corners.tcl $(FUNC_SDC) $(MACRO_SLOW_LIBS) $(MACRO_TYP_LIBS) $(MACRO_FAST_LIBS)
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_DIR=$(@D) VIEW_TOP=$(TOP) VIEW_CORNER=$* VIEW_SDC=$(FUNC_SDC) VIEW_SPEF=$(BUILD)/6_final.spef \
	  VIEW_PROPAGATED=1 VIEW_MACRO_LIBS='$(MACRO_$(call corner_kind,$*)_LIBS)' $(OPENROAD) $(COMMON)/write_views.tcl \
	  > $(@D)/$(TOP)_$*.log 2>&1 || (tail -20 $(@D)/$(TOP)_$*.log; exit 1)

# Bounded views. The model writer drops the derates and takes every input as
# ideal, so each written view gets check margins over the data transition and
# clock-to-output shifts over the load, fitted to flat timing of the final
# layout: the tile's inside the top, the top's in a wrapper under the top's
# hand-off constraints and in six runs of 0.15 to 1.5 ns at the data inputs
# and 20 to 250 fF at the outputs. The top's check tables also take points
# at the kit's own transition index. The top itself is built from the written
# tile views.
COMPARE_DIR = build/model_compare
HANDOFF_DIR = build/handoff
TILE_FINAL = build/corr_tile/6_final
TOP_FINAL = build/corr_top/6_final
TILE_BOUNDED_DIR = $(TILE_VIEW_DIR)/bounded
TOP_RAW_DIR = build/corr_top/block_views
TOP_BOUNDED_DIR = build/corr_top/block_views/bounded
TOP_HANDOFF_DIR = $(HANDOFF_DIR)/corr_top
TILE_BOUNDED_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TILE_BOUNDED_DIR)/corr_tile_$(corner).lib)
TOP_BOUNDED_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TOP_BOUNDED_DIR)/corr_top_$(corner).lib)
FINAL_FILES = $(TILE_FINAL).v $(TOP_FINAL).v $(call RC_CORNER_FILES,$(TILE_FINAL)) $(call RC_CORNER_FILES,$(TOP_FINAL))
COMPARE_PARTS = $(COMMON)/model_compare.py $(COMMON)/bound_views.py $(COMMON)/view_timing.tcl $(FINAL_FILES)
TILE_COMPARE = PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) python3 -B $(COMMON)/model_compare.py tile --out $(COMPARE_DIR)/tile --tile $(TILE_FINAL) \
  --top $(TOP_FINAL) --raw $(TILE_VIEW_DIR) --bounded $(TILE_BOUNDED_DIR) --sdc constraints/corr_tile.func.sdc
TOP_COMPARE = PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) python3 -B $(COMMON)/model_compare.py top --out $(COMPARE_DIR)/top --tile $(TILE_FINAL) \
  --top $(TOP_FINAL) --raw $(TOP_RAW_DIR) --bounded $(TOP_BOUNDED_DIR) --sdc constraints/corr_top.func.sdc \
  --wrapper $(COMPARE_DIR)/corr_top_wrapper.v --handoff-sdc $(TOP_HANDOFF_DIR)

bounded-views: $(TILE_BOUNDED_LIBS) $(TOP_BOUNDED_LIBS)

$(TILE_BOUNDED_LIBS) &: $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/corr_tile_$(corner).lib) \
    $(COMMON)/model_timing.tcl $(COMPARE_PARTS)
	$(TILE_COMPARE) bound > $(COMPARE_DIR).tile.log 2>&1 || (tail -20 $(COMPARE_DIR).tile.log; exit 1)

$(COMPARE_DIR)/corr_top_wrapper.v: $(TOP_FINAL).v $(COMMON)/wrapper.py
	@mkdir -p $(@D)
	python3 -B $(COMMON)/wrapper.py $< corr_top $@

$(TOP_BOUNDED_LIBS) &: $(foreach corner,$(VIEW_CORNERS),$(TOP_RAW_DIR)/corr_top_$(corner).lib) \
    $(COMMON)/port_timing.tcl $(COMPARE_DIR)/corr_top_wrapper.v $(TOP_HANDOFF_DIR)/corr_top.func.sdc \
    $(TOP_HANDOFF_DIR)/corr_top.shift.sdc $(COMPARE_PARTS)
	$(TOP_COMPARE) bound > $(COMPARE_DIR).top.log 2>&1 || (tail -20 $(COMPARE_DIR).top.log; exit 1)

# Both levels' bounded views timed against flat, with tables of the path
# groups and the largest excess and pessimism over every pin. The top is
# also timed, view and flat at slow and fast, at five transitions and loads
# between the fitted ones, held to the same 5 ps, and at 2.0 ns and 400 fF,
# which is only reported. Its sweep.rst gives every run's figures for the
# inputs, rst_n and the outputs apart.
model-compare:
	$(MAKE) handoff
	$(TILE_COMPARE) compare
	$(TOP_COMPARE) compare

# The written tile views in place of the bounded ones must fail the
# comparison. So must the top's views with their missing checks added and
# no margins, in each of the ten runs between the fitted loads. The top's
# flat sessions are taken from the last comparison.
COMPARE_SELFTEST = $(COMPARE_DIR)/selftest
TOP_SELFTEST = $(COMPARE_DIR)/selftest_top
model-compare-selftest:
	@mkdir -p $(COMPARE_SELFTEST)
	cp $(COMPARE_DIR)/tile/raw.*.log $(COMPARE_DIR)/tile/flat.*.log $(COMPARE_SELFTEST)/
	@if $(TILE_COMPARE) --out $(COMPARE_SELFTEST) --bounded $(TILE_VIEW_DIR) compare > $(COMPARE_SELFTEST).log 2>&1; then \
	  echo "selftest: the comparison passed the written views"; exit 1; fi
	@grep -m 1 '^FAIL tile' $(COMPARE_SELFTEST).log || { tail -3 $(COMPARE_SELFTEST).log; exit 1; }
	@echo "selftest: the written views failed the comparison"
	@mkdir -p $(TOP_SELFTEST)/views
	cp $(COMPARE_DIR)/top/raw.*.log $(COMPARE_DIR)/top/flat.*.log $(TOP_SELFTEST)/
	$(foreach corner,$(VIEW_CORNERS),cp $(TOP_BOUNDED_DIR)/corr_top_$(corner).complete.lib $(TOP_SELFTEST)/views/corr_top_$(corner).lib;)
	@if $(TOP_COMPARE) --out $(TOP_SELFTEST) --bounded $(TOP_SELFTEST)/views --keep-flat compare > $(TOP_SELFTEST).log 2>&1; then \
	  echo "selftest: the comparison passed the top's views without margins"; exit 1; fi
	@test $$(grep -c '^FAIL top func_[0-9]*fF .*held to' $(TOP_SELFTEST).log) = 10 \
	  || { echo "selftest: not every run between the fitted loads failed"; tail -15 $(TOP_SELFTEST).log; exit 1; }
	@grep -m 1 '^FAIL top func_[0-9]*fF .*held to' $(TOP_SELFTEST).log
	@echo "selftest: the top's views without margins failed the runs between the fitted loads"

# Self-contained SDCs. Each corner's session finds the register whose clock
# arrival the port budgets count from, and the arrivals of all three corners
# replace the sign-off command's own procedures in a copy of the SDC.
HANDOFF_SDC_DIR = $(BUILD)/handoff_sdc
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(TOP)
HANDOFF_TILE_LIBS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/corr_tile/corr_tile_$(corner).lib)
SRAM_LIB_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(if $(filter corr_top,$(TOP)),\
  $(HANDOFF_DIR)/corr_tile/corr_tile_$(1).lib \
  $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_$(subst m40C,m55C,$(1)).lib))
stem_word = $(word $(1),$(subst ., ,$(2)))

$(HANDOFF_SDC_DIR)/$(TOP).%.tsv: $(HANDOFF_LEVEL_DIR)/$(TOP).v $(HANDOFF_LEVEL_DIR)/$(TOP)_$$(call stem_word,2,$$*).spef \
    constraints/$(TOP).$$(call stem_word,1,$$*).sdc $(COMMON)/handoff_sdc.tcl $(if $(filter corr_top,$(TOP)),$(HANDOFF_TILE_LIBS))
	@mkdir -p $(@D)
	HANDOFF_TOP=$(TOP) HANDOFF_LIBERTY="$(call handoff_liberty,$(call stem_word,2,$*))" \
	  HANDOFF_NETLIST=$(HANDOFF_LEVEL_DIR)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_LEVEL_DIR)/$(TOP)_$(call stem_word,2,$*).spef \
	  HANDOFF_SDC=constraints/$(TOP).$(call stem_word,1,$*).sdc HANDOFF_ARRIVALS=$@ \
	  $(STA) $(COMMON)/handoff_sdc.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

.PRECIOUS: $(HANDOFF_SDC_DIR)/$(TOP).%.tsv $(HANDOFF_SDC_DIR)/$(TOP).%.sdc
$(HANDOFF_SDC_DIR)/$(TOP).%.sdc: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/$(TOP).%.$(corner).tsv) $(COMMON)/handoff_sdc.py
	python3 -B $(COMMON)/handoff_sdc.py --out $@ $(filter %.tsv,$^)

# Hand-off files of a level, one folder a level, each named with its level,
# corner and mode. The Liberty views are the bounded ones, and the spare
# table lists every spare cell of the level with its place and group.
LEVEL_BOUNDED_DIR = $(if $(filter corr_tile,$(LEVEL)),$(TILE_BOUNDED_DIR),$(TOP_BOUNDED_DIR))
HANDOFF_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).func.sdc $(TOP).shift.sdc $(TOP).spares.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

$(HANDOFF_LEVEL_DIR)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP).lef: $(LEVEL_VIEW_DIR)/$(TOP).lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP).v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP)_%.lib: $(LEVEL_BOUNDED_DIR)/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP)_slow_1p08V_125C.spef: $(BUILD)/6_final.slow.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP)_typ_1p20V_25C.spef: $(BUILD)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP)_fast_1p32V_m40C.spef: $(BUILD)/6_final.fast.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LEVEL_DIR)/$(TOP).%.sdc: $(HANDOFF_SDC_DIR)/$(TOP).%.sdc
	@mkdir -p $(@D)
	cp $< $@
HANDOFF_SPARES = $(BUILD)/6_final.spares.tsv
$(HANDOFF_LEVEL_DIR)/$(TOP).spares.tsv: $(HANDOFF_SPARES)
	@mkdir -p $(@D)
	cp $< $@

handoff-level: $(addprefix $(HANDOFF_LEVEL_DIR)/,$(HANDOFF_FILES))

# The tile goes first, because the top's constraints and views are resolved
# on its views. The manifest fails on a missing file, and on a file in a
# level's folder that it does not list.
handoff:
	$(MAKE) LEVEL=corr_tile handoff-level
	$(MAKE) LEVEL=corr_top handoff-level
	python3 -B $(COMMON)/handoff_manifest.py $(HANDOFF_DIR) corr_tile corr_top
	$(MAKE) handoff-sdc-test

# Each hand-off SDC against the project's, worst slack of each path group at
# slow and fast in both modes, in plain sta sessions that may read no file
handoff-sdc-test:
	python3 -B tests/handoff/sdc_compare.py --handoff $(HANDOFF_DIR) --out build/handoff_sdc_test

# The project's own SDCs, which source the sign-off command's procedures,
# must fail that test in every session
SDC_SELFTEST = build/handoff_sdc_selftest
handoff-sdc-selftest:
	@mkdir -p $(SDC_SELFTEST)/sdc/corr_tile $(SDC_SELFTEST)/sdc/corr_top
	cp constraints/corr_tile.func.sdc constraints/corr_tile.shift.sdc $(SDC_SELFTEST)/sdc/corr_tile/
	cp constraints/corr_top.func.sdc constraints/corr_top.shift.sdc $(SDC_SELFTEST)/sdc/corr_top/
	@if python3 -B tests/handoff/sdc_compare.py --handoff $(HANDOFF_DIR) --sdc $(SDC_SELFTEST)/sdc --out $(SDC_SELFTEST) \
	    > $(SDC_SELFTEST)/test.log 2>&1; then echo "selftest: the test passed the project's SDCs"; exit 1; fi
	@test $$(grep -c '^FAIL.*file access' $(SDC_SELFTEST)/test.log) = 8 \
	  || { echo "selftest: not every session failed on file access"; cat $(SDC_SELFTEST)/test.log; exit 1; }
	@grep -m 1 '^FAIL' $(SDC_SELFTEST)/test.log | cut -c 1-160
	@echo "selftest: the SDCs that read a file failed the test"

# Full sign-off: every level from a clean checkout to GDS, the signoff command
# at each level, the views against flat timing, then the project's own checks. Every step runs, and the
# failures are listed at the end.
SIGNOFF_STEPS = signoff-tile signoff-top model-compare checks

.PHONY: signoff signoff-tile signoff-top
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff: every level and check passed"

signoff-tile:
	$(MAKE) LEVEL=corr_tile final gds views scan-sim scan-sim-fault
	signoff run signoff/corr_tile.toml -j $(SIGNOFF_JOBS)

# The hand-off runs from this level, so that the tile's make sees none of
# the top's settings
signoff-top:
	$(MAKE) LEVEL=corr_top final gds scan-sim
	$(MAKE) handoff
	signoff run signoff/corr_top.toml -j $(SIGNOFF_JOBS)
