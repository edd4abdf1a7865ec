# Version 0x02's bench test on release 1.2's RTL, which must fail it
ECO1_ON_12 = $(ECO1)/bench_on_1.2
ECO1_ON_12_RUN = +test=bank_commit +seed=19
ECO1_ON_12_FAILURE = in the hclk cycle of the commit BANK reads [0-9a-f]+, PENDING clear with ACTIVE

# The change's design file with release 1.2's RTL and model, and the patched
# bench with the one run
define ECO1_ON_12_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
source = sys.argv[2] + "/"
design["files"] = [name.replace(source, "") for name in design["files"]]
design["model"] = design["model"].replace(source, "")
design["bench"]["plusargs"] = [sys.argv[3]]
json.dump(design, sys.stdout, indent=1)
endef
export ECO1_ON_12_DESIGN

.PHONY: eco1-bench-on-1.2
eco1-bench-on-1.2: $(ECO1_SOURCE)/.patched
	@mkdir -p $(ECO1_ON_12)
	@python3 -c "$$ECO1_ON_12_DESIGN" $(ECO1_DESIGN) $(ECO1_SOURCE) "$(ECO1_ON_12_RUN)" > $(ECO1_ON_12)/design.json
	@sed -e 's|^design = .*|design = "$(ECO1_ON_12)/design.json"|' signoff/corr_top_eco1.toml > $(ECO1_ON_12)/config.toml
	@grep -q '^design = "$(ECO1_ON_12)/design.json"' $(ECO1_ON_12)/config.toml \
	  || { echo "eco1-bench-on-1.2: no design line in signoff/corr_top_eco1.toml"; exit 1; }
	@if signoff run $(ECO1_ON_12)/config.toml --only design,bench -j 4 --out $(ECO1_ON_12)/signoff \
	    > $(ECO1_ON_12)/signoff.log 2>&1; then \
	  echo "eco1-bench-on-1.2: the bench passed on release 1.2's RTL"; exit 1; fi
	@grep -q '^PASS  design' $(ECO1_ON_12)/signoff.log && grep -q '^FAIL  bench' $(ECO1_ON_12)/signoff.log \
	  || { echo "eco1-bench-on-1.2: failed for another reason"; tail -3 $(ECO1_ON_12)/signoff.log; exit 1; }
	@grep -hE '$(ECO1_ON_12_FAILURE)' $(ECO1_ON_12)/signoff/bench/run.*.log \
	  || { echo "eco1-bench-on-1.2: the bench failed without the commit read"; tail -3 $(ECO1_ON_12)/signoff.log; exit 1; }
	@echo "eco1-bench-on-1.2: the bench fails on release 1.2's RTL at the commit read"
