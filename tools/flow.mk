# make -f tools/flow.mk slc_data-place   (stages: synth, floorplan, place, cts, def, image, timing, check, views)
# STANDIN=DIR takes DIR/LEVEL.sv in place of the RTL and builds in DIR/LEVEL.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBS := $(PLATFORM_DIR)/lib/NLDM
LEFS := $(PLATFORM_DIR)/lef

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
VIEWER := openroad
LEVELS := slc_data slc_tag slc_top
PARTITIONS := slc_data slc_tag

# threads per run; the whole team budget is 6, so two levels can run side by side at 3
THREADS ?= 3

# slow corner for synthesis, with every threshold that placement may pick
VT_TAGS := L R SL
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS),$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(LIBS)/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_2*.lib*))))
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS_slc_data := fakeram_256x128 fakeram_256x64
MACROS_slc_tag := fakeram7_128x64 fakeregfile_128x64
MACROS_slc_top :=
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ifeq ($(STANDIN),)
WORK = $(ROOT)/build/$(1)
SOURCES = $(shell python3 -c 'import json,glob,sys; d=json.load(open("$(ROOT)/designs/$(1).json")); \
  print(" ".join(f for p in d["files"] for f in sorted(glob.glob("$(ROOT)/"+p))))')
else
WORK = $(abspath $(STANDIN))/$(1)
SOURCES = $(ROOT)/rtl/slc_pkg.sv $(abspath $(STANDIN))/$(1).sv
endif
RESULTS = $(call WORK,$(1))/results/asap7/$(1)/base
VIEWS = $(call WORK,$(1))/views

# the top sees each partition through the views of its placed layout
BLOCK_LIBS_slc_top = $(foreach part,$(PARTITIONS),$(call VIEWS,$(part))/$(part)_slow.lib)
BLOCK_LEFS_slc_top = $(foreach part,$(PARTITIONS),$(call VIEWS,$(part))/$(part).lef)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call WORK,$(1)) \
  OPENROAD_EXE=$(PNR) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' \
  BLOCK_VIEWS='$(foreach part,$(PARTITIONS),$(call VIEWS,$(part)))' \
  SYNTH_NETLIST_FILES=$(call WORK,$(1))/synth.v \
  -o $(call RESULTS,$(1))/1_2_yosys.v -o $(call RESULTS,$(1))/1_2_yosys.sdc

define LEVEL_RULES
$(call WORK,$(1))/synth.v: $(call SOURCES,$(1)) $(ROOT)/constraints/$(1).sdc $(ROOT)/tools/synth.tcl
	mkdir -p $(call WORK,$(1))
	cd $(ROOT) && SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS='$(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(BLOCK_LIBS_$(1))' \
	  TECH_LEF=$(LEFS)/asap7_tech_1x_201209.lef \
	  SYNTH_LEFS='$(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEFS)/$(m).lef) $(BLOCK_LEFS_$(1))' \
	  SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_BLACKBOXES='$(if $(filter slc_top,$(1)),$(PARTITIONS))' \
	  SYNTH_INCLUDE=$(ROOT)/rtl \
	  $(SYNTH) tools/synth.tcl $(1) $$@.tmp constraints/$(1).sdc $(call SOURCES,$(1)) \
	  > $(call WORK,$(1))/synth.log 2>&1
	mv $$@.tmp $$@

$(call RESULTS,$(1))/1_2_yosys.v: $(call WORK,$(1))/synth.v
	mkdir -p $$(@D)
	cp $$< $$@

$(call RESULTS,$(1))/1_2_yosys.sdc: $(ROOT)/constraints/$(1).sdc
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-def $(1)-image $(1)-timing $(1)-check $(1)-views
$(1)-synth: $(call WORK,$(1))/synth.v

$(1)-floorplan $(1)-place $(1)-cts: $(1)-%: $(call RESULTS,$(1))/1_2_yosys.v $(call RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) $$*

$(1)-def: $(1)-place
	cd $(ROOT) && DATABASE=$(call RESULTS,$(1))/3_place.odb DEF=$(call WORK,$(1))/placed.def \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/write_def.tcl

$(1)-image: $(1)-def
	cd $(ROOT) && DEF=$(call WORK,$(1))/placed.def IMAGE=$(call WORK,$(1))/placed.png \
	  LEFS='$(LEFS)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEFS)/$(m).lef) $(BLOCK_LEFS_$(1))' \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -threads $(THREADS) scripts/layout_image.tcl

$(1)-timing: $(1)-place
	cd $(ROOT) && LEVEL=$(1) CONSTRAINTS=constraints/$(1).sdc \
	  SLOW_LIBS='$(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(BLOCK_LIBS_$(1))' \
	  DATABASE=$(call RESULTS,$(1))/3_place.odb FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/placed_timing.tcl > $(call WORK,$(1))/placed_timing.txt 2>&1
	grep -E '^(wns|tns|cells|flops|scan|vt)' $(call WORK,$(1))/placed_timing.txt

$(1)-check: $(1)-def
	cd $(ROOT) && python3 scripts/check_floorplan.py $(1) $(call WORK,$(1))/placed.def

$(1)-views: $(1)-place
	mkdir -p $(call VIEWS,$(1))
	for corner in slow fast; do \
	  cd $(ROOT) && LEVEL=$(1) CORNER=$$$$corner CONSTRAINTS=constraints/$(1).sdc \
	    CORNER_LIBS="$$$$(if [ $$$$corner = slow ]; then echo '$(SLOW_CELL_LIBS)'; else echo '$(subst _SS_,_FF_,$(SLOW_CELL_LIBS))'; fi) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib)" \
	    DATABASE=$(call RESULTS,$(1))/3_place.odb VIEWS=$(call VIEWS,$(1)) \
	    $(PNR) -exit -threads $(THREADS) -no_init scripts/write_views.tcl || exit 1; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))
