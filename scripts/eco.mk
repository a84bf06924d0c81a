# ECO SOURCES
# The RTL and benches of release 1.2 stay as they were, so that the flow rebuilds its layouts
# exactly. The changes since are patches in eco/, applied to a copy in build/eco/src together
# with the design files, whose paths then point into the copy.
eco_src     := build/eco/src
eco_patches := $(sort $(wildcard eco/*.patch))
eco_inputs   = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv designs/*.json)) design.json \
	$(eco_patches) scripts/eco_sources.py

build/eco/sources.sum: FORCE
	$(call content_sum,$(eco_inputs),)

$(eco_src)/design.json: build/eco/sources.sum
	python3 scripts/eco_sources.py --out $(eco_src) --patches $(eco_patches)

$(eco_src)/designs/compositor.json: $(eco_src)/design.json ;

.PHONY: eco-sources
eco-sources: $(eco_src)/design.json

# The source list of a design file in the copy, read when a recipe runs.
eco_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
