NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD = $(FLOW_ROOT)/build/flow

# The platform sets its own list of cells barred from use, so the full list goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's make runs one job at a time, since under an inherited job server it would
# run a rule of two targets, such as synthesis, twice side by side into the same files.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# CI takes the partition through global placement, scan stitching included, and holds
# that database to the constraints and the floorplan. A full run can name 3_place.
PLACED ?= 3_3_place_gp
PLACEMENT = $(if $(filter 3_3_place_gp,$(PLACED)),global,legal)

.PHONY: layout partition-layout top-layout bumps place early floorplan-check floorplan-check-bad timing views
.PHONY: rs_decoder-synth rs_decoder-global-place rs_decoder-place rs_decoder-timing rs_decoder-early rs_decoder-views rs_decoder-check rs_decoder-clean
.PHONY: rs_decoder-final trig_slice-final rs_decoder-eco trig_slice-eco rs_decoder-eco-check trig_slice-eco-check rs_decoder-eco-install trig_slice-eco-install
.PHONY: trig_slice-port-swap trig_slice-port-swap-install
.PHONY: trig_slice-synth trig_slice-place trig_slice-timing trig_slice-early trig_slice-check trig_slice-clean

place: rs_decoder-global-place

early: rs_decoder-early trig_slice-early

floorplan-check: rs_decoder-check floorplan-check-bad

timing: rs_decoder-timing

views: rs_decoder-views

# synthesis
rs_decoder-synth trig_slice-synth: %-synth:
	$(call orfs,$*) $(call results,$*)/1_2_yosys.v

# floorplan, power grid, placement, scan stitching
rs_decoder-global-place:
	$(call orfs,rs_decoder) $(call results,rs_decoder)/3_3_place_gp.odb

# The top needs the views of the partition.
rs_decoder-place:
	$(call orfs,rs_decoder) place

trig_slice-place: $(FLOW_BUILD)/rs_decoder/views/rs_decoder.lef
	$(call orfs,trig_slice) place

# clock tree, routing, fill, final report and GDS
rs_decoder-final trig_slice-final: %-final:
	$(call orfs,$*) finish

# ECO on the routed database, written as the flow variant eco, whose final report and
# GDS come from the stock steps. The edits and their global route come first, then a
# detailed route of the whole level in a session of its own.
eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco
rs_decoder-eco trig_slice-eco: %-eco:
	$(call orfs,$*) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(FLOW_BUILD)/$*/slow_libs.txt
	$(call orfs,$*) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' > $(FLOW_BUILD)/$*/fast_libs.txt
	$(call orfs,$*) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p' > $(FLOW_BUILD)/$*/fill_cells.txt
	rm -rf $(call eco_results,$*) $(FLOW_BUILD)/$*/reports/asap7/$*/eco
	mkdir -p $(call eco_results,$*) $(FLOW_BUILD)/$*/reports/asap7/$*/eco
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIBS_FILE=$(FLOW_BUILD)/$*/slow_libs.txt FAST_LIBS_FILE=$(FLOW_BUILD)/$*/fast_libs.txt \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  ODB=$(call results,$*)/6_final.odb SPEF=$(call results,$*)/6_final.spef \
	  FLOW_SCRIPTS=$(FLOW_ROOT)/flow SDC=$(FLOW_ROOT)/flow/$*.sdc MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  SRAM_LEAF_BUFFER=$$($(call orfs,$*) print-SRAM_LEAF_BUFFER | sed -n 's/^SRAM_LEAF_BUFFER: //p') \
	  SRAM_LEAF_EDGE_UM=$$($(call orfs,$*) print-SRAM_LEAF_EDGE_UM | sed -n 's/^SRAM_LEAF_EDGE_UM: //p') \
	  OUT_ODB=$(call eco_results,$*)/5_eco_grt.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/eco.tcl
	cp $(call results,$*)/6_final.sdc $(call eco_results,$*)/6_1_fill.sdc
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FILL_CELLS="$$(cat $(FLOW_BUILD)/$*/fill_cells.txt)" \
	  ODB=$(call eco_results,$*)/5_eco_grt.odb OUT_ODB=$(call eco_results,$*)/6_1_fill.odb \
	  REPORTS=$(FLOW_BUILD)/$*/reports/asap7/$*/eco \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/eco_route.tcl
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk $*-eco-check

# The routed and extracted ECO result is held to the limits that its repair aimed at.
# ECO_RESULTS names another ECO result to check.
ECO_RESULTS ?=
rs_decoder-eco-check trig_slice-eco-check: %-eco-check:
	$(call orfs,$*) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(FLOW_BUILD)/$*/slow_libs.txt
	$(call orfs,$*) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' > $(FLOW_BUILD)/$*/fast_libs.txt
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIBS_FILE=$(FLOW_BUILD)/$*/slow_libs.txt FAST_LIBS_FILE=$(FLOW_BUILD)/$*/fast_libs.txt \
	  ODB=$(or $(ECO_RESULTS),$(call eco_results,$*))/6_final.odb \
	  SPEF=$(or $(ECO_RESULTS),$(call eco_results,$*))/6_final.spef \
	  SDC=$(FLOW_ROOT)/flow/$*.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/eco_check.tcl

# A level's checked ECO result becomes its final database, which the partition's views,
# the top's GDS, the bump table and sign-off read. The routed database before the ECO is
# kept as routed_*.
eco_files = 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.def
rs_decoder-eco-install trig_slice-eco-install: %-eco-install:
	cd $(call results,$*) && for file in $(eco_files); do \
	  cp $$file routed_$$file && cp ../eco/$$file $$file || exit 1; \
	done

# The nearest clock buffers above the top's late port registers take their SLVT flavour on
# the installed database, written as the flow variant port, whose final report and GDS come
# from the stock steps. Its result then becomes the top's final database, and the database
# before it is kept as eco_*. The target leaves 3 ps under the project's 270 ps, since the
# flow's extraction gave the same arrivals as sign-off's on run 41.
port_results = $(FLOW_BUILD)/trig_slice/results/asap7/trig_slice/port
trig_slice-port-swap:
	$(call orfs,trig_slice) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(FLOW_BUILD)/trig_slice/slow_libs.txt
	rm -rf $(port_results) $(FLOW_BUILD)/trig_slice/reports/asap7/trig_slice/port $(FLOW_BUILD)/trig_slice/logs/asap7/trig_slice/port
	mkdir -p $(port_results) $(FLOW_BUILD)/trig_slice/reports/asap7/trig_slice/port
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLOW_LIBS_FILE=$(FLOW_BUILD)/trig_slice/slow_libs.txt \
	  ODB=$(call results,trig_slice)/6_final.odb SPEF=$(call results,trig_slice)/6_final.spef \
	  SDC=$(FLOW_ROOT)/flow/trig_slice.sdc PORT_INSERTION_TARGET=267 OUT_ODB=$(port_results)/6_1_fill.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/port_swap.tcl
	cp $(call results,trig_slice)/6_final.sdc $(port_results)/6_1_fill.sdc
	$(call orfs,trig_slice) FLOW_VARIANT=port do-6_report do-gds

trig_slice-port-swap-install:
	cd $(call results,trig_slice) && for file in $(eco_files); do \
	  cp $$file eco_$$file && cp ../port/$$file $$file || exit 1; \
	done

# Both levels to GDS: the partition, its ECO and its views, then the top, its ECO and its
# port-register swap. Each ECO holds the test controls at 0, as sign-off's functional modes
# do. The top's synthesis needs no view of the partition, so under make -j it runs beside
# the partition's layout.
layout: top-layout

partition-layout:
	$(MAKE) -C $(FLOW_ROOT) rs_decoder-final
	$(MAKE) -C $(FLOW_ROOT) rs_decoder-eco ECO_HOLD_TEST=1
	$(MAKE) -C $(FLOW_ROOT) rs_decoder-eco-install
	$(MAKE) -C $(FLOW_ROOT) rs_decoder-views

top-layout: partition-layout trig_slice-synth
	$(MAKE) -C $(FLOW_ROOT) trig_slice-final
	$(MAKE) -C $(FLOW_ROOT) trig_slice-eco ECO_HOLD_TEST=1
	$(MAKE) -C $(FLOW_ROOT) trig_slice-eco-install
	$(MAKE) -C $(FLOW_ROOT) trig_slice-port-swap
	$(MAKE) -C $(FLOW_ROOT) trig_slice-port-swap-install
	$(MAKE) -C $(FLOW_ROOT) bumps

# slack of each mode at the slow corner, on the placed database
rs_decoder-timing trig_slice-timing: %-timing:
	$(call orfs,$*) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(FLOW_BUILD)/$*/slow_libs.txt
	FLOW_SCRIPTS=$(FLOW_ROOT)/flow DESIGN=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  LIBS_FILE=$(FLOW_BUILD)/$*/slow_libs.txt \
	  ODB=$(call results,$*)/3_place.odb \
	  SDC=$(FLOW_ROOT)/flow/$*.sdc \
	  MODES="$(if $(filter rs_decoder,$*),func shift capture,dec_on dec_off shift capture)" \
	  REPORT=$(FLOW_BUILD)/$*/timing.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/timing.tcl
	cat $(FLOW_BUILD)/$*/timing.txt

# the top reads the partition's views
$(FLOW_BUILD)/rs_decoder/views/rs_decoder.lef:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk rs_decoder-views

# abstract and timing views of the partition, from the routed database once it exists
VIEW_RESULTS = $(call results,rs_decoder)
VIEW_ODB = $(if $(wildcard $(VIEW_RESULTS)/6_final.odb),6_final.odb,3_place.odb)
rs_decoder-views:
	$(call orfs,rs_decoder) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(FLOW_BUILD)/rs_decoder/slow_libs.txt
	$(call orfs,rs_decoder) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' > $(FLOW_BUILD)/rs_decoder/fast_libs.txt
	$(call orfs,rs_decoder) print-TYPICAL_LIB_FILES | sed -n 's/^TYPICAL_LIB_FILES: //p' > $(FLOW_BUILD)/rs_decoder/typical_libs.txt
	mkdir -p $(FLOW_BUILD)/rs_decoder/views
	FLOW_SCRIPTS=$(FLOW_ROOT)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ODB=$(VIEW_RESULTS)/$(VIEW_ODB) \
	  $(if $(filter 6_final.odb,$(VIEW_ODB)),SPEF=$(VIEW_RESULTS)/6_final.spef) \
	  SDC=$(FLOW_ROOT)/flow/rs_decoder.sdc \
	  VIEWS=$(FLOW_BUILD)/rs_decoder/views \
	  SLOW_LIBS_FILE=$(FLOW_BUILD)/rs_decoder/slow_libs.txt \
	  FAST_LIBS_FILE=$(FLOW_BUILD)/rs_decoder/fast_libs.txt \
	  TYPICAL_LIBS_FILE=$(FLOW_BUILD)/rs_decoder/typical_libs.txt \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/views.tcl

# constraints and taps: the partition on its placed database, the top on its netlist
rs_decoder-early: rs_decoder-global-place
	signoff run signoff/rs_decoder.toml -j $(NUM_CORES) --early $(call results,rs_decoder)/$(PLACED).odb --out $(FLOW_BUILD)/early/rs_decoder

trig_slice-early: trig_slice-synth
	signoff run signoff/trig_slice.toml -j $(NUM_CORES) --early $(call results,trig_slice)/1_2_yosys.v --out $(FLOW_BUILD)/early/trig_slice

# floorplan, supply and scan targets on the placed database
rs_decoder-check: rs_decoder-global-place
trig_slice-check: trig_slice-place
rs_decoder-check trig_slice-check: %-check:
	DESIGN=$* ODB=$(call results,$*)/$(PLACED).odb FLOORPLAN_ODB=$(call results,$*)/2_floorplan.odb \
	  PLACEMENT=$(PLACEMENT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/check_floorplan.tcl

# The check must fail on a partition with a turned macro, a pin on the wrong edge and
# a cell without its supply.
floorplan-check-bad: rs_decoder-global-place
	mkdir -p $(FLOW_BUILD)/tests
	ODB=$(call results,rs_decoder)/$(PLACED).odb BAD_ODB=$(FLOW_BUILD)/tests/floorplan_bad.odb \
	  openroad -exit -no_init $(FLOW_ROOT)/tests/cases/floorplan_bad.tcl
	if DESIGN=rs_decoder ODB=$(FLOW_BUILD)/tests/floorplan_bad.odb PLACEMENT=$(PLACEMENT) \
	  FLOORPLAN_ODB=$(call results,rs_decoder)/2_floorplan.odb \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/check_floorplan.tcl; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi

# bump assignment and sign-off feed points from the routed top
bumps:
	ODB=$(call results,trig_slice)/6_final.odb TOML=$(FLOW_ROOT)/signoff/trig_slice.bumps.toml \
	  TABLE=$(FLOW_ROOT)/doc/bumps.csv openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/bumps.tcl

rs_decoder-clean trig_slice-clean: %-clean:
	rm -rf $(FLOW_BUILD)/$*/results $(FLOW_BUILD)/$*/logs $(FLOW_BUILD)/$*/objects $(FLOW_BUILD)/$*/reports
