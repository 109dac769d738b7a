NUM_CORES ?= 8
PYTHON ?= python3

.PHONY: all test ci signoff pictures model-test solver-check decoder-check units-check bench function xsim-rtl netlist-checks netlist-checks-bad layout-checks layout-checks-bad

all: place

# the project's own checks
model-test:
	$(PYTHON) -m model.tests.run

solver-check:
	bash tests/solver/run.sh

decoder-check:
	bash tests/decoder/run.sh

units-check:
	bash tests/units/front/run.sh
	bash tests/units/top/run.sh

# the bench, its mutants and its coverage of the frozen RTL under sign-off, for each level
.PHONY: trig_slice-function rs_decoder-function
BENCH_CORES ?= $(NUM_CORES)
bench: trig_slice-function rs_decoder-function

trig_slice-function rs_decoder-function: %-function:
	signoff run signoff/$*.toml -j $(BENCH_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/$*.function

# Proofs that the mutants which no bench run catches change no port of their level, and
# the failing case of the script on a mutant that the bench catches. An undecided proof
# fails.
.PHONY: mutant-proofs
mutant-proofs:
	status=0; \
	JOBS=$(NUM_CORES) bash tests/formal/run.sh || status=1; \
	JOBS=1 bash tests/formal/run.sh --self-test || status=1; \
	exit $$status

# four-state simulations of the RTL and their failing cases
xsim-rtl:
	bash tests/xsim/reset_check.sh --rtl-only
	bash tests/xsim/reset_check.sh --rtl-only --self-test
	bash tests/xsim/decoder_off.sh --rtl-only
	bash tests/xsim/decoder_off.sh --rtl-only --self-test

# checks of the final netlists of both levels, after make layout
# A failed check does not stop the later ones, and the target fails if any failed.
netlist-checks:
	status=0; \
	bash tests/scan/run.sh || status=1; \
	bash tests/netlist/run.sh || status=1; \
	bash tests/xsim/reset_check.sh --netlist-only || status=1; \
	bash tests/xsim/decoder_off.sh --netlist-only || status=1; \
	exit $$status

# the same checks on their failing cases
netlist-checks-bad:
	bash tests/scan/run.sh --self-test
	bash tests/netlist/run.sh --self-test
	bash tests/xsim/decoder_off.sh --netlist-only --self-test

# own layout and timing figures of both levels, after make layout and both sign-off runs
PARTITION_ODB = build/flow/rs_decoder/results/asap7/rs_decoder/base/6_final.odb
layout-checks:
	status=0; \
	tclsh flow/checks/flat_timing.tcl || status=1; \
	tclsh flow/checks/slvt_share.tcl --partition $(PARTITION_ODB) || status=1; \
	tclsh flow/checks/utilization.tcl --partition $(PARTITION_ODB) || status=1; \
	tclsh flow/checks/clocks.tcl --partition $(PARTITION_ODB) || status=1; \
	tclsh flow/checks/ir_per_rail.tcl || status=1; \
	tclsh flow/checks/ir_decoder_flat.tcl --partition $(PARTITION_ODB) || status=1; \
	exit $$status

layout-checks-bad:
	tclsh flow/checks/flat_timing.tcl --self-test
	tclsh flow/checks/slvt_share.tcl --self-test --partition $(PARTITION_ODB)
	tclsh flow/checks/utilization.tcl --self-test --partition $(PARTITION_ODB)
	tclsh flow/checks/clocks.tcl --self-test --partition $(PARTITION_ODB)
	tclsh flow/checks/ir_per_rail.tcl --self-test
	tclsh flow/checks/ir_decoder_flat.tcl --self-test --partition $(PARTITION_ODB)

# Every level from a clean checkout to GDS, sign-off of each level, then the project's
# own checks of the final netlists and layouts and the hand-off views. The top is
# synthesized while the partition is built, and the partition's sign-off runs while the
# top is built. Each step after the layout leaves its exit status in build/steps, so a
# failed check does not stop the others, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 6
STEPS = build/steps
step = mkdir -p $(STEPS); { $(2); } > $(STEPS)/$(1).log 2>&1; echo $$? > $(STEPS)/$(1)

signoff:
	rm -rf $(STEPS)
	$(MAKE) -j 4 signoff-steps
	@failed=0; \
	for name in partition-signoff top-signoff netlist-checks netlist-checks-bad layout-checks layout-checks-bad handoff handoff-check handoff-check-bad; do \
	  if [ "$$(cat $(STEPS)/$$name 2>/dev/null)" != 0 ]; then echo "failed: $$name ($(STEPS)/$$name.log)"; failed=1; fi; \
	done; \
	exit $$failed

.PHONY: signoff-steps
signoff-steps: $(addprefix $(STEPS)/,partition-signoff top-signoff netlist-checks netlist-checks-bad layout-checks layout-checks-bad handoff handoff-check handoff-check-bad)

$(STEPS)/partition-signoff: partition-layout
	$(call step,partition-signoff,signoff run signoff/rs_decoder.toml -j $(SIGNOFF_JOBS))

# The top's sign-off reads the partition's folder, so it waits for the partition's run.
$(STEPS)/top-signoff: top-layout $(STEPS)/partition-signoff
	$(call step,top-signoff,signoff run signoff/trig_slice.toml -j $(SIGNOFF_JOBS))

# The netlist checks read the final netlists that each level's sign-off writes.
$(STEPS)/netlist-checks $(STEPS)/netlist-checks-bad: $(STEPS)/%: top-layout $(STEPS)/top-signoff
	$(call step,$*,$(MAKE) $*)

$(STEPS)/layout-checks $(STEPS)/layout-checks-bad: $(STEPS)/%: $(STEPS)/top-signoff
	$(call step,$*,$(MAKE) $*)

# Each check and its failing cases write to the same scratch folder in build/reports, so
# the failing cases wait for the check. Side by side, the IR check once read the drop of its
# own one-bump case.
$(STEPS)/netlist-checks-bad: $(STEPS)/netlist-checks
$(STEPS)/layout-checks-bad: $(STEPS)/layout-checks
$(STEPS)/handoff-check-bad: $(STEPS)/handoff-check

$(STEPS)/handoff: top-layout
	$(call step,handoff,$(MAKE) handoff)

$(STEPS)/handoff-check $(STEPS)/handoff-check-bad: $(STEPS)/%: $(STEPS)/handoff $(STEPS)/top-signoff
	$(call step,$*,$(MAKE) $*)

# pictures of both routed levels for the documents, scaled from the flow's final reports
# Each picture comes from the stage whose result is the level's final database, the
# partition's ECO and the top's port-register swap.
pictures:
	convert build/flow/rs_decoder/reports/asap7/rs_decoder/eco/final_all.webp.png -resize 1600x doc/images/rs_decoder_routed.png
	convert build/flow/trig_slice/reports/asap7/trig_slice/port/final_all.webp.png -resize 1600x doc/images/trig_slice_routed.png

-include flow/flow.mk
-include flow/handoff.mk

test: model-test solver-check decoder-check units-check bench xsim-rtl

# CI
# The test command shares eight threads out: three to the top's bench, mutants and
# coverage, two to the partition's, and three to the flow and the other checks, whose
# steps below never hold more than three. A step waits for the one before it but runs
# even when that one failed, and the command fails if any part failed. The flow's makefile
# has rules with two targets, which make -j would run twice at once, so every part runs
# its make with -j1. The solver, decoder and unit benches run in make test only.
.PHONY: ci-top-bench ci-partition-bench ci-layout ci-synthesis ci-partition-synthesis
.PHONY: ci-top-synthesis ci-models ci-placement ci-partition-placement ci-top-early
.PHONY: ci-partition-checks
ci:
	$(MAKE) --no-print-directory --output-sync=recurse -j -k ci-top-bench ci-partition-bench ci-layout

ci-top-bench:
	$(MAKE) -j1 trig_slice-function BENCH_CORES=3

ci-partition-bench:
	$(MAKE) -j1 rs_decoder-function BENCH_CORES=2

ci-layout: ci-synthesis .WAIT ci-placement .WAIT ci-partition-checks

# one thread each
ci-synthesis: ci-partition-synthesis ci-top-synthesis ci-models

ci-partition-synthesis:
	$(MAKE) -j1 rs_decoder-synth NUM_CORES=1

ci-top-synthesis:
	$(MAKE) -j1 trig_slice-synth NUM_CORES=1

ci-models:
	$(MAKE) -j1 model-test xsim-rtl

# two threads and one
ci-placement: ci-partition-placement ci-top-early

ci-partition-placement:
	$(MAKE) -j1 rs_decoder-global-place NUM_CORES=2

ci-top-early:
	$(MAKE) -j1 trig_slice-early NUM_CORES=1

# three threads, one part at a time
ci-partition-checks:
	$(MAKE) -j1 rs_decoder-early rs_decoder-check floorplan-check-bad NUM_CORES=3
