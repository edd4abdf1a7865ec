# Release 1.3: version 0x02 as a metal-only change on release 1.2's top.
# Release 1.2's RTL, scripts and build folders are left as they are. The
# change's sources are a patched copy in its own build folder.
ECO1 = build/corr_top_eco1
ECO1_SOURCE = $(ECO1)/src
ECO1_COPIED = rtl model tb

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/.patched

$(ECO1_SOURCE)/.patched: eco/version2.patch $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*')
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	find $(ECO1_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch -s < eco/version2.patch
	touch $@

# The patched RTL through release 1.2's synthesis, in the change's folder.
# The top leaves the tile out only when its files are named as hardened RTL,
# so the copies' paths are named here.
ECO1_DESIGN = designs/corr_top_eco1.json
ECO1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))
ECO1_HARDENED = $(ECO1_SOURCE)/rtl/corr_tile.sv $(ECO1_SOURCE)/rtl/lag_slice.sv
ECO1_LEVEL = LEVEL=corr_top BUILD=$(ECO1) DESIGN_JSON=$(ECO1_DESIGN) RTL_FILES="$(ECO1_RTL)" \
  HARDENED_RTL="$(ECO1_HARDENED)" FINAL_SOURCE=5_eco

.PHONY: eco1-synth
eco1-synth: $(ECO1_SOURCE)/.patched
	$(MAKE) $(ECO1_LEVEL) $(ECO1)/1_synth.v

# The ECO stage on a copy of release 1.2's final top: rewiring by query,
# then routing of the touched nets alone. Release 1.2's database is only
# read.
ECO1_INPUT = build/corr_top/6_final.odb

# The router keeps one violation that the routing session makes up (at the
# end of a fixed rectangle joined to another of its net) through every
# iteration, so ten iterations are enough
ECO1_ROUTE_ITER = 10
ifneq ($(BUILD),$(ECO1))
$(ECO1)/5_eco.odb: $(ECO1_INPUT) eco/rewire.py eco/route.py eco/wire_shapes.py
	@mkdir -p $(@D)
	@rm -f $(ECO1)/5_1_rewire.odb $@
	cp $(ECO1_INPUT) $(ECO1)/5_0_input.odb
	$(OPENROAD_PYTHON) eco/rewire.py $(ECO1)/5_0_input.odb $(ECO1)/5_1_rewire.odb $(ECO1)/5_eco.touched.txt \
	  $(ECO1)/5_eco.spares.tsv > $(ECO1)/5_1_rewire.log 2>&1; test -f $(ECO1)/5_1_rewire.odb || (tail -20 $(ECO1)/5_1_rewire.log; exit 1)
	@grep -E '^(spares used|nets touched)' $(ECO1)/5_1_rewire.log
	DROUTE_END_ITER=$(ECO1_ROUTE_ITER) $(OPENROAD_PYTHON) eco/route.py $(ECO1)/5_1_rewire.odb $@ $(ECO1)/5_eco.touched.txt $(ECO1)/5_eco \
	  > $(ECO1)/5_eco.log 2>&1; test -f $@ || (grep -v 'DRT-021[56]' $(ECO1)/5_eco.log | tail -20; exit 1)
	@grep -E '^(stored wires|router violations|violation at|route attempt|new wires|routed)' $(ECO1)/5_eco.log
endif

# The whole change: release 1.2's top, the patched synthesis, the ECO stage
# and the change's final files by release 1.2's final and stream rules
.PHONY: eco1
eco1: $(ECO1_SOURCE)/.patched
	$(MAKE) LEVEL=corr_top final gds
	$(MAKE) $(ECO1_LEVEL) $(ECO1)/1_synth.v
	$(MAKE) $(ECO1)/5_eco.odb
	$(MAKE) $(ECO1_LEVEL) final gds $(ECO1)/6_final.spares.tsv

# The touched nets over the AHB logic, with the used spares in red and the
# unused ones in orange
.PHONY: eco1-picture
eco1-picture: $(ECO1)/6_final.odb $(ECO1)/5_eco.touched.txt $(ECO1)/5_eco.spares.tsv eco/picture_dump.py eco/picture_nets.py eco/wire_shapes.py
	$(OPENROAD_PYTHON) eco/picture_dump.py $< $(ECO1)/5_eco.touched.txt $(ECO1)/5_eco.spares.tsv $(ECO1)/picture.tsv \
	  > $(ECO1)/picture.log 2>&1; grep -q '^picture_dump:' $(ECO1)/picture.log || (tail -20 $(ECO1)/picture.log; exit 1)
	$(PYTHON_EXE) eco/picture_nets.py $(ECO1)/picture.tsv runs/corr_top_eco1_nets.png >> $(ECO1)/picture.log 2>&1 \
	  || (tail -20 $(ECO1)/picture.log; exit 1)
	@ls -l runs/corr_top_eco1_nets.png
