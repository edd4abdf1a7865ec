# Hand-off of version 0x02 and the comparison of its top view with flat timing
ECO1_HANDOFF = $(HANDOFF_DIR)/corr_top_eco1
ECO1_COMPARE = build/model_compare_eco1

# The level rules run on the change's folder. The top's views are fitted on
# the change's final files, under SDCs resolved on its own netlist and
# parasitics.
ECO1_VIEWS = TOP_FINAL=$(ECO1)/6_final TOP_RAW_DIR=$(ECO1)/block_views TOP_BOUNDED_DIR=$(ECO1)/block_views/bounded \
  TOP_HANDOFF_DIR=$(ECO1_HANDOFF) COMPARE_DIR=$(ECO1_COMPARE)

# The change's layout is built by make eco1 alone, so the hand-off stops
# rather than rebuild it. Stage settings are left out of the staleness test
# (-o), because every settings file is rewritten on a dry run and would
# otherwise show the whole flow as out of date.
ECO1_LAYOUT = $(addprefix $(ECO1)/6_final.,odb def v spef slow.spef fast.spef gds)
ECO1_STAGE_VARS = platform synth floorplan pdn place spares stitch cts grt route final eco cts_level grt_level
ECO1_SETTLED = $(addprefix -o ,$(sort $(wildcard $(ECO1)/vars/*.txt) $(ECO1_STAGE_VARS:%=$(ECO1)/vars/%.txt)))

# write_abstract_lef puts no date or tool version in the file, so the two
# LEFs are compared whole
same_lef = cmp -s $(1) $(2) && echo "eco1-handoff: $(1) is the same as $(2)" \
  || { diff $(2) $(1) | head -6; echo "eco1-handoff: $(1) differs from $(2)"; false; }

.PHONY: eco1-handoff eco1-model-compare eco1-handoff-selftest
eco1-handoff:
	@stale=$$($(MAKE) -n --no-print-directory $(ECO1_LEVEL) $(ECO1_SETTLED) $(ECO1_LAYOUT) 2>&1 | grep -v -e 'is up to date' -e 'Nothing to be done'); \
	if [ -n "$$stale" ]; then echo "$$stale" | head -5; \
	  echo "eco1-handoff: the change's layout is missing or out of date, and make eco1 builds it"; exit 1; fi
	$(MAKE) $(ECO1_LEVEL) $(ECO1_SETTLED) $(ECO1_VIEWS) HANDOFF_LEVEL_DIR=$(ECO1_HANDOFF) \
	  HANDOFF_SPARES=$(ECO1)/6_final.spare_use.tsv handoff-level
	@$(call same_lef,$(ECO1_HANDOFF)/corr_top.lef,$(HANDOFF_DIR)/corr_top/corr_top.lef)
	python3 -B $(COMMON)/handoff_manifest.py $(HANDOFF_DIR) corr_top_eco1:corr_top
	python3 -B tests/handoff/sdc_compare.py --handoff $(HANDOFF_DIR) --level corr_top_eco1:corr_top --out build/handoff_sdc_test

# Release 1.2's spare table of the change's layout, with the use of each
# cell that the change connected, as the ECO stage lists them
$(ECO1)/6_final.spare_use.tsv: $(ECO1)/6_final.odb $(ECO1)/6_final.spares.tsv $(ECO1)/5_eco.spares.tsv eco/spare_use.py
	@rm -f $@
	@$(OPENROAD_PYTHON) eco/spare_use.py $< $(ECO1)/6_final.spares.tsv $(ECO1)/5_eco.spares.tsv $@ $(SPARE_PREFIX) \
	  > $(@:.tsv=.log) 2>&1; test -f $@ || { tail -3 $(@:.tsv=.log); exit 1; }
	@tail -1 $(@:.tsv=.log)

$(foreach setting,$(ECO1_VIEWS),$(eval eco1-model-compare: $(setting)))
eco1-model-compare:
	@echo "model-compare: the top of version 0x02 from $(TOP_FINAL)"
	$(TOP_COMPARE) compare

# Faulty inputs: a pin moved in a copy of the change's LEF, a file missing
# from and a file added to copies of its hand-off folder, spare lists that
# leave out a used cell or name unused ones, and the project's own SDCs in
# place of the hand-off ones
ECO1_SELFTEST = build/handoff_selftest
ECO1_WIRED = spare_x1903_y227_nand0 spare_x1903_y227_inv0/A
eco1_expect_fail = if { $(3); } > $(ECO1_SELFTEST)/$(1).log 2>&1; then echo "selftest: $(1) passed a faulty input"; exit 1; fi; \
  grep -q -E '$(2)' $(ECO1_SELFTEST)/$(1).log \
  || { echo "selftest: $(1) failed for another reason"; tail -3 $(ECO1_SELFTEST)/$(1).log; exit 1; }; \
  grep -m 1 -E '$(2)' $(ECO1_SELFTEST)/$(1).log | cut -c 1-200
eco1_copy_folder = rm -rf $(ECO1_SELFTEST)/$(1) && mkdir -p $(ECO1_SELFTEST)/$(1)/corr_top_eco1 && \
  for file in $(ECO1_HANDOFF)/*; do ln -s $(CURDIR)/$$file $(ECO1_SELFTEST)/$(1)/corr_top_eco1/; done

eco1-handoff-selftest:
	@mkdir -p $(ECO1_SELFTEST)
	@awk '/^ *RECT / && !moved {$$2 += 0.48; $$4 += 0.48; moved = 1} {print}' $(ECO1_HANDOFF)/corr_top.lef > $(ECO1_SELFTEST)/moved_pin.lef
	@$(call eco1_expect_fail,lef,differs from,$(call same_lef,$(ECO1_SELFTEST)/moved_pin.lef,$(HANDOFF_DIR)/corr_top/corr_top.lef))
	@$(call eco1_copy_folder,missing) && rm $(ECO1_SELFTEST)/missing/corr_top_eco1/corr_top.spares.tsv
	@$(call eco1_expect_fail,manifest_missing,corr_top.spares.tsv is missing,\
	  python3 -B $(COMMON)/handoff_manifest.py $(ECO1_SELFTEST)/missing corr_top_eco1:corr_top)
	@$(call eco1_copy_folder,unlisted) && touch $(ECO1_SELFTEST)/unlisted/corr_top_eco1/corr_top_eco1.lef
	@$(call eco1_expect_fail,manifest_unlisted,corr_top_eco1.lef is not a hand-off file,\
	  python3 -B $(COMMON)/handoff_manifest.py $(ECO1_SELFTEST)/unlisted corr_top_eco1:corr_top)
	@$(OPENROAD_PYTHON) eco/wire_spare.py $(ECO1)/6_final.odb $(ECO1_SELFTEST)/wired.odb $(ECO1_WIRED) \
	  > $(ECO1_SELFTEST)/wired.log 2>&1; test -f $(ECO1_SELFTEST)/wired.odb || { tail -3 $(ECO1_SELFTEST)/wired.log; exit 1; }
	@printf '# instance\tcell\tgroup\tuse\n%s\t%s\t%s\t%s\n%s\t%s\t%s\t%s\n' \
	  spare_x1903_y227_nand0 sg13g2_nand2_1 x1903_y227 'drives spare_x1903_y227_inv0/A' \
	  spare_x1903_y227_tiehi0 sg13g2_tiehi x1903_y227 'holds both inputs of spare_x1903_y227_nand0 high' \
	  > $(ECO1_SELFTEST)/two.tsv
	@head -2 $(ECO1_SELFTEST)/two.tsv > $(ECO1_SELFTEST)/one.tsv
	@$(OPENROAD_PYTHON) eco/spare_use.py $(ECO1_SELFTEST)/wired.odb $(ECO1)/6_final.spares.tsv $(ECO1_SELFTEST)/two.tsv \
	  $(ECO1_SELFTEST)/wired.tsv $(SPARE_PREFIX) > $(ECO1_SELFTEST)/spare_use.log 2>&1; \
	  test -f $(ECO1_SELFTEST)/wired.tsv || { echo "selftest: spare_use failed on the wired copy"; tail -1 $(ECO1_SELFTEST)/spare_use.log; exit 1; }
	@test "$$(awk -F '\t' '!/^#/ && $$6 != "-" {print $$1}' $(ECO1_SELFTEST)/wired.tsv | tr '\n' ' ')" = \
	  "spare_x1903_y227_nand0 spare_x1903_y227_tiehi0 " || { echo "selftest: spare_use marked other cells"; exit 1; }
	@tail -1 $(ECO1_SELFTEST)/spare_use.log
	@$(call eco1_expect_fail,spare_unlisted,tiehi0 drives .* but is not listed,\
	  $(OPENROAD_PYTHON) eco/spare_use.py $(ECO1_SELFTEST)/wired.odb $(ECO1)/6_final.spares.tsv \
	  $(ECO1_SELFTEST)/one.tsv $(ECO1_SELFTEST)/unlisted.tsv $(SPARE_PREFIX) && test -f $(ECO1_SELFTEST)/unlisted.tsv)
	@$(call eco1_expect_fail,spare_unused,nand0 is listed but drives no functional load,\
	  $(OPENROAD_PYTHON) eco/spare_use.py $(ECO1)/6_final.odb $(ECO1)/6_final.spares.tsv \
	  $(ECO1_SELFTEST)/two.tsv $(ECO1_SELFTEST)/unused.tsv $(SPARE_PREFIX) && test -f $(ECO1_SELFTEST)/unused.tsv)
	@mkdir -p $(ECO1_SELFTEST)/sdc/corr_top_eco1
	@cp constraints/corr_top.func.sdc constraints/corr_top.shift.sdc $(ECO1_SELFTEST)/sdc/corr_top_eco1/
	@$(call eco1_expect_fail,sdc_compare,^FAIL corr_top_eco1 .*file access,\
	  python3 -B tests/handoff/sdc_compare.py --handoff $(HANDOFF_DIR) --level corr_top_eco1:corr_top \
	  --sdc $(ECO1_SELFTEST)/sdc --out $(ECO1_SELFTEST)/sdc)
	@test $$(grep -c '^FAIL corr_top_eco1 .*file access' $(ECO1_SELFTEST)/sdc_compare.log) = 4 \
	  || { echo "selftest: not every session of the change failed on file access"; exit 1; }
	@echo "eco1-handoff-selftest: every check of the change's hand-off failed on its faulty input"
