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

# RELEASE=1 gives every sign-off run --release
signoff:
	RELEASE=$(RELEASE) scripts/signoff.sh

# hand-off views of every level: GDS, abstract, timing views at each corner, netlist, parasitics and constraints
HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical

# the top's parasitics are those of its views, extracted as in its routed repair and sign-off
HANDOFF_SPEF = $(if $(filter slc_top,$(1)),$(call VIEWS,$(1))/logs/$(1)_typical.spef,$(call RESULTS,$(1))/6_final.spef)

handoff: $(foreach level,$(LEVELS),$(level)-final)
	$(MAKE) views slc_top-views
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level) && \
	  cp $(call WORK,$(level))/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(call VIEWS,$(level))/$(level).lef $(HANDOFF)/$(level)/ && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(call VIEWS,$(level))/$(level)_$(corner).lib $(HANDOFF)/$(level)/ &&) \
	  cp $(call RESULTS,$(level))/6_final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp $(call HANDOFF_SPEF,$(level)) $(HANDOFF)/$(level)/$(level).spef && \
	  cp constraints/$(level).sdc $(HANDOFF)/$(level)/ &&) true
	$(MAKE) handoff-eco
	ls -l $(HANDOFF)/*

# the ECO revision: the data partition from its ECO layout, and the top with the ECO GDS and with views that see
# the ECO partition's; the top's own database is only read
DATA_ECO := build/slc_data_eco
TOP_ECO := build/slc_top_eco
TOP_ECO_PARTITIONS := $(TOP_ECO)/partitions

.PHONY: handoff-eco slc_top-eco-views slc_top-eco-views-write

handoff-eco:
	$(MAKE) slc_data-eco
	$(MAKE) slc_top-eco-gds slc_top-eco-views
	mkdir -p $(HANDOFF)/slc_data_eco $(HANDOFF)/slc_top_eco
	cp $(DATA_ECO)/final.gds $(HANDOFF)/slc_data_eco/slc_data.gds
	cp $(DATA_ECO)/views/slc_data.lef $(foreach corner,$(HANDOFF_CORNERS),$(DATA_ECO)/views/slc_data_$(corner).lib) \
	  $(HANDOFF)/slc_data_eco/
	cp $(DATA_ECO)/final.v $(HANDOFF)/slc_data_eco/slc_data.v
	cp $(DATA_ECO)/views/logs/slc_data_typical.spef $(HANDOFF)/slc_data_eco/slc_data.spef
	cp constraints/slc_data.sdc $(HANDOFF)/slc_data_eco/
	cp $(TOP_ECO)/final.gds $(HANDOFF)/slc_top_eco/slc_top.gds
	cp $(TOP_ECO)/views/slc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ECO)/views/slc_top_$(corner).lib) \
	  $(HANDOFF)/slc_top_eco/
	cp $(call RESULTS,slc_top)/6_final.v $(HANDOFF)/slc_top_eco/slc_top.v
	cp $(TOP_ECO)/views/logs/slc_top_typical.spef $(HANDOFF)/slc_top_eco/slc_top.spef
	cp constraints/slc_top.sdc $(HANDOFF)/slc_top_eco/

# the partitions' views gathered in one folder, which the top's views then read in place of each partition's own
slc_top-eco-views:
	mkdir -p $(TOP_ECO_PARTITIONS)
	cp $(DATA_ECO)/views/slc_data.lef $(DATA_ECO)/views/slc_data_*.lib $(TOP_ECO_PARTITIONS)/
	cp $(call VIEWS,slc_tag)/slc_tag.lef $(call VIEWS,slc_tag)/slc_tag_*.lib $(TOP_ECO_PARTITIONS)/
	$(MAKE) slc_top-eco-views-write PARTITION_VIEWS=$(TOP_ECO_PARTITIONS)

define TOP_ECO_VIEWS
slc_top-eco-views-write:
	$(call WRITE_VIEWS,slc_top,$(call RESULTS,slc_top)/6_final.odb,$(ROOT)/$(TOP_ECO)/views)
endef
$(eval $(TOP_ECO_VIEWS))

clean:
	rm -rf build/*
