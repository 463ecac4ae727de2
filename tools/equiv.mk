# make -f tools/equiv.mk slc_tag-equiv   (also slc_data-equiv, slc_top-equiv and equiv-bad)

ifndef LEVEL_RULES
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

CHECKER := eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET ?= 1200

# the checker refuses a path through a link, so it works in the real build folder
EQUIV_HOME = $(shell readlink -f $(if $(STANDIN),$(STANDIN),$(ROOT)/build))/equiv
EQUIV_WORK = $(EQUIV_HOME)/$(1)

# the newest stage database is the flow's latest netlist; EQUIV_DATABASE=FILE takes another
EQUIV_DATABASE ?=
EQUIV_STAGES := 6_final 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place 2_floorplan 1_synth
EQUIV_DATABASES = $(foreach stage,$(EQUIV_STAGES),$(call RESULTS,$(1))/$(stage).odb)

# the flow swaps and stitches the scan chains, which the RTL leaves open
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CONSTANTS := scan_en=0

EQUIV_LIBS = $(SLOW_CELL_LIBS) $(foreach m,$(MACROS_$(1)),$(LIBS)/$(m).lib)
EQUIV_BOXES_slc_top := $(PARTITIONS)

# inputs go one folder below the checker's working folder
define EQUIV_INPUTS
	rm -rf $(2)
	mkdir -p $(2)/in
	database=$(or $(abspath $(EQUIV_DATABASE)),$$$$(ls -t $(call EQUIV_DATABASES,$(1)) 2>/dev/null | head -1)); \
	  if [ ! -f "$$$$database" ]; then echo "$(1): no stage database in $(call RESULTS,$(1))"; exit 1; fi; \
	  echo "$(1): netlist of $$$$database"; \
	  cd $(ROOT) && DATABASE=$$$$database NETLIST=$(2)/in/netlist.v COMPARED=$(2)/in/compared.v \
	  REMOVE_PORTS='$(EQUIV_SCAN_OUTPUTS)' \
	  $(PNR) -exit -no_init -threads 1 tools/equiv_netlist.tcl > $(2)/netlist.log 2>&1
	cd $(ROOT) && $(SYNTH) ref --top $(1) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(call EQUIV_LIBS,$(1))) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(call SOURCES,$(1)) > $(2)/reference.log 2>&1
	if [ -d $(call WORK,$(1))/stages ]; then cp -r $(call WORK,$(1))/stages $(2)/in/stages; fi
	cd $(ROOT) && python3 tools/equiv_job.py --design designs/$(1).json --findings $(2)/in/reference.findings \
	  --reference in/reference.v --netlist in/compared.v --libs $(call EQUIV_LIBS,$(1)) \
	  --constants $(EQUIV_CONSTANTS) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  $$$$(test -d $(2)/in/stages && echo --hints in/stages) > $(2)/job.yaml
endef

# only exit 0 is a proof; 1 is a difference, 2 no answer (time-out or undecided points)
define EQUIV_RUN
	cd $(2) && start=$$$$(date +%s); status=0; \
	  $(CHECKER) --config job.yaml > run.log 2>&1 || status=$$$$?; \
	  echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -h Verdict run.log; grep -h diagnosis run.log | head -4; \
	  $(3)
endef

define EQUIV_RULES
.PHONY: $(1)-equiv
$(1)-equiv:
	$(call EQUIV_INPUTS,$(1),$(call EQUIV_WORK,$(1)))
	$(call EQUIV_RUN,$(1),$(call EQUIV_WORK,$(1)),exit $$$$status)
endef

$(foreach level,$(LEVELS),$(eval $(call EQUIV_RULES,$(level))))

# the check must find a deliberate difference: one gate swapped in a copy of a level's netlist
EQUIV_BAD_LEVEL ?= slc_top

define EQUIV_BAD_RULE
.PHONY: equiv-bad
equiv-bad:
	$(call EQUIV_INPUTS,$(EQUIV_BAD_LEVEL),$(EQUIV_HOME)/bad)
	cd $(ROOT) && python3 tests/cases/equiv_swap_gate.py $(EQUIV_HOME)/bad/in/compared.v
	$(call EQUIV_RUN,$(EQUIV_BAD_LEVEL),$(EQUIV_HOME)/bad,test $$$$status -eq 1)
endef

$(eval $(EQUIV_BAD_RULE))
