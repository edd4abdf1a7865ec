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
