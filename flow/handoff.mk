# hand-off views of trig_slice, with rs_decoder merged, from the final databases of
# both levels
HANDOFF ?= $(FLOW_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF)/inputs
HANDOFF_MODES = dec_on dec_off shift capture
HANDOFF_CORNERS = slow typical fast
HANDOFF_SCRIPTS = $(FLOW_ROOT)/flow/handoff
TOP_FINAL = $(call results,trig_slice)
PARTITION_FINAL = $(call results,rs_decoder)
PARTITION_VIEWS = $(FLOW_BUILD)/rs_decoder/views

handoff_views = trig_slice.gds trig_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),trig_slice_$(corner).lib) \
  trig_slice.v rs_decoder.v trig_slice.spef rs_decoder.spef \
  $(foreach mode,$(HANDOFF_MODES),trig_slice_$(mode).sdc) \
  trig_slice.upf bumps.csv trig_slice_arcs.csv

.PHONY: handoff handoff-check handoff-check-bad handoff-arcs

handoff: $(addprefix $(HANDOFF)/,$(handoff_views))
	cd $(HANDOFF) && ls -l $(handoff_views) > $(HANDOFF_WORK)/sizes.txt && \
	  sha256sum $(handoff_views) > MANIFEST.sha256
	cat $(HANDOFF_WORK)/sizes.txt

# Each corner's libraries as the top's flow reads them. The flow's typical list lacks the
# partition's view, so it is added here.
handoff_libs = $(HANDOFF_WORK)/libs_$(1).txt
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner)))
$(HANDOFF_WORK)/libs_%.txt:
	mkdir -p $(HANDOFF_WORK)
	$(call orfs,trig_slice) WORK_HOME=$(HANDOFF_WORK)/orfs print-$(shell echo $* | tr a-z A-Z)_LIB_FILES \
	  | sed -n 's/^[A-Z]*_LIB_FILES: //p' > $@.tmp
	grep -q . $@.tmp
	grep -q rs_decoder_$*.lib $@.tmp || echo " $(PARTITION_VIEWS)/rs_decoder_$*.lib" >> $@.tmp
	mv $@.tmp $@

# GDS as sign-off read it, held to the partition's final GDS that it merges
$(HANDOFF)/trig_slice.gds: $(TOP_FINAL)/6_final.gds $(PARTITION_FINAL)/6_final.gds $(TOP_FINAL)/6_final.odb
	mkdir -p $(HANDOFF_WORK)
	cp $(TOP_FINAL)/6_final.gds $@.tmp
	klayout -b -r $(HANDOFF_SCRIPTS)/gds.py -rd gds=$@.tmp \
	  -rd partition_gds=$(PARTITION_FINAL)/6_final.gds -rd routed_def=$(TOP_FINAL)/6_final.def \
	  > $(HANDOFF_WORK)/gds.log 2>&1 || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	cat $(HANDOFF_WORK)/gds.log
	mv $@.tmp $@

# abstract, with the supply pins where the bumps land
$(HANDOFF)/trig_slice.lef: $(TOP_FINAL)/6_final.odb $(HANDOFF)/bumps.csv $(HANDOFF_SCRIPTS)/lef.tcl
	ODB=$(TOP_FINAL)/6_final.odb BUMPS=$(HANDOFF)/bumps.csv OUT=$@.tmp \
	  openroad -exit -no_init -threads 1 $(HANDOFF_SCRIPTS)/lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	mv $@.tmp $@

# constraints of each mode from the mode SDC, on the routed top with its parasitics
$(HANDOFF)/trig_slice_%.sdc: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(FLOW_ROOT)/flow/trig_slice.sdc \
    $(HANDOFF_SCRIPTS)/sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner)))
	MODE=$* ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef SDC=$(FLOW_ROOT)/flow/trig_slice.sdc \
	  LIBS_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_libs,$(corner)))" OUT=$@.tmp \
	  openroad -exit -no_init -threads 1 $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.tmp $@

# The timing model is written flat from the final netlists and parasitics of both
# levels, with the dec_on constraints less the outside drivers, because
# write_timing_model would count a driver into every arc.
$(HANDOFF_WORK)/trig_slice_model.sdc: $(HANDOFF)/trig_slice_dec_on.sdc
	grep -v '^set_driving_cell' $< > $@.tmp
	mv $@.tmp $@

$(HANDOFF)/trig_slice_%.lib: $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(PARTITION_FINAL)/6_final.v \
    $(PARTITION_FINAL)/6_final.spef $(HANDOFF_WORK)/trig_slice_model.sdc $(HANDOFF_SCRIPTS)/liberty.tcl $(call handoff_libs,%)
	CORNER=$* LIBS_FILE=$(call handoff_libs,$*) SDC=$(HANDOFF_WORK)/trig_slice_model.sdc MODE=dec_on OUT=$@.tmp \
	  TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  PARTITION_NETLIST=$(PARTITION_FINAL)/6_final.v PARTITION_SPEF=$(PARTITION_FINAL)/6_final.spef \
	  sta -exit -no_init -threads 1 $(HANDOFF_SCRIPTS)/liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	mv $@.tmp $@

# final netlists with scan, and the parasitics of each level
$(HANDOFF)/trig_slice.v: $(TOP_FINAL)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/rs_decoder.v: $(PARTITION_FINAL)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/trig_slice.spef: $(TOP_FINAL)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/rs_decoder.spef: $(PARTITION_FINAL)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $< $@

# power intent, read by OpenROAD on the final netlist
$(HANDOFF)/trig_slice.upf: $(FLOW_ROOT)/flow/trig_slice.upf $(HANDOFF)/trig_slice.v $(HANDOFF)/trig_slice.lef \
    $(HANDOFF_SCRIPTS)/upf.tcl $(call handoff_libs,slow)
	UPF=$(FLOW_ROOT)/flow/trig_slice.upf NETLIST=$(HANDOFF)/trig_slice.v LEF=$(HANDOFF)/trig_slice.lef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARTITION_LEF=$(PARTITION_VIEWS)/rs_decoder.lef \
	  LIBS_FILE=$(call handoff_libs,slow) OUT=$@.tmp \
	  openroad -exit -no_init -threads 1 $(HANDOFF_SCRIPTS)/upf.tcl > $(HANDOFF_WORK)/upf.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/upf.log; exit 1; }
	grep '^upf:' $(HANDOFF_WORK)/upf.log
	mv $@.tmp $@

# The bump table is generated again from the routed top and must equal the committed one.
$(HANDOFF)/bumps.csv: $(TOP_FINAL)/6_final.odb $(FLOW_ROOT)/doc/bumps.csv $(FLOW_ROOT)/flow/bumps.tcl
	mkdir -p $(HANDOFF_WORK)
	ODB=$(TOP_FINAL)/6_final.odb TOML=$(HANDOFF_WORK)/bumps.toml TABLE=$(HANDOFF_WORK)/bumps.csv \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/bumps.tcl > $(HANDOFF_WORK)/bumps.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/bumps.log; exit 1; }
	cmp $(HANDOFF_WORK)/bumps.csv $(FLOW_ROOT)/doc/bumps.csv
	cmp $(HANDOFF_WORK)/bumps.toml $(FLOW_ROOT)/signoff/trig_slice.bumps.toml
	cp $(FLOW_ROOT)/doc/bumps.csv $@

# arcs of every port bit against its clock, at each corner
$(HANDOFF)/trig_slice_arcs.csv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trig_slice_$(corner).lib) $(HANDOFF_SCRIPTS)/arcs.tcl
	tclsh $(HANDOFF_SCRIPTS)/arcs.tcl --csv $@ $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trig_slice_$(corner).lib)

# The table of arcs in the integration notes, generated from the hand-off's models.
handoff-arcs: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trig_slice_$(corner).lib)
	tclsh $(HANDOFF_SCRIPTS)/arcs.tcl --document $(FLOW_ROOT)/doc/integration.rst $^

# The views are held to the routed database and to flat timing of both final netlists,
# and the check must refuse a model with one arc moved and a LEF with one pin moved.
handoff-check:
	tclsh $(FLOW_ROOT)/tests/views/check.tcl --handoff $(HANDOFF)

handoff-check-bad:
	tclsh $(FLOW_ROOT)/tests/views/check.tcl --handoff $(HANDOFF) --self-test
