# Abbeyleix-SLC: one command per result; see the README for the order

SHELL := /bin/bash
LEVELS := slc_data slc_tag slc_top

include tools/flow.mk
include tools/equiv.mk
include tools/eco.mk
include tb/bench.mk
include formal/model.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: all lint place views check ci signoff handoff clean

all: place

lint:
	mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' \
	  > build/lint/ICGx1_ASAP7_75t_R.v
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl --top-module slc_top \
	  rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv)) \
	  build/lint/ICGx1_ASAP7_75t_R.v

place: $(foreach level,$(LEVELS),$(level)-place)

views: slc_data-views slc_tag-views

check: $(foreach level,$(LEVELS),$(level)-check)

# the landing test: the sign-off command's function checks, the flow at full size, early sign-off,
# the floorplan targets and equivalence
ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

# hand-off views of every level: GDS, abstract, timing views at each corner, netlist, parasitics and constraints
HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical

handoff: $(foreach level,$(LEVELS),$(level)-final)
	$(MAKE) views slc_top-views
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level) && \
	  cp $(call WORK,$(level))/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(call VIEWS,$(level))/$(level).lef $(HANDOFF)/$(level)/ && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(call VIEWS,$(level))/$(level)_$(corner).lib $(HANDOFF)/$(level)/ &&) \
	  cp $(call RESULTS,$(level))/6_final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp $(call RESULTS,$(level))/6_final.spef $(HANDOFF)/$(level)/$(level).spef && \
	  cp constraints/$(level).sdc $(HANDOFF)/$(level)/ &&) true
	ls -l $(HANDOFF)/*

clean:
	rm -rf build/*
