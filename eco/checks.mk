# Sign-off and own checks of version 0x02, and the masks it changes

# The change keeps release 1.2's cells and scan chains, so the shift test
# takes release 1.2's chain list
.PHONY: signoff-eco1 checks-eco1 check-masks masks-selftest spares-unused-selftest
$(ECO1)/4_2_stitch.chains: build/corr_top/4_2_stitch.chains
	@mkdir -p $(@D)
	cp $< $@

signoff-eco1: $(ECO1)/4_2_stitch.chains
	$(MAKE) eco1
	$(MAKE) $(ECO1_LEVEL) scan-sim
	signoff run signoff/corr_top_eco1.toml -j $(SIGNOFF_JOBS)

# The project's checks on the change's top with release 1.2's tile, into a
# folder of their own. The power bench and the four-state run take the
# patched sources, because release 1.2's bench expects ID 0x01.
ECO1_CHECKS = build/checks_eco1
ECO1_SIGNOFF = build/signoff/corr_top-eco1
ECO1_BENCH_FILES = $(ECO1_SOURCE)/rtl/corr_pkg.sv \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO1_DESIGN))
ECO1_CHECK_VARS = CHECKS=$(ECO1_CHECKS) CHECK_TOP_DB=$(ECO1)/6_final.odb CHECK_TOP_NETLIST=$(ECO1)/6_final.v \
  CHECK_TOP_SPEF=$(ECO1)/6_final.spef CHECK_TOP_IR=$(ECO1_SIGNOFF)/ir CLOCK_LEVELS=flat \
  POWER_TOP_NETLIST=$(ECO1)/6_final.v POWER_TOP_SPEF=$(ECO1)/6_final.spef POWER_BENCH_FILES="$(ECO1_BENCH_FILES)" \
  FOUR_STATE_DESIGN=$(ECO1_DESIGN) SPARE_OPTIONS=--unused-only \
  CHECK_TARGETS="$(filter-out check-clock-route check-outline,$(CHECK_TARGETS))"

checks-eco1: $(ECO1_SOURCE)/.patched
	@echo "check-clock-route: not run on the change, which has no routed database ahead of release 1.2's ECO rounds"
	@echo "check-outline: not run on the change, whose placed databases are release 1.2's"
	@$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) checks

# Masks: the change's GDS against release 1.2's, cell by cell. Only Metal1
# to Metal5 and Via1 to Via4 may differ.
MASKS = $(ECO1_CHECKS)/masks
LAYER_NAMES = $(PLATFORM_DIR)/sg13g2.lyp
check-masks:
	@mkdir -p $(MASKS)
	@$(PYTHON_EXE) eco/gds_layers.py compare build/corr_top/6_final.gds $(ECO1)/6_final.gds --layers $(LAYER_NAMES) \
	  --out $(MASKS)/layers.tsv

# A box on Activ in a copy of the change's GDS must fail the comparison, so
# must a standard cell moved by 1 um, and a box on Metal2 must be listed and
# pass
masks-selftest: SELFTEST = $(ECO1_CHECKS)/selftest
masks-selftest:
	@mkdir -p $(SELFTEST)
	@$(PYTHON_EXE) eco/gds_layers.py plant $(ECO1)/6_final.gds $(SELFTEST)/activ.gds 1/0
	@$(call expect_fail,$(PYTHON_EXE) eco/gds_layers.py compare build/corr_top/6_final.gds $(SELFTEST)/activ.gds \
	  --layers $(LAYER_NAMES) --out $(SELFTEST)/activ.tsv,masks_activ,^FAIL masks: Activ.drawing .1/0)
	@$(PYTHON_EXE) eco/gds_layers.py plant $(ECO1)/6_final.gds $(SELFTEST)/moved.gds move
	@$(call expect_fail,$(PYTHON_EXE) eco/gds_layers.py compare build/corr_top/6_final.gds $(SELFTEST)/moved.gds \
	  --layers $(LAYER_NAMES) --out $(SELFTEST)/moved.tsv,masks_moved,^FAIL masks: .*Activ.drawing .1/0)
	@$(PYTHON_EXE) eco/gds_layers.py plant $(ECO1)/6_final.gds $(SELFTEST)/metal2.gds 10/0
	@$(PYTHON_EXE) eco/gds_layers.py compare build/corr_top/6_final.gds $(SELFTEST)/metal2.gds --layers $(LAYER_NAMES) \
	  --out $(SELFTEST)/metal2.tsv > $(SELFTEST)/masks_metal2.log 2>&1 \
	  || { echo "selftest: masks failed a change on Metal2 alone"; tail -3 $(SELFTEST)/masks_metal2.log; exit 1; }
	@grep -E '^changed Metal2.drawing \(10/0\)|^PASS' $(SELFTEST)/masks_metal2.log
	@rm -f $(SELFTEST)/activ.gds $(SELFTEST)/moved.gds $(SELFTEST)/metal2.gds
	@echo "masks-selftest: the Activ box and the moved cell failed, and the Metal2 box passed"

# Every gate and flop of the top's most isolated group in use leaves its
# registers without a group. The check with used spares left out must fail, and the
# plain check must still pass the same database.
spares-selftest: spares-unused-selftest
spares-unused-selftest:
	@mkdir -p $(SELFTEST)
	@$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/bad_inputs.py spare-use $(CHECK_TOP_DB) $(SELFTEST)/spare_use.odb $(SPARE_PREFIX) \
	  > $(SELFTEST)/spare_use.log 2>&1 || (tail -3 $(SELFTEST)/spare_use.log; exit 1)
	@grep '^used' $(SELFTEST)/spare_use.log
	@$(call expect_fail,$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/spare_distance.py $(SELFTEST)/spare_use.odb \
	  --ceiling $(SPARE_CEILING_corr_top) --prefix $(SPARE_PREFIX) --unused-only,spare_unused,^FAIL.*over 150 um from a spare group)
	@test $$(grep -c '^used: ' $(SELFTEST)/spare_unused.log) = 11 \
	  || { echo "selftest: spare_unused did not find the 11 used spares"; exit 1; }
	@$(OPENROAD_CHECK) $(CHECK_SCRIPTS)/spare_distance.py $(SELFTEST)/spare_use.odb --ceiling $(SPARE_CEILING_corr_top) \
	  --prefix $(SPARE_PREFIX) > $(SELFTEST)/spare_counted.log 2>&1 \
	  || { echo "selftest: spare_distance failed the database with every spare counted"; tail -3 $(SELFTEST)/spare_counted.log; exit 1; }
	@echo "spares-unused-selftest: the used spares were left out and their registers failed"
