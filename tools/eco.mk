# functional ECO of the data partition on its routed database: make slc_data-eco, then make slc_data-eco-equiv
# the patched RTL is build/eco/rtl (make eco-rtl), read through designs/slc_data_eco.json; the base's routed
# database (make slc_data-final) is the start, and is only read

ifndef LEVEL_RULES
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif
ifndef EQUIV_RULES
include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
endif
include $(ROOT)/flow/eco/settings.mk

ECO_LEVEL := slc_data
ECO_DESIGN := slc_data_eco
ECO_RTL := $(ROOT)/build/eco/rtl
ECO_WORK := $(ROOT)/build/$(ECO_DESIGN)
ECO_BASE := $(call RESULTS,$(ECO_LEVEL))
ECO_START := $(ECO_BASE)/6_final.odb
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(ECO_LEVEL)/eco
ECO_DATABASE := $(ECO_RESULTS)/6_final.odb
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_FLOW := $(ROOT)/flow/eco
ECO_CELL_LIBS := $(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(ECO_LEVEL)),$(LIBS)/$(m).lib)
ECO_CELL_LEFS := $(CELL_LEFS) $(foreach m,$(MACROS_$(ECO_LEVEL)),$(LEFS)/$(m).lef)
ECO_CORNER_LIBS = $(call CORNER_CELL_LIBS,$(1)) $(foreach m,$(MACROS_$(ECO_LEVEL)),$(LIBS)/$(m).lib)

.PHONY: slc_data-eco slc_data-eco-synth slc_data-eco-layout slc_data-eco-timing slc_data-eco-scan slc_data-eco-equiv

define ECO_RULES
# the patched RTL is made first, in a make of its own, since the sources are listed when a make starts
slc_data-eco:
	$(MAKE) --no-print-directory -C $(ROOT) eco-rtl
	$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk slc_data-eco-layout slc_data-eco-scan slc_data-eco-timing
	$(call WRITE_VIEWS,$(ECO_LEVEL),$(ECO_DATABASE),$(ECO_WORK)/views)

$(ECO_STAMPS)/synth: stamp-check
	$(call WRITE_STAMP,$(call SOURCES,$(ECO_DESIGN)) $(ROOT)/constraints/$(ECO_LEVEL).sdc /opt/signoff/sdc.tcl \
	  $(ROOT)/tools/synth.tcl,$(SLOW_CELL_LIBS) $(MACROS_$(ECO_LEVEL)) $(DONT_USE))

# the base's synthesis, settings and all, on the patched RTL
$(ECO_WORK)/synth.v: $(ECO_STAMPS)/synth
	test -n "$(call SOURCES,$(ECO_DESIGN))" || { echo "no patched RTL in $(ECO_RTL) (make eco-rtl)"; exit 1; }
	mkdir -p $(ECO_WORK)
	rm -rf $(ECO_WORK)/stages
	cd $(ROOT) && SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(ECO_WORK)/stages \
	  SYNTH_LIBS='$(ECO_CELL_LIBS)' TECH_LEF=$(LEFS)/asap7_tech_1x_201209.lef \
	  SYNTH_LEFS='$(ECO_CELL_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES= SYNTH_INCLUDE=$(ECO_RTL) \
	  $(SYNTH) tools/synth.tcl $(ECO_LEVEL) $$@.tmp constraints/$(ECO_LEVEL).sdc $(call SOURCES,$(ECO_DESIGN)) \
	  > $(ECO_WORK)/synth.log 2>&1
	mv $$@.tmp $$@

slc_data-eco-synth: $(ECO_WORK)/synth.v

# the start database as text, for the comparison
$(ECO_WORK)/start.txt: $(ECO_START) $(ECO_FLOW)/dump.tcl
	mkdir -p $(ECO_WORK)/logs
	cd $(ROOT) && DATABASE=$(ECO_START) DUMP=$$@.tmp \
	  $(PNR) -exit -no_init -threads $(THREADS) flow/eco/dump.tcl > $(ECO_WORK)/logs/dump.log 2>&1
	mv $$@.tmp $$@

# registers compared by name; the changes as Tcl lists, and a report of them
$(ECO_WORK)/changes.tcl: $(ECO_WORK)/synth.v $(ECO_WORK)/start.txt $(ECO_FLOW)/netlist_changes.py $(ECO_FLOW)/settings.mk
	cd $(ROOT) && python3 flow/eco/netlist_changes.py --netlist $(ECO_WORK)/synth.v --layout $(ECO_WORK)/start.txt \
	  --lefs $(ECO_CELL_LEFS) --libs $(ECO_CELL_LIBS) --scan-exclude '$(ECO_SCAN_EXCLUDE)' \
	  --inverter $(ECO_INVERTER) --or-gate $(ECO_OR_GATE) --and-gate $(ECO_AND_GATE) \
	  --changes $$@.tmp --report $(ECO_WORK)/changes.txt > $(ECO_WORK)/logs/changes.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/logs/changes.log; exit 1; }
	mv $$@.tmp $$@
	cat $(ECO_WORK)/logs/changes.log

# the change on a copy of the routed database: placed, repaired, routed, filled
$(ECO_DATABASE): $(ECO_WORK)/changes.tcl $(ECO_START) $(ECO_FLOW)/apply.tcl $(ROOT)/flow/global_route.tcl \
  $(ROOT)/constraints/$(ECO_LEVEL).sdc $(ROOT)/tools/eco_repair.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/reports
	cd $(ROOT) && START=$(ECO_START) CHANGES=$(ECO_WORK)/changes.tcl RESULT=$$@.tmp.odb REPORTS=$(ECO_WORK)/reports \
	  SLOW_LIBS='$(call ECO_CORNER_LIBS,slow)' FAST_LIBS='$(call ECO_CORNER_LIBS,fast)' \
	  TYPICAL_LIBS='$(call ECO_CORNER_LIBS,typical)' CONSTRAINTS=constraints/$(ECO_LEVEL).sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) GLOBAL_ROUTE_TCL=flow/global_route.tcl $(ECO_ROUTING_LAYERS) FILL_CELLS='$(ECO_FILL_CELLS)' \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) ROUTED_ROUNDS=$(ECO_ROUTED_ROUNDS) \
	  ECO_REPAIR_HOOK=$(ROOT)/tools/eco_repair.tcl $(PNR) -exit -no_init -threads $(THREADS) flow/eco/apply.tcl > $(ECO_WORK)/logs/apply.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_WORK)/logs/apply.log; exit 1; }
	mv $$@.tmp.odb $$@
	grep -h 'FLW-09' $(ECO_WORK)/logs/apply.log

# DEF and netlists of the ECO database; the GDS by the base flow's merge, in a flow variant of its own
$(ECO_WORK)/final.def: $(ECO_DATABASE)
	cd $(ROOT) && DATABASE=$(ECO_DATABASE) DEF=$(ECO_RESULTS)/6_final.def \
	  $(PNR) -exit -threads $(THREADS) -no_init scripts/write_def.tcl > $(ECO_WORK)/logs/def.log 2>&1
	cp $(ECO_RESULTS)/6_final.def $$@

$(ECO_WORK)/final.v: $(ECO_DATABASE)
	cd $(ROOT) && DATABASE=$(ECO_DATABASE) NETLIST=$$@ COMPARED=$(ECO_WORK)/final_compared.v \
	  REMOVE_PORTS='$(EQUIV_SCAN_OUTPUTS)' \
	  $(PNR) -exit -no_init -threads 1 tools/equiv_netlist.tcl > $(ECO_WORK)/logs/netlist.log 2>&1

$(ECO_WORK)/final.gds: $(ECO_WORK)/final.def
	mkdir -p $(ECO_WORK)/logs/asap7/$(ECO_LEVEL)/eco
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(ECO_LEVEL)/config.mk \
	  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) do-gds \
	  > $(ECO_WORK)/logs/gds.log 2>&1 || { tail -20 $(ECO_WORK)/logs/gds.log; exit 1; }
	cd $(ROOT) && python3 scripts/gds_fixed_dates.py $(ECO_RESULTS)/6_final.gds $$@

slc_data-eco-layout: $(ECO_WORK)/final.def $(ECO_WORK)/final.gds $(ECO_WORK)/final.v

# the new scan order, and the project's shift check on the ECO netlist
$(ECO_WORK)/scan_order.txt: $(ECO_DATABASE) $(ECO_FLOW)/scan_order.tcl
	cd $(ROOT) && DATABASE=$(ECO_DATABASE) SCAN_ORDER=$$@ \
	  $(PNR) -exit -no_init -threads 1 flow/eco/scan_order.tcl > $(ECO_WORK)/logs/scan_order.log 2>&1
	grep -h 'FLW-096' $(ECO_WORK)/logs/scan_order.log

$(ECO_WORK)/scan_shift.txt: $(ECO_WORK)/final.v $(ROOT)/scripts/scan_shift
	cd $(ROOT) && status=0; scripts/scan_shift --top $(ECO_LEVEL) --inputs $(ECO_WORK) \
	  --netlist $(ECO_LEVEL)=$(ECO_WORK)/final.v --out $(ECO_WORK)/scan > $$@.tmp 2>&1 || status=$$$$?; \
	  cat $$@.tmp; test $$$$status -eq 0
	mv $$@.tmp $$@

slc_data-eco-scan: $(ECO_WORK)/scan_order.txt $(ECO_WORK)/scan_shift.txt

# the touched paths before and after, one session a corner, as sign-off times them
$(ECO_WORK)/timing_%.txt: $(ECO_DATABASE) $(ECO_FLOW)/timing.tcl
	cd $(ROOT) && corner=$$$$(echo $$* | cut -d_ -f2) && which=$$$$(echo $$* | cut -d_ -f1) && \
	  database=$$$$([ $$$$which = base ] && echo $(ECO_START) || echo $(ECO_DATABASE)) && \
	  libs=$$$$([ $$$$corner = slow ] && echo '$(call ECO_CORNER_LIBS,slow)' || echo '$(call ECO_CORNER_LIBS,fast)') && \
	  CORNER=$$$$corner CORNER_LIBS="$$$$libs" DATABASE=$$$$database CHANGES=$(ECO_WORK)/changes.tcl \
	  PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT=1 SPEF=$(ECO_WORK)/timing_$$*.spef CONSTRAINTS=constraints/$(ECO_LEVEL).sdc \
	  $(PNR) -exit -no_init -threads $(THREADS) flow/eco/timing.tcl > $$@.tmp 2>&1
	mv $$@.tmp $$@

slc_data-eco-timing: $(foreach which,base eco,$(foreach corner,slow fast,$(ECO_WORK)/timing_$(which)_$(corner).txt))
	grep -h '^corner' $$^ | tee $(ECO_WORK)/timing.txt

# the ECO netlist against the patched RTL, as equiv.mk does for the base
slc_data-eco-equiv: $(ECO_WORK)/final_compared.v
	rm -rf $(EQUIV_HOME)/$(ECO_DESIGN)
	mkdir -p $(EQUIV_HOME)/$(ECO_DESIGN)/in
	cp $(ECO_WORK)/final_compared.v $(EQUIV_HOME)/$(ECO_DESIGN)/in/compared.v
	cd $(ROOT) && $(SYNTH) ref --top $(ECO_LEVEL) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(ECO_CELL_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_HOME)/$(ECO_DESIGN)/in/reference.findings -o $(EQUIV_HOME)/$(ECO_DESIGN)/in/reference.v \
	  $(call SOURCES,$(ECO_DESIGN)) > $(EQUIV_HOME)/$(ECO_DESIGN)/reference.log 2>&1
	cp -r $(ECO_WORK)/stages $(EQUIV_HOME)/$(ECO_DESIGN)/in/stages
	cd $(ROOT) && python3 tools/equiv_job.py --design designs/$(ECO_DESIGN).json \
	  --findings $(EQUIV_HOME)/$(ECO_DESIGN)/in/reference.findings --reference in/reference.v --netlist in/compared.v \
	  --libs $(ECO_CELL_LIBS) --constants $(EQUIV_CONSTANTS) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  --hints in/stages > $(EQUIV_HOME)/$(ECO_DESIGN)/job.yaml
	$(call EQUIV_RUN,$(ECO_DESIGN),$(EQUIV_HOME)/$(ECO_DESIGN),exit $$$$status)
endef

$(eval $(ECO_RULES))

$(ECO_WORK)/final_compared.v: $(ECO_WORK)/final.v
