# make -f tools/flow.mk slc_data-place   (stages: synth, floorplan, place, cts, grt, route, final, def, image, timing,
# check, views)
# STANDIN=DIR takes DIR/LEVEL.sv in place of the RTL and builds in DIR/LEVEL.
# PARTITION_VIEWS=DIR gives the top the views in DIR in place of each partition's own (views-trial writes them).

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

# threads per run; the landing test and make signoff build every level at 4
THREADS ?= 4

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
VIEW_CORNERS := slow fast typical
CORNER_CELL_LIBS = $(if $(filter fast,$(1)),$(subst _SS_,_FF_,$(SLOW_CELL_LIBS)),$(if $(filter typical,$(1)),$(subst _SS_,_TT_,$(SLOW_CELL_LIBS)),$(SLOW_CELL_LIBS)))

# the top sees each partition through the views of its placed layout
PARTITION_VIEWS ?=
TOP_VIEWS = $(if $(PARTITION_VIEWS),$(abspath $(PARTITION_VIEWS)),$(call VIEWS,$(1)))
BLOCK_LIBS_slc_top = $(foreach part,$(PARTITIONS),$(call TOP_VIEWS,$(part))/$(part)_slow.lib)
BLOCK_LEFS_slc_top = $(foreach part,$(PARTITIONS),$(call TOP_VIEWS,$(part))/$(part).lef)
BLOCK_FAST_LIBS_slc_top = $(foreach part,$(PARTITIONS),$(call TOP_VIEWS,$(part))/$(part)_fast.lib)
BLOCK_TYPICAL_LIBS_slc_top = $(foreach part,$(PARTITIONS),$(call TOP_VIEWS,$(part))/$(part)_typical.lib)

# the top's gate and views extract its routed layout as its routed repair does (flow/slc_top/extract_routed.tcl)
ROUTED_EXTRACTION_slc_top = ROUTED_EXTRACTION_TCL=$(ROOT)/flow/slc_top/extract_routed.tcl ROUTED_EXTRACTOR=$(VIEWER) \
  TECH_LEF=$(LEFS)/asap7_tech_1x_201209.lef SC_LEF='$(CELL_LEFS)' ADDITIONAL_LEFS='$(BLOCK_LEFS_slc_top)' \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# content stamps: each stage has a stamp of its inputs' checksums, rewritten only when they change, so that a stage
# is redone when the content of its inputs changes and not when only their dates do. Comment lines of settings,
# hooks and constraints are left out of their checksums. The thread count is an input too, since the tools repeat
# a result exactly only at the same count.
STAMPS = $(call WORK,$(1))/stamps
define WRITE_STAMP
	mkdir -p $$(@D)
	{ for file in $(1); do [ -f $$$$file ] || exit 1; case $$$$file in \
	    *.mk|*.tcl|*.sdc) echo "$$$$(sed '/^[[:space:]]*#/d' $$$$file | md5sum | cut -d' ' -f1)  $$$$file";; \
	    *) md5sum $$$$file;; esac; done; echo '$(2)'; echo 'threads $(THREADS)'; } > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the layout's inputs by the stage that first reads them; every other file of flow/ counts for the floorplan
FLOW_FILES = $(sort $(wildcard $(ROOT)/flow/*.tcl $(ROOT)/flow/$(1)/*))
PLACE_INPUTS = $(ROOT)/flow/pins_by_placement.tcl $(ROOT)/flow/scan_stitch.tcl
CTS_INPUTS = $(ROOT)/flow/cts_pre.tcl $(ROOT)/flow/cts_post.tcl $(ROOT)/tools/cts_balance.tcl $(wildcard $(ROOT)/flow/$(1)/clock_pre.tcl \
  $(ROOT)/flow/$(1)/clock_trunk.tcl)
# global_route.tcl is read by the floorplan step, as FASTROUTE_TCL, and its layer settings travel in the database to
# placement and global routing, so it counts for the floorplan; global routing alone never rereads it
GRT_INPUTS =
ROUTE_INPUTS = $(wildcard $(ROOT)/flow/route_*.tcl)
FLOORPLAN_INPUTS = $(filter-out $(PLACE_INPUTS) $(call CTS_INPUTS,$(1)) $(GRT_INPUTS) $(ROUTE_INPUTS),$(call FLOW_FILES,$(1)))
LAYOUT_STAMPS = $(foreach stage,floorplan place cts grt route final,$(call STAMPS,$(1))/$(stage))

# the stamps are checked on every call
.PHONY: stamp-check
stamp-check:

# make is given -o on the stock flow's synthesis input, so that it never runs its own synthesis and takes the
# netlist's date alone, and on the settings files, which it would otherwise follow by date. The GDS merge depends
# on a phony check of its viewer, so without -o it runs at every call and writes a GDS with new date stamps, which
# no longer matches the one that a sign-off run judged.
# The stock flow runs serially even under make -j: its copied SDC files have no rule of their own, so a
# parallel make asks for 2_1_floorplan.sdc before the step that writes it has run
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(ROOT)/tools/stages.mk \
  STAGE_STAMPS=$(call STAMPS,$(1)) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call WORK,$(1)) \
  OPENROAD_EXE=$(PNR) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' \
  BLOCK_VIEWS='$(sort $(foreach part,$(PARTITIONS),$(call TOP_VIEWS,$(part))))' \
  SYNTH_NETLIST_FILES=$(call WORK,$(1))/synth.v \
  CTS_BALANCE_HOOK=$(ROOT)/tools/cts_balance.tcl \
  -o check-klayout -o $(call RESULTS,$(1))/1_1_yosys_canonicalize.rtlil $(foreach file,$(call FLOW_FILES,$(1)),-o $(file))

define LEVEL_RULES
$(call STAMPS,$(1))/synth $(call LAYOUT_STAMPS,$(1)): stamp-check

$(call STAMPS,$(1))/synth:
	$(call WRITE_STAMP,$(call SOURCES,$(1)) $(ROOT)/constraints/$(1).sdc /opt/signoff/sdc.tcl $(ROOT)/tools/synth.tcl \
	  $(BLOCK_LIBS_$(1)) $(BLOCK_LEFS_$(1)),$(SLOW_CELL_LIBS) $(MACROS_$(1)) $(DONT_USE))

$(call STAMPS,$(1))/floorplan:
	$(call WRITE_STAMP,$(call FLOORPLAN_INPUTS,$(1)) $(BLOCK_LEFS_$(1)),$(DONT_USE))

$(call STAMPS,$(1))/place:
	$(call WRITE_STAMP,$(PLACE_INPUTS))

$(call STAMPS,$(1))/cts:
	$(call WRITE_STAMP,$(call CTS_INPUTS,$(1)) $(ROOT)/constraints/$(1).sdc /opt/signoff/sdc.tcl \
	  $(BLOCK_LIBS_$(1)) $(BLOCK_FAST_LIBS_$(1)) $(BLOCK_TYPICAL_LIBS_$(1)))

$(call STAMPS,$(1))/grt:
	$(call WRITE_STAMP,$(GRT_INPUTS))

$(call STAMPS,$(1))/route:
	$(call WRITE_STAMP,$(ROUTE_INPUTS))

$(call STAMPS,$(1))/final:
	$(call WRITE_STAMP,$(if $(filter slc_top,$(1)),$(wildcard $(foreach part,$(PARTITIONS),$(ROOT)/build/$(part)/final.gds))))

$(call WORK,$(1))/synth.v: $(call STAMPS,$(1))/synth
	mkdir -p $(call WORK,$(1))
	rm -rf $(call WORK,$(1))/stages
	cd $(ROOT) && SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(call WORK,$(1))/stages \
	  SYNTH_LIBS='$(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(BLOCK_LIBS_$(1))' \
	  TECH_LEF=$(LEFS)/asap7_tech_1x_201209.lef \
	  SYNTH_LEFS='$(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEFS)/$(m).lef) $(BLOCK_LEFS_$(1))' \
	  SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_BLACKBOXES='$(if $(filter slc_top,$(1)),$(PARTITIONS))' \
	  SYNTH_INCLUDE=$(ROOT)/rtl \
	  $(SYNTH) tools/synth.tcl $(1) $$@.tmp constraints/$(1).sdc $(call SOURCES,$(1)) \
	  > $(call WORK,$(1))/synth.log 2>&1
	mv $$@.tmp $$@

# copied only when changed, so that the stock flow sees a new date only on a new netlist or new constraints
$(call RESULTS,$(1))/1_2_yosys.v: $(call WORK,$(1))/synth.v
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(call RESULTS,$(1))/1_2_yosys.sdc: $(ROOT)/constraints/$(1).sdc
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-gate $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-def $(1)-image
.PHONY: $(1)-timing $(1)-check $(1)-views $(1)-views-write $(1)-clean-layout $(1)-stage-image $(1)-stage-timing $(1)-congestion
$(1)-synth: $(call WORK,$(1))/synth.v

$(1)-floorplan $(1)-cts $(1)-grt $(1)-route: $(1)-%: $(call RESULTS,$(1))/1_2_yosys.v $(call RESULTS,$(1))/1_2_yosys.sdc \
  $(call LAYOUT_STAMPS,$(1))
	$(call ORFS,$(1)) $$*

# every stage from the floorplan on, so that the next call starts again from the netlist
$(1)-clean-layout:
	rm -f $(call RESULTS,$(1))/[2-6]_* $(call WORK,$(1))/logs/asap7/$(1)/base/[2-6]_*

# the routed layout as DEF and GDS, for sign-off and for the level above. The GDS is written without dates and
# copied only when it changed, since the top's merge follows its partitions' GDS by date and the top's levels
# check compares each partition's GDS with the one its own run judged.
$(1)-final: $(call RESULTS,$(1))/1_2_yosys.v $(call RESULTS,$(1))/1_2_yosys.sdc $(call LAYOUT_STAMPS,$(1))
	$(call ORFS,$(1)) finish
	cd $(ROOT) && DATABASE=$(call RESULTS,$(1))/6_final.odb DEF=$(call WORK,$(1))/final.def \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/write_def.tcl
	cd $(ROOT) && python3 scripts/gds_fixed_dates.py $(call RESULTS,$(1))/6_final.gds $(call WORK,$(1))/final.tmp.gds
	cmp -s $(call WORK,$(1))/final.tmp.gds $(call WORK,$(1))/final.gds || \
	  cp $(call WORK,$(1))/final.tmp.gds $(call WORK,$(1))/final.gds
	rm $(call WORK,$(1))/final.tmp.gds

# a picture of the last stage that exists (STAGE: 4_cts, 5_1_grt, 5_route or 6_final)
$(1)-stage-image:
	cd $(ROOT) && DATABASE=$(call RESULTS,$(1))/$(STAGE).odb DEF=$(call WORK,$(1))/$(STAGE).def \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/write_def.tcl
	cd $(ROOT) && DEF=$(call WORK,$(1))/$(STAGE).def IMAGE=$(call WORK,$(1))/$(STAGE).png \
	  LEFS='$(LEFS)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEFS)/$(m).lef) $(BLOCK_LEFS_$(1))' \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -threads $(THREADS) scripts/layout_image.tcl

# global routing's overflow over the cells, coloured by module, with the supply straps, the worst bins and their
# nets. The report is the stage's last one, after repair, whose overflow the gate counts.
$(1)-congestion:
	cd $(ROOT) && DATABASE=$(call RESULTS,$(1))/5_1_grt.odb DEF=$(call WORK,$(1))/5_1_grt.def \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/write_def.tcl
	cd $(ROOT) && python3 scripts/congestion_map.py --def $(call WORK,$(1))/5_1_grt.def \
	  --congestion $(call REPORTS,$(1))/congestion_post_recover_power.rpt --image $(call WORK,$(1))/congestion.png \
	  --lefs $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEFS)/$(m).lef) $(BLOCK_LEFS_$(1)) | tee $(call WORK,$(1))/congestion.txt

# the gate figures are written after every placement
$(1)-place: $(call RESULTS,$(1))/1_2_yosys.v $(call RESULTS,$(1))/1_2_yosys.sdc $(call LAYOUT_STAMPS,$(1))
	$(call ORFS,$(1)) place
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk $(1)-gate

# the gate figures of the last stage that exists, with global routing's overflow and the router's violations.
# The top's routed stages are timed on OpenROAD's extraction, which its routed repair and sign-off use.
$(1)-gate:
	cd $(ROOT) && overflow= && drc= && \
	  if [ -f $(call LOGS,$(1))/5_1_grt.log ] && [ -n "$$(filter-out 3_place 4_cts,$$(call GATE_STAGE,$(1)))" ]; then \
	    overflow=$$$$(grep -h 'GRT-9010' $(call LOGS,$(1))/5_1_grt.log | tail -n 1 | sed -E 's/.* by ([0-9]+) tracks.*/\1/'); \
	    overflow=$$$${overflow:-0}; fi && \
	  if [ -f $(call REPORTS,$(1))/5_route_drc.rpt ] && [ -n "$$(filter 5_route 6_final,$$(call GATE_STAGE,$(1)))" ]; then \
	    drc=$$$$(grep -c 'violation type' $(call REPORTS,$(1))/5_route_drc.rpt || true); fi && \
	  LEVEL=$(1) CONSTRAINTS=constraints/$(1).sdc OVERFLOW=$$$$overflow DRC_VIOLATIONS=$$$$drc \
	  SLOW_LIBS='$(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(BLOCK_LIBS_$(1))' \
	  STAGE=$$(call STAGE_NAME,$$(call GATE_STAGE,$(1))) \
	  DATABASE=$$(call RESULTS,$(1))/$$(call GATE_STAGE,$(1)).odb GATE=$(call WORK,$(1))/gate.json \
	  SPEF=$(call WORK,$(1))/gate.spef FLOW_HOME=$(FLOW_HOME) $(ROUTED_EXTRACTION_$(1)) \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/gate_metrics.tcl > $(call WORK,$(1))/gate.log 2>&1
	cat $(call WORK,$(1))/gate.json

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

# timing and clock figures of a stage after the tree (STAGE: 4_cts, 5_route or 6_final), one session a corner
$(1)-stage-timing:
	cd $(ROOT) && CORNER_LIBS='$(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(BLOCK_LIBS_$(1))' \
	  CONSTRAINTS=constraints/$(1).sdc DATABASE=$(call RESULTS,$(1))/$(STAGE).odb FLOW_HOME=$(FLOW_HOME) \
	  EXTRACT=$(if $(filter 4_cts,$(STAGE)),0,1) SPEF=$(call WORK,$(1))/$(STAGE)_slow.spef \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/stage_timing.tcl > $(call WORK,$(1))/$(STAGE)_slow.txt 2>&1
	cd $(ROOT) && CORNER_LIBS='$(call CORNER_CELL_LIBS,fast) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(BLOCK_FAST_LIBS_$(1))' \
	  CONSTRAINTS=constraints/$(1).sdc DATABASE=$(call RESULTS,$(1))/$(STAGE).odb FLOW_HOME=$(FLOW_HOME) \
	  EXTRACT=$(if $(filter 4_cts,$(STAGE)),0,1) SPEF=$(call WORK,$(1))/$(STAGE)_fast.spef \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/stage_timing.tcl > $(call WORK,$(1))/$(STAGE)_fast.txt 2>&1
	grep -H -E '^(setup|hold|clock|registers|port registers)' $(call WORK,$(1))/$(STAGE)_slow.txt $(call WORK,$(1))/$(STAGE)_fast.txt

$(1)-check:
	cd $(ROOT) && python3 scripts/check_floorplan.py --level $(1) --def $(call WORK,$(1))/placed.def \
	  --config flow/$(1)/config.mk --lefs $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEFS)/$(m).lef) $(BLOCK_LEFS_$(1))

# views of the last stage that exists, from placement on. The stage is found by a make call of its own, so that
# a call that lays the level out and then writes its views takes the stage that the call reached: with both
# targets in one call the tag partition's views were written from its placement (a clock pin of 953 fF, run r21).
$(1)-views:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk $(1)-views-write

$(1)-views-write:
	$(call WRITE_VIEWS,$(1),$(call LAST_STAGE,$(1)),$(call VIEWS,$(1)))
endef

LOGS = $(call WORK,$(1))/logs/asap7/$(1)/base
REPORTS = $(call WORK,$(1))/reports/asap7/$(1)/base
# the last stage of an unbroken line of databases, each newer than the one before, so that a stage left from
# before a stage was redone is never taken
CURRENT_STAGE = $(shell cd $(call RESULTS,$(1)) 2>/dev/null && last= && \
  for stage in $(2); do [ -f $$stage.odb ] || break; [ -z "$$last" ] || [ $$stage.odb -nt $$last.odb ] || break; \
  last=$$stage; done; echo $$last)
GATE_STAGE = $(call CURRENT_STAGE,$(1),3_place 4_cts 5_1_grt 5_route 6_final)
STAGE_NAME = $(subst 3_place,place,$(subst 4_cts,cts,$(subst 5_1_grt,grt,$(subst 5_route,route,$(subst 6_final,final,$(1))))))
LAST_STAGE = $(call RESULTS,$(1))/$(call CURRENT_STAGE,$(1),3_place 4_cts 5_route 6_final).odb

# the top's views see its partitions through their views of the same corner
PARTITION_CORNER_LIBS = $(if $(filter slc_top,$(1)),$(foreach part,$(PARTITIONS),$(call TOP_VIEWS,$(part))/$(part)_$(2).lib))

# one session a corner; a database past placement has its clock tree
VIEW_COMMAND = cd $(ROOT) && LEVEL=$(1) CORNER=$(4) CONSTRAINTS=constraints/$(1).sdc \
  CLOCK_TREE=$(if $(findstring 3_place,$(2)),0,1) EXTRACT=$(if $(filter 5_route 6_final,$(basename $(notdir $(2)))),1,0) \
  CORNER_LIBS='$(call CORNER_CELL_LIBS,$(4)) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib) $(call PARTITION_CORNER_LIBS,$(1),$(4))' \
  DATABASE=$(2) VIEWS=$(3)/fresh SPEF=$(3)/logs/$(1)_$(4).spef FLOW_HOME=$(FLOW_HOME) $(ROUTED_EXTRACTION_$(1)) \
  $(PNR) -exit -threads $(THREADS) -no_init scripts/write_views.tcl > $(3)/logs/$(1)_$(4).log 2>&1

# views are written aside and copied over only where they changed, so that the top redoes nothing for a view
# that came out the same
define WRITE_VIEWS
	mkdir -p $(3)/logs $(3)/fresh
	$(call VIEW_COMMAND,$(1),$(2),$(3),slow)
	$(call VIEW_COMMAND,$(1),$(2),$(3),fast)
	$(call VIEW_COMMAND,$(1),$(2),$(3),typical)
	for view in $(3)/fresh/$(1)*; do cmp -s $$$$view $(3)/$$$$(basename $$$$view) || cp $$$$view $(3)/; done
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

# trial views from copies of the partitions' placed databases, for the top's first placement
TRIAL_VIEWS := $(ROOT)/build/views_trial

.PHONY: views-trial
views-trial: $(foreach part,$(PARTITIONS),views-trial-$(part))

views-trial-%:
	mkdir -p $(TRIAL_VIEWS)
	cp $(call RESULTS,$*)/3_place.odb $(TRIAL_VIEWS)/$*_3_place.odb
	$(call WRITE_VIEWS,$*,$(TRIAL_VIEWS)/$*_3_place.odb,$(TRIAL_VIEWS))

# the floorplan check must reject a broken partition: this target passes only when the check fails on it
.PHONY: check-floorplan-bad
check-floorplan-bad:
	cd $(ROOT) && ! python3 scripts/check_floorplan.py --level slc_data --def tests/cases/floorplan_bad.def \
	  --config tests/cases/floorplan_bad.mk --lefs $(CELL_LEFS) $(LEFS)/fakeram_256x128.lef

# scan insertion must refuse flops behind a clock gate whose enable is tied low: this target passes only when the
# insertion stops on the case and names both of its flops
.PHONY: scan-swap-bad
scan-swap-bad:
	mkdir -p $(ROOT)/build/cases
	cd $(ROOT) && TECH_LEF=$(LEFS)/asap7_tech_1x_201209.lef CELL_LEFS='$(CELL_LEFS)' DEF=tests/cases/scan_tied_gate.def \
	  SCAN_EXCLUDE='*meta*' $(PNR) -exit -no_init -threads 1 scripts/scan_swap_case.tcl \
	  > build/cases/scan_tied_gate.log 2>&1; code=$$?; \
	  grep -h 'FLW-090' build/cases/scan_tied_gate.log; \
	  if [ $$code -ne 0 ] && grep 'FLW-0904' build/cases/scan_tied_gate.log | grep -F 'evict_q\[0\]' | grep -qF 'evict_q\[1\]'; \
	  then echo "scan-swap-bad: the insertion stopped on the flops behind the tied-off gate"; \
	  else echo "scan-swap-bad: exit $$code, the insertion did not stop as it must"; exit 1; fi

# the top's trial clock tree, on its placement; it reports the insertion to each partition's clock pin
.PHONY: slc_top-clock-trial
slc_top-clock-trial:
	cd $(ROOT) && CONSTRAINTS=constraints/slc_top.sdc CLOCK_BUFFERS='BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L' \
	  SLOW_LIBS='$(SLOW_CELL_LIBS) $(BLOCK_LIBS_slc_top)' \
	  DATABASE=$(call RESULTS,slc_top)/3_place.odb FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) -exit -threads $(THREADS) -no_init flow/slc_top/clock_trial.tcl > $(call WORK,slc_top)/clock_trial.txt 2>&1
	grep -E '^insertion' $(call WORK,slc_top)/clock_trial.txt
