# the ECO revision: the frozen RTL copied and patched, never changed in place

ECO_BUILD := build/eco
ECO_PATCH := eco/retention_hold.patch
ECO_RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

.PHONY: eco-rtl eco-lint

eco-rtl: $(ECO_BUILD)/rtl.stamp

# a hunk that needs an offset or fuzz means the RTL under the patch has moved, so it fails like a rejected one
$(ECO_BUILD)/rtl.stamp: $(ECO_PATCH) $(ECO_RTL_SOURCES)
	rm -rf $(ECO_BUILD)/rtl $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -d $(ECO_BUILD) --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) \
	  > $(ECO_BUILD)/patch.log 2>&1 \
	  && ! grep -E 'offset|fuzz' $(ECO_BUILD)/patch.log \
	  || { cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_BUILD)/rtl; exit 1; }
	touch $@

eco-lint: eco-rtl
	mkdir -p $(ECO_BUILD)/lint
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' \
	  > $(ECO_BUILD)/lint/ICGx1_ASAP7_75t_R.v
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -I$(ECO_BUILD)/rtl --top-module slc_top \
	  $(ECO_BUILD)/rtl/slc_pkg.sv $(filter-out $(ECO_BUILD)/rtl/slc_pkg.sv,$(sort $(wildcard $(ECO_BUILD)/rtl/*.sv))) \
	  $(sort $(wildcard macros/*.sv)) $(ECO_BUILD)/lint/ICGx1_ASAP7_75t_R.v

# the top's ECO GDS: the base top with the data partition's cell tree taken from the ECO layout. The top's own
# netlist, placement and routing stay the base's, so only the partition's GDS is merged again.
TOP_ECO_BUILD := build/slc_top_eco
GDS_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: slc_top-eco-gds

slc_top-eco-gds: $(TOP_ECO_BUILD)/final.gds

$(TOP_ECO_BUILD)/final.gds: build/slc_top/final.gds build/slc_data_eco/final.gds flow/eco/top_gds.py
	mkdir -p $(TOP_ECO_BUILD)
	$(GDS_PYTHON) flow/eco/top_gds.py --top build/slc_top/final.gds --block build/slc_data_eco/final.gds \
	  --cell slc_data --out $(TOP_ECO_BUILD)/final.tmp.gds > $(TOP_ECO_BUILD)/gds.txt 2>&1 \
	  || { cat $(TOP_ECO_BUILD)/gds.txt; exit 1; }
	mv $(TOP_ECO_BUILD)/final.tmp.gds $@
	cat $(TOP_ECO_BUILD)/gds.txt
