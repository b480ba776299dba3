SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: floorplan-check floorplan-check-selftest check-tools
.PHONY: ci ci-flow synth floorplan place cts route finish gds views handoff layout equivalence early bench model signoff FORCE

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

BLOCK := diuca_ntb
# A later release builds with its own design file, constraints, schedule and
# settings, in a build folder of its own.
DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SCHEDULE_CSV ?= signoff/skew_schedule.csv
FLOW_SETTINGS ?=
PIN_DEF ?=
CONFIG ?= signoff/$(BLOCK).toml
WRAPPER_SDC ?= tests/cases/handoff_wrapper.sdc
EARLY_DIR ?= build/signoff/early
SETTINGS_INHERITED ?=
SETTINGS = flow/settings.tcl $(SETTINGS_INHERITED) $(FLOW_SETTINGS)

TOP = $(shell tclsh scripts/design_json.tcl $(DESIGN_JSON) top)
RTL = $(shell tclsh scripts/design_json.tcl $(DESIGN_JSON) files)

SYNTH_THREADS ?= 8
THREADS ?= 4
BIG_THREADS ?= 8
EQ_THREADS ?= 4
EQ_WALL ?= 1800

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
EQ_DIR := build/equivalence
NETLIST := $(SYNTH_DIR)/$(BLOCK).v

STAMP := tclsh scripts/stamp.tcl

include tools/tools.mk

# CI runs the bench of release 1.4 and its layout's checks side by side, once
# release 1.0's floorplan, which fixes the pins, and the patched copies are
# there. The proofs of the base's netlist come last.
.PHONY: ci-bench ci-base

ci: check-tools
	$(MAKE) $(FLOW_DIR)/2_1_floorplan.def $(BASE_DESIGN)
	$(MAKE) -j 2 --output-sync=recurse ci-bench ci-base
	$(MAKE) base-equivalence

ci-bench:
	$(MAKE) -j 1 bench floorplan-check-selftest mutant-proof mutant-proof-selftest

ci-base:
	$(MAKE) -j 1 base-ci base/floorplan-check base/spares-placed base-early

ci-flow: synth floorplan place

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(SYNTH)" $(DESIGN_JSON) $(RTL) tools/synth.tcl $(FUNC_SDC)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_count.txt

# FLOORPLAN
FLOORPLAN_SCRIPTS = flow/floorplan.tcl $(SETTINGS) flow/pins.tcl flow/pins_copy.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl flow/spares.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.stamp: $(NETLIST) FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT)" $(NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(FLOORPLAN_SCRIPTS) $(PIN_DEF)

$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/2_1_floorplan.def &: $(FLOW_DIR)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

# GLOBAL PLACEMENT AND SCAN STITCHING
# A layout that replaces another may start from its placement (PLACE_SEED).
PLACE_SEED ?=
PLACE_SCRIPTS = flow/global_place.tcl $(SETTINGS) flow/checks.tcl flow/scan_stitch.tcl flow/check_shift.tcl $(PLACE_SEED)
PLACED := $(FLOW_DIR)/3_1_global_place

place: $(PLACED).odb

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT)" $(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_SCRIPTS)

$(PLACED).odb $(PLACED).def $(PLACED).v &: $(FLOW_DIR)/place.stamp
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/place.log
	$(LAYOUT) flow/check_shift.tcl 2>&1 | tee $(FLOW_DIR)/check_shift.log

# DETAILED PLACEMENT
$(FLOW_DIR)/detail_place.stamp: $(PLACED).odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_BIG)" $(PLACED).odb $(FUNC_SDC) $(SETTINGS) flow/checks.tcl flow/detail_place.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/detail_place.stamp
	$(LAYOUT_BIG) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/detail_place.log

# CLOCK TREE, SCHEDULED SKEW AND REPAIR
SCHEDULE = flow/schedule.tcl $(SCHEDULE_CSV)
MODES = $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) flow/modes.tcl

cts: $(FLOW_DIR)/4_repair.odb

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_BIG)" $(FLOW_DIR)/3_place.odb $(FUNC_SDC) $(SETTINGS) flow/checks.tcl flow/cts.tcl $(SCHEDULE)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(LAYOUT_BIG) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

$(FLOW_DIR)/repair.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_BIG)" $(FLOW_DIR)/4_cts.odb $(MODES) flow/checks.tcl flow/repair.tcl $(SCHEDULE)

$(FLOW_DIR)/4_repair.odb: $(FLOW_DIR)/repair.stamp
	$(LAYOUT_BIG) flow/repair.tcl 2>&1 | tee $(FLOW_DIR)/repair.log

# ROUTING AND ECO
route: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/4_repair.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_BIG)" $(FLOW_DIR)/4_repair.odb $(MODES) flow/checks.tcl flow/route.tcl $(SCHEDULE)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(LAYOUT_BIG) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_BIG)" $(FLOW_DIR)/5_route.odb $(MODES) flow/checks.tcl flow/eco.tcl $(SCHEDULE)

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.stamp
	$(LAYOUT_BIG) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log

# FILL, CHECKS AND HAND-OFF FILES
FINAL := $(FLOW_DIR)/final

finish: $(FINAL).def

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_eco.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT)" $(FLOW_DIR)/5_eco.odb $(MODES) flow/finish.tcl

$(FINAL).def $(FINAL).v $(FINAL).spef $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/$(BLOCK).lef &: $(FLOW_DIR)/finish.stamp
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL).def $@ 2>&1 | tee $(FLOW_DIR)/gds.log

# Liberty views, one session a corner, and the constraints by mode.
VIEW_CORNERS := slow fast

views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/$(BLOCK)_$(corner).lib) $(FLOW_DIR)/func.sdc $(FLOW_DIR)/shift.sdc

$(FLOW_DIR)/$(BLOCK)_%.lib: $(FLOW_DIR)/6_final.odb $(FINAL).spef flow/views.tcl tools/views_hook.tcl $(FUNC_SDC) $(SETTINGS)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

# Each mode's constraints are written again with the reference arrival resolved,
# so that the hand-off SDC sources nothing. OpenSTA writes them from the final
# netlist and SPEF, one session a mode, because the router's own timer picks
# another reference register, and in shift mode one that OpenSTA cannot use.
SDC_func = $(FUNC_SDC)
SDC_shift = $(SHIFT_SDC)
.SECONDEXPANSION:

$(FLOW_DIR)/%.sdc: $(FINAL).v $(FINAL).spef $$(SDC_$$*) flow/handoff_sdc.tcl $(SETTINGS)
	NETLIST=$(FINAL).v SPEF_FILE=$(FINAL).spef SDC_FILE=$(SDC_$*) OUT_FILE=$@ \
	  $(STA) flow/handoff_sdc.tcl 2>&1 | tee $(FLOW_DIR)/sdc_$*.log

# HAND-OFF
# The views that chip integration takes, in one folder with a manifest.
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(BLOCK),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)

# A layout with spare cells also hands off their list.
HANDOFF_EXTRA ?=
HANDOFF_EXTRA_VIEWS := $(addprefix $(HANDOFF_DIR)/$(BLOCK)_,$(addsuffix .csv,$(HANDOFF_EXTRA)))

handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_EXTRA_VIEWS) scripts/handoff_manifest.tcl
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR)
	cat $@

$(HANDOFF_DIR)/$(BLOCK).gds: $(FINAL).gds
$(HANDOFF_DIR)/$(BLOCK).lef: $(FLOW_DIR)/$(BLOCK).lef
$(HANDOFF_DIR)/$(BLOCK)_slow.lib: $(FLOW_DIR)/$(BLOCK)_slow.lib
$(HANDOFF_DIR)/$(BLOCK)_fast.lib: $(FLOW_DIR)/$(BLOCK)_fast.lib
$(HANDOFF_DIR)/$(BLOCK).v: $(FINAL).v
$(HANDOFF_DIR)/$(BLOCK).spef: $(FINAL).spef
$(HANDOFF_DIR)/$(BLOCK)_func.sdc: $(FLOW_DIR)/func.sdc
$(HANDOFF_DIR)/$(BLOCK)_shift.sdc: $(FLOW_DIR)/shift.sdc

$(HANDOFF_VIEWS):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK)_spares.csv: $(FINAL).def scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@

layout: gds views handoff

# LAYOUT PICTURES
# Remade for each recorded run and committed with its record. The congestion map
# is the global route that OpenROAD makes of the final placement.
PICTURE_DIR := build/pictures
PICTURE_THREADS ?= 2
PICTURES := $(addprefix runs/,layout.png placement_units.png congestion.png)

.PHONY: pictures
pictures: $(PICTURES)

$(PICTURES) &: $(FINAL).def $(FINAL).gds scripts/layout_pictures.py $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_pictures.py --def $(FINAL).def --gds $(FINAL).gds \
	  --out runs --work $(PICTURE_DIR) --threads $(PICTURE_THREADS) 2>&1 | tee $(PICTURE_DIR)/pictures.log

# EQUIVALENCE
$(EQ_DIR)/reference.stamp: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(REFERENCE)" $(DESIGN_JSON) $(RTL)

$(EQ_DIR)/rtl/in/ref.v: $(EQ_DIR)/reference.stamp
	mkdir -p $(EQ_DIR)/rtl/in
	$(REFERENCE) 2>&1 | tee $(EQ_DIR)/reference.log

equivalence: $(EQ_DIR)/rtl/in/ref.v $(NETLIST) $(PLACED).v
	rm -rf $(EQ_DIR)/rtl/in/stages $(EQ_DIR)/rtl/in/net.v $(EQ_DIR)/rtl/report.json
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/rtl/in/stages
	tclsh scripts/remove_outputs.tcl $(NETLIST) $(EQ_DIR)/rtl/in/net.v scan_out
	$(EQ_JOB) tools/equivalence_rtl.yaml > $(EQ_DIR)/rtl/job.yaml
	cd "$$(realpath $(EQ_DIR)/rtl)" && $(EQUIVALENCE)
	rm -rf $(EQ_DIR)/layout
	mkdir -p $(EQ_DIR)/layout/in
	tclsh scripts/remove_outputs.tcl $(NETLIST) $(EQ_DIR)/layout/in/synth.v scan_out
	tclsh scripts/remove_outputs.tcl $(PLACED).v $(EQ_DIR)/layout/in/placed.v scan_out
	$(EQ_JOB) tools/equivalence_layout.yaml > $(EQ_DIR)/layout/job.yaml
	cd "$$(realpath $(EQ_DIR)/layout)" && $(EQUIVALENCE)

# SIGN-OFF
early: $(PLACED).def
	signoff run $(CONFIG) --early $(PLACED).def --out $(EARLY_DIR)

# The bench runs on the patched copy of release 1.4.
bench:
	$(MAKE) fix-src
	signoff run signoff/$(BLOCK)_1200_spare.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(PLACED).def
	python3 scripts/check_floorplan.py $(addprefix --settings ,$(SETTINGS)) --floorplan $(FLOW_DIR)/2_1_floorplan.def \
	  --placed $(PLACED).def --chains $(FLOW_DIR)/scan_chains.txt

floorplan-check-selftest:
	python3 scripts/check_floorplan.py --settings tests/cases/floorplan_settings.tcl --floorplan tests/cases/floorplan_good.def \
	  --placed tests/cases/floorplan_good.def --chains tests/cases/floorplan_good_chains.txt
	status=0; python3 scripts/check_floorplan.py --settings tests/cases/floorplan_settings.tcl --floorplan tests/cases/floorplan_good.def \
	  --placed tests/cases/floorplan_pin_side.def --chains tests/cases/floorplan_good_chains.txt || status=$$?; test $$status -eq 1
	status=0; python3 scripts/check_floorplan.py --settings tests/cases/floorplan_settings.tcl --floorplan tests/cases/floorplan_good.def \
	  --placed tests/cases/floorplan_chain_end.def --chains tests/cases/floorplan_chain_end_chains.txt || status=$$?; test $$status -eq 1
	status=0; python3 scripts/check_floorplan.py --settings tests/cases/floorplan_settings.tcl --floorplan tests/cases/floorplan_segment_orient.def \
	  --placed tests/cases/floorplan_segment_orient.def --chains tests/cases/floorplan_segment_orient_chains.txt || status=$$?; test $$status -eq 1
	mkdir -p build; status=0; python3 scripts/check_floorplan.py --settings tests/cases/floorplan_settings.tcl --floorplan tests/cases/floorplan_good.def \
	  --placed tests/cases/floorplan_short_channel.def --chains tests/cases/floorplan_good_chains.txt > build/floorplan_short_channel.txt || status=$$?; \
	  test $$status -eq 1 && grep -q 'west channel 5.00 um' build/floorplan_short_channel.txt

model:
	$(MAKE) -C model model

# The sign-off's own failures stop nothing here, so the own checks always
# write their figures, and the target fails when either fails.
# Release 1.4 is the only layout that make signoff signs off. Release 1.0's
# layout is built beside it, since its floorplan fixes the pins, its routed
# DEF is the start of the frozen check, and its views are those that the
# list of changes compares against. The own checks run beside the sign-off,
# and the revision step trial after it. A release run records the base's
# figures with BASE_SIGNOFF_FLAGS=--record and checks them with --release.
LAYOUT_JOBS ?= 2
.PHONY: signoff-layouts

signoff-layouts: layout base-handoff

signoff:
	$(MAKE) -j $(LAYOUT_JOBS) signoff-layouts
	$(MAKE) base-equivalence
	status=0; mkdir -p build/signoff; \
	  $(MAKE) base-own-checks base-changes > build/signoff/base_own_checks.log 2>&1 & own=$$!; \
	  signoff run $(BASE_CONFIG) $(BASE_SIGNOFF_FLAGS) --out build/signoff/$(BLOCK)_1200_spare || status=$$?; \
	  wait $$own || { status=1; echo "own checks of release 1.4 failed"; }; \
	  $(MAKE) base-revision-trial || status=1; \
	  exit $$status

# OWN CHECKS
# Scan shift, four-state reset, clock tree, cell shares and the hand-off views
# on the built layout.
# The sub-make keeps going, so every check writes its figures before the
# target fails.
.PHONY: own-checks own-checks-selftest

OWN_DIR := build/own_checks
OWN_NETLIST ?= $(FLOW_DIR)/final.v
OWN_DEF ?= $(FLOW_DIR)/final.def
OWN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
OPENROAD_VERSION = $(shell openroad -version)
OPENROAD = THREADS=$(THREADS) openroad -exit -no_init -no_splash
STA_VERSION = $(shell sta -version)
STA = sta -exit -no_init -no_splash -threads $(THREADS)
KLAYOUT_VERSION = $(shell $(PYTHON_EXE) -c "import klayout; print(klayout.__version__)")

# ASAP7 has a single RC set, so both corners read the same extraction.
OWN_SPEF_slow ?= $(FLOW_DIR)/final.spef
OWN_SPEF_fast ?= $(FLOW_DIR)/final.spef

# A layout with spare cells adds the spare check.
OWN_EXTRA ?=
OWN_PASSES := $(addprefix $(OWN_DIR)/,scan_shift.pass xprop.pass clocks_slow.pass clocks_fast.pass cells.pass \
  handoff_slow.pass handoff_fast.pass handoff_gds.pass handoff_sdc_func.pass handoff_sdc_shift.pass $(addsuffix .pass,$(OWN_EXTRA)))

# Each check writes files of its own, so three run side by side.
OWN_JOBS ?= 3

# No own check reads clock-path slew, so a limit on it in the constraints
# stops the target until one does.
own-checks:
	@! grep -rn -e '-clock_path' constraints || { echo "own-checks: the constraints limit clock-path slew and no own check measures it"; exit 1; }
	$(MAKE) -j $(OWN_JOBS) --keep-going $(OWN_PASSES)

$(OWN_DIR)/scan_shift.stamp: FORCE
	@$(STAMP) $@ "$(shell iverilog -V 2>&1 | head -n 1)" $(OWN_NETLIST) $(OWN_CHAINS) $(wildcard models/*.sv) scripts/check_scan_shift.tcl scripts/check_scan_shift.sv

$(OWN_DIR)/scan_shift.pass: $(OWN_DIR)/scan_shift.stamp
	rm -f $@
	tclsh scripts/check_scan_shift.tcl $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_DIR)
	touch $@

$(OWN_DIR)/xprop.stamp: FORCE
	@$(STAMP) $@ "$(XPROP_SIM_VERSION) $(XPROP_SIM)" $(DESIGN_JSON) $(shell tclsh scripts/design_json.tcl $(DESIGN_JSON) files) $(wildcard models/*.sv) scripts/check_xprop.tcl scripts/check_xprop.sv

$(OWN_DIR)/xprop.pass: $(OWN_DIR)/xprop.stamp
	rm -f $@
	XPROP_SIM="$(XPROP_SIM)" tclsh scripts/check_xprop.tcl $(DESIGN_JSON) $(OWN_DIR)
	touch $@

$(OWN_DIR)/clocks_%.stamp: FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(OWN_DEF) $(OWN_SPEF_$*) $(SCHEDULE_CSV) $(FUNC_SDC) $(SETTINGS) scripts/check_clocks.tcl

$(OWN_DIR)/clocks_%.pass: $(OWN_DIR)/clocks_%.stamp
	rm -f $@
	DEF_FILE=$(OWN_DEF) SPEF_FILE=$(OWN_SPEF_$*) CORNER=$* SCHEDULE=$(SCHEDULE_CSV) SDC_FILE=$(FUNC_SDC) OUT_DIR=$(OWN_DIR) \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(OWN_DIR)/clocks_$*.log
	touch $@

$(OWN_DIR)/cells.stamp: FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(OWN_DEF) $(SETTINGS) scripts/check_cells.tcl

$(OWN_DIR)/cells.pass: $(OWN_DIR)/cells.stamp
	rm -f $@
	DEF_FILE=$(OWN_DEF) OUT_DIR=$(OWN_DIR) $(OPENROAD) scripts/check_cells.tcl 2>&1 | tee $(OWN_DIR)/cells.log
	touch $@

# Flat timing of the block is taken from the handed-off netlist and SPEF, one
# corner a session. The wrapper check places the block by its LEF, times it by
# its Liberty against that, and compares the pins of every view.
$(OWN_DIR)/flat_%.stamp: FORCE
	@$(STAMP) $@ "$(STA_VERSION)" $(HANDOFF_DIR)/$(BLOCK).v $(HANDOFF_DIR)/$(BLOCK).spef $(FUNC_SDC) $(SETTINGS) scripts/handoff_flat.tcl

$(OWN_DIR)/flat_%.txt: $(OWN_DIR)/flat_%.stamp
	NETLIST=$(HANDOFF_DIR)/$(BLOCK).v SPEF_FILE=$(HANDOFF_DIR)/$(BLOCK).spef SDC_FILE=$(FUNC_SDC) CORNER=$* OUT_DIR=$(OWN_DIR) \
	  $(STA) scripts/handoff_flat.tcl 2>&1 | tee $(OWN_DIR)/flat_$*.log

$(OWN_DIR)/handoff_%.stamp: $(OWN_DIR)/flat_%.txt FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(HANDOFF_DIR)/$(BLOCK).lef $(HANDOFF_DIR)/$(BLOCK)_$*.lib $(OWN_DIR)/flat_$*.txt \
	  tests/cases/handoff_wrapper.v $(WRAPPER_SDC) $(SETTINGS) scripts/check_handoff.tcl

$(OWN_DIR)/handoff_%.pass: $(OWN_DIR)/handoff_%.stamp
	rm -f $@
	HANDOFF_DIR=$(HANDOFF_DIR) FLAT_FILE=$(OWN_DIR)/flat_$*.txt WRAPPER_SDC=$(WRAPPER_SDC) CORNER=$* OUT_DIR=$(OWN_DIR) \
	  $(OPENROAD) scripts/check_handoff.tcl 2>&1 | tee $(OWN_DIR)/handoff_$*.log
	touch $@

# Make would delete these as intermediate files, and with them the stamps.
.SECONDARY: $(foreach corner,slow fast,$(OWN_DIR)/flat_$(corner).stamp $(OWN_DIR)/flat_$(corner).txt $(OWN_DIR)/handoff_$(corner).stamp)

$(OWN_DIR)/handoff_gds.stamp: FORCE
	@$(STAMP) $@ "$(KLAYOUT_VERSION)" $(HANDOFF_DIR)/$(BLOCK).gds $(HANDOFF_DIR)/$(BLOCK).lef scripts/check_handoff_gds.py

$(OWN_DIR)/handoff_gds.pass: $(OWN_DIR)/handoff_gds.stamp
	rm -f $@
	$(PYTHON_EXE) scripts/check_handoff_gds.py $(HANDOFF_DIR)/$(BLOCK).gds $(HANDOFF_DIR)/$(BLOCK).lef $(OWN_DIR) 2>&1 | tee $(OWN_DIR)/handoff_gds.log
	touch $@

# Each hand-off SDC is read in a copy of the hand-off folder with the kit's
# Liberty only, and timed at SS against the project's SDC of the same mode on
# the handed-off netlist and SPEF.
SDC_CORNER := slow

$(OWN_DIR)/sdc_project_%.stamp: FORCE
	@$(STAMP) $@ "$(STA_VERSION)" $(HANDOFF_DIR)/$(BLOCK).v $(HANDOFF_DIR)/$(BLOCK).spef $(SDC_$*) $(SETTINGS) scripts/check_handoff_sdc.tcl

$(OWN_DIR)/sdc_project_%.txt: $(OWN_DIR)/sdc_project_%.stamp
	MODE=$* CORNER=$(SDC_CORNER) NETLIST=$(HANDOFF_DIR)/$(BLOCK).v SPEF_FILE=$(HANDOFF_DIR)/$(BLOCK).spef SDC_FILE=$(SDC_$*) OUT_DIR=$(OWN_DIR) \
	  $(STA) scripts/check_handoff_sdc.tcl 2>&1 | tee $(OWN_DIR)/sdc_project_$*.log

$(OWN_DIR)/handoff_sdc_%.stamp: $(OWN_DIR)/sdc_project_%.txt FORCE
	@$(STAMP) $@ "$(STA_VERSION)" $(HANDOFF_DIR)/$(BLOCK).v $(HANDOFF_DIR)/$(BLOCK).spef $(HANDOFF_DIR)/$(BLOCK)_$*.sdc $(HANDOFF_DIR)/manifest.txt \
	  $(OWN_DIR)/sdc_project_$*.txt $(SETTINGS) scripts/check_handoff_sdc.tcl

$(OWN_DIR)/handoff_sdc_%.pass: $(OWN_DIR)/handoff_sdc_%.stamp
	rm -f $@
	MODE=$* CORNER=$(SDC_CORNER) HANDOFF_DIR=$(HANDOFF_DIR) PROJECT_FIGURES=$(OWN_DIR)/sdc_project_$*.txt OUT_DIR=$(OWN_DIR) \
	  $(STA) scripts/check_handoff_sdc.tcl 2>&1 | tee $(OWN_DIR)/handoff_sdc_$*.log
	touch $@

.SECONDARY: $(foreach mode,func shift,$(OWN_DIR)/sdc_project_$(mode).stamp $(OWN_DIR)/sdc_project_$(mode).txt $(OWN_DIR)/handoff_sdc_$(mode).stamp)

# SELF-TESTS OF THE OWN CHECKS
# Each check runs on its bad input from tests/cases. A self-test passes only
# when the check fails on a figure (exit 1) and names the expected item. A check
# that cannot run exits 2, and that fails the self-test.
SELFTEST_DIR := $(OWN_DIR)/selftest
OWN_EXTRA_SELFTESTS ?=
SELFTESTS := $(addprefix selftest-,scan-shift xprop clocks cells-hold cells-slvt handoff-ports handoff-gds handoff-sdc handoff-changes) \
  $(OWN_EXTRA_SELFTESTS)
.PHONY: $(SELFTESTS)

expect_failure = mkdir -p $(SELFTEST_DIR); status=0; $(1) || status=$$?; \
  if [ $$status -ne 1 ] || ! grep -Eq '$(3)' $(2); then echo "selftest: $(2) lacks the expected failure"; exit 1; fi; \
  echo "selftest: failed as expected: $$(grep -E -m 1 '$(3)' $(2))"

own-checks-selftest:
	$(MAKE) --keep-going $(SELFTESTS)

selftest-scan-shift:
	@$(call expect_failure,tclsh scripts/check_scan_shift.tcl tests/cases/scan_shift_bypass.v tests/cases/scan_shift_bypass_chains.txt $(SELFTEST_DIR)/scan_shift,$(SELFTEST_DIR)/scan_shift/scan_shift.txt,^scan_shift chain 6 .* mismatches [1-9])

selftest-xprop:
	@$(call expect_failure,XPROP_SIM="$(XPROP_SIM)" tclsh scripts/check_xprop.tcl design.json $(SELFTEST_DIR)/xprop tests/cases/xprop_cpl_out_valid_no_reset.patch,$(SELFTEST_DIR)/xprop/xprop.txt,^xprop cpl_out_valid samples [0-9]+ unknown [1-9])

# The fast case copies the slow offset of segment_0 into the fast column.
selftest-clocks:
	@$(call expect_failure,DEF_FILE=$(OWN_DEF) SPEF_FILE=$(OWN_SPEF_slow) CORNER=slow SCHEDULE=tests/cases/skew_schedule_off.csv OUT_DIR=$(SELFTEST_DIR)/clocks $(OPENROAD) scripts/check_clocks.tcl > $(SELFTEST_DIR)/clocks_slow.log 2>&1,$(SELFTEST_DIR)/clocks/clocks_slow.txt,^clocks schedule segment_0 .* table 300 .* fail$$)
	@$(call expect_failure,DEF_FILE=$(OWN_DEF) SPEF_FILE=$(OWN_SPEF_fast) CORNER=fast SCHEDULE=tests/cases/skew_schedule_fast_off.csv OUT_DIR=$(SELFTEST_DIR)/clocks $(OPENROAD) scripts/check_clocks.tcl > $(SELFTEST_DIR)/clocks_fast.log 2>&1,$(SELFTEST_DIR)/clocks/clocks_fast.txt,^clocks schedule segment_0 .* table 60 .* fail$$)

selftest-cells-hold:
	@$(call expect_failure,DEF_FILE=tests/cases/cells_hold_over_budget.def OUT_DIR=$(SELFTEST_DIR)/cells_hold $(OPENROAD) scripts/check_cells.tcl > $(SELFTEST_DIR)/cells_hold.log 2>&1,$(SELFTEST_DIR)/cells_hold/cells.txt,^cells hold_buffer_area_pct .* fail$$)

selftest-cells-slvt:
	@$(call expect_failure,DEF_FILE=tests/cases/cells_slvt_over_budget.def OUT_DIR=$(SELFTEST_DIR)/cells_slvt $(OPENROAD) scripts/check_cells.tcl > $(SELFTEST_DIR)/cells_slvt.log 2>&1,$(SELFTEST_DIR)/cells_slvt/cells.txt,^cells slvt_cells .* fail$$)

# Both hand-off checks read a copy of the block LEF with one pin renamed.
HANDOFF_BAD_LEF := $(SELFTEST_DIR)/handoff_renamed_pin.lef

$(HANDOFF_BAD_LEF): $(HANDOFF_DIR)/$(BLOCK).lef tests/cases/handoff_renamed_pin.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/handoff_renamed_pin.tcl $< $@

selftest-handoff-ports: $(HANDOFF_BAD_LEF) $(OWN_DIR)/flat_slow.txt
	@$(call expect_failure,LEF_FILE=$(HANDOFF_BAD_LEF) HANDOFF_DIR=$(HANDOFF_DIR) FLAT_FILE=$(OWN_DIR)/flat_slow.txt CORNER=slow OUT_DIR=$(SELFTEST_DIR)/handoff $(OPENROAD) scripts/check_handoff.tcl > $(SELFTEST_DIR)/handoff.log 2>&1,$(SELFTEST_DIR)/handoff/handoff_slow.txt,^handoff port xbar_ready\[2\] lef missing .* fail$$)

selftest-handoff-gds: $(HANDOFF_BAD_LEF)
	@$(call expect_failure,$(PYTHON_EXE) scripts/check_handoff_gds.py $(HANDOFF_DIR)/$(BLOCK).gds $(HANDOFF_BAD_LEF) $(SELFTEST_DIR)/handoff_gds > $(SELFTEST_DIR)/handoff_gds.log 2>&1,$(SELFTEST_DIR)/handoff_gds/handoff_gds.txt,^handoff_gds pin xbar_ready\[2\] lef missing gds M6 .* fail$$)

# The bad folder is the hand-off with the old copy of the functional SDC, which
# sources /opt/signoff/sdc.tcl.
HANDOFF_BAD_DIR := $(SELFTEST_DIR)/handoff_sourced

$(HANDOFF_BAD_DIR)/manifest.txt: $(HANDOFF_DIR)/manifest.txt constraints/func.sdc tests/cases/handoff_sdc_sourced.tcl
	tclsh tests/cases/handoff_sdc_sourced.tcl $(HANDOFF_DIR) constraints/func.sdc $(HANDOFF_BAD_DIR)

selftest-handoff-sdc: $(HANDOFF_BAD_DIR)/manifest.txt $(OWN_DIR)/sdc_project_func.txt
	@$(call expect_failure,MODE=func CORNER=$(SDC_CORNER) HANDOFF_DIR=$(HANDOFF_BAD_DIR) PROJECT_FIGURES=$(OWN_DIR)/sdc_project_func.txt OUT_DIR=$(SELFTEST_DIR)/handoff_sdc $(STA) scripts/check_handoff_sdc.tcl > $(SELFTEST_DIR)/handoff_sdc.log 2>&1,$(SELFTEST_DIR)/handoff_sdc/handoff_sdc_func.txt,^handoff_sdc path diuca_ntb_func.sdc line [0-9]+ /opt/signoff/sdc.tcl outside fail$$)

# PATCHED COPIES
# Release 1.1's patch adds the drop log, and release 1.4's patch repeats the
# read port cycle of a TAG_READ that meets the reverse write of its tag. Each
# applies to a copy of the RTL, bench and model, the second on top of the
# first, and the design file of each copy names the copy's files.
ECO_PATCH := eco/eco1.patch
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SOURCES := design.json $(shell tclsh scripts/design_json.tcl design.json files) $(wildcard tb/*.sv model/*.sv)

.PHONY: eco-src fix-src

eco-src: $(ECO_DESIGN)

$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ "patch" $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $(ECO_PATCH)
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' -e 's|"model/|"$(ECO_SRC)/model/|' $(ECO_DESIGN)

FIX_PATCH := eco/tag_read_hold.patch
FIX_DIR := build/r14
FIX_SRC := $(FIX_DIR)/src
FIX_DESIGN := $(FIX_DIR)/design.json

fix-src: $(FIX_DESIGN)

$(FIX_DIR)/src.stamp: FORCE
	@$(STAMP) $@ "patch" $(FIX_PATCH) $(ECO_PATCH) $(ECO_SOURCES)

# Release 1.4 runs at the grade's 833 ps, so its design file carries the
# grade's clock and constraints for the bench and sign-off.
$(FIX_DESIGN): $(FIX_DIR)/src.stamp $(ECO_DESIGN)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(ECO_SRC)/. $(FIX_SRC)
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $(FIX_PATCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design = json.loads(json.dumps(design).replace(sys.argv[3] + "/", sys.argv[4] + "/")); \
	  clocks = [c for c in design["clocks"] if c["port"] == "core_clk"]; assert len(clocks) == 1; \
	  clocks[0].update(period_ns=0.833, target_ns=0.833); \
	  design["flow"]["sdc"] = ["constraints/1200/func.sdc"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(FIX_SRC)/design.json $@ $(ECO_SRC) $(FIX_SRC)

# The list of changes must fail when the abstract of the changed layout is not
# the LEF that the release keeps: here the LEF with one pin renamed.
selftest-handoff-changes: $(HANDOFF_BAD_LEF)
	@$(call expect_failure,tclsh scripts/handoff_changes.tcl $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/$(BLOCK).lef $(HANDOFF_BAD_LEF) $(SELFTEST_DIR)/handoff_changes.txt,$(SELFTEST_DIR)/handoff_changes.txt,differs from release 1.0.s LEF. fail$$)


# RELEASE 1.4, THE METAL-CHANGE BASE
# Release 1.4 lays out the patched copy of release 1.4 at 833 ps with spare
# cells and the revision in metal. It is synthesized from that copy with the
# revision cells (eco/revision_cells.patch), and sign-off proves its netlist
# against the copy itself. Its stages are the release 1.0 rules in a sub-make
# with the base's settings, shift constraints and build folder, and with the
# pins of the release 1.0 floorplan.
.PHONY: base base-ci base-layout base-equivalence base-early base-handoff base-signoff base-own-checks base-changes base-pictures

BASE_DIR := build/g1200_spare
BASE_SRC := $(BASE_DIR)/src
BASE_PATCH := eco/revision_cells.patch
BASE_DESIGN := $(BASE_DIR)/design.json
BASE_CONFIG := signoff/$(BLOCK)_1200_spare.toml
BASE_VARS := THREADS=4 BIG_THREADS=8 DESIGN_JSON=$(BASE_DESIGN) FUNC_SDC=constraints/1200/func.sdc SHIFT_SDC=constraints/1200_spare/shift.sdc \
  SCHEDULE_CSV=signoff/skew_schedule_1200.csv SETTINGS_INHERITED=flow/settings_1200.tcl FLOW_SETTINGS=flow/settings_spare.tcl \
  PIN_DEF=$(FLOW_DIR)/2_1_floorplan.def CONFIG=$(BASE_CONFIG) WRAPPER_SDC=tests/cases/handoff_wrapper_1200.sdc \
  SYNTH_DIR=$(BASE_DIR)/synth FLOW_DIR=$(BASE_DIR)/flow EQ_DIR=$(BASE_DIR)/equivalence HANDOFF_DIR=$(BASE_DIR)/handoff \
  OWN_DIR=$(BASE_DIR)/own_checks PICTURE_DIR=$(BASE_DIR)/pictures EARLY_DIR=build/signoff/$(BLOCK)_1200_spare_early \
  OWN_EXTRA=spares OWN_EXTRA_SELFTESTS="selftest-spares-cluster selftest-spares-open" HANDOFF_EXTRA=spares PLACE_SEED=flow/base_place_seed.gz
BASE_MAKE = $(MAKE) $(BASE_VARS)

base: base-handoff

# The copy with the revision cells, and its design file: the patched copy's,
# with the RTL taken from this copy and the wrapper of the revision cells added.
$(BASE_DIR)/src.stamp: FORCE
	@$(STAMP) $@ "patch" $(BASE_PATCH) $(FIX_PATCH) $(ECO_PATCH) $(ECO_SOURCES)

$(BASE_DESIGN): $(BASE_DIR)/src.stamp $(FIX_DESIGN)
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	cp -r $(FIX_SRC)/rtl $(BASE_SRC)/rtl
	patch -d $(BASE_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $(BASE_PATCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  files = [f.replace(sys.argv[3] + "/rtl/", sys.argv[4] + "/rtl/") for f in design["files"]]; \
	  regs = [i for i, f in enumerate(files) if f.endswith("/ntb_cfg_regs.sv")]; assert len(regs) == 1; \
	  files.insert(regs[0], sys.argv[4] + "/rtl/ntb_revision.sv"); design["files"] = files; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(FIX_DESIGN) $@ $(FIX_SRC) $(BASE_SRC)

base-ci: $(BASE_DESIGN) $(FLOW_DIR)/2_1_floorplan.def
	$(BASE_MAKE) synth floorplan place

base-layout: $(BASE_DESIGN) $(FLOW_DIR)/2_1_floorplan.def
	$(BASE_MAKE) gds views

base-handoff: $(BASE_DESIGN) $(FLOW_DIR)/2_1_floorplan.def
	$(BASE_MAKE) handoff

# Besides the two steps of release 1.0, the base's synthesized netlist is
# proved against the patched copy without the revision cells.
BASE_PATCHED_EQ_DIR := $(BASE_DIR)/equivalence_patched
FIX_REFERENCE := $(FIX_DIR)/equivalence/rtl/in/ref.v

base-equivalence: $(BASE_DESIGN) $(FLOW_DIR)/2_1_floorplan.def
	$(MAKE) DESIGN_JSON=$(FIX_DESIGN) EQ_DIR=$(FIX_DIR)/equivalence $(FIX_REFERENCE)
	$(BASE_MAKE) equivalence
	rm -rf $(BASE_PATCHED_EQ_DIR)
	mkdir -p $(BASE_PATCHED_EQ_DIR)/in
	cp $(FIX_REFERENCE) $(FIX_REFERENCE).boxes $(BASE_PATCHED_EQ_DIR)/in/
	cp -r $(BASE_DIR)/synth/stages $(BASE_PATCHED_EQ_DIR)/in/stages
	tclsh scripts/remove_outputs.tcl $(BASE_DIR)/synth/$(BLOCK).v $(BASE_PATCHED_EQ_DIR)/in/net.v scan_out
	$(EQ_JOB) tools/equivalence_rtl.yaml > $(BASE_PATCHED_EQ_DIR)/job.yaml
	cd "$$(realpath $(BASE_PATCHED_EQ_DIR))" && $(EQUIVALENCE)

base-early: $(BASE_DESIGN) $(FLOW_DIR)/2_1_floorplan.def
	$(BASE_MAKE) early

base-own-checks: base-handoff
	$(BASE_MAKE) own-checks

base-signoff: base-handoff base-equivalence
	status=0; signoff run $(BASE_CONFIG) --out build/signoff/$(BLOCK)_1200_spare || status=$$?; \
	  $(MAKE) base-own-checks base-changes || status=1; exit $$status

# Any other target of the base, as base/TARGET.
base/%: $(BASE_DESIGN) $(FLOW_DIR)/2_1_floorplan.def
	$(BASE_MAKE) $*

# The base's views against release 1.0's, which make signoff builds beside
# it, and its abstract against the release 1.0 LEF that the slot keeps.
BASE_HANDOFF_DIR := $(BASE_DIR)/handoff

base-changes: $(BASE_HANDOFF_DIR)/changes.txt

$(BASE_HANDOFF_DIR)/changes.txt: base-handoff $(HANDOFF_DIR)/manifest.txt $(FLOW_DIR)/$(BLOCK).lef scripts/handoff_changes.tcl
	tclsh scripts/handoff_changes.tcl $(HANDOFF_DIR)/manifest.txt $(BASE_HANDOFF_DIR)/manifest.txt \
	  $(FLOW_DIR)/$(BLOCK).lef $(BASE_DIR)/flow/$(BLOCK).lef $@ "release 1.0"
	cat $@

# SPARE CHECK
# Names, mix, ties, clocks, scan, distance and area of the spare cells.
SPARE_SETTINGS ?= flow/settings_spare.tcl
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
SPARE_CHECK = $(PYTHON_EXE) scripts/check_spares.py $(addprefix --lef ,$(SPARE_LEFS)) --settings $(SPARE_SETTINGS)

$(OWN_DIR)/spares.stamp: FORCE
	@$(STAMP) $@ "$(shell $(PYTHON_EXE) --version)" $(OWN_DEF) $(SPARE_LEFS) $(SPARE_SETTINGS) scripts/check_spares.py

$(OWN_DIR)/spares.pass: $(OWN_DIR)/spares.stamp
	rm -f $@
	$(SPARE_CHECK) --def $(OWN_DEF) --out $(OWN_DIR) 2>&1 | tee $(OWN_DIR)/spares.log
	touch $@

# CI runs it on the placed layout.
.PHONY: spares-placed
spares-placed:
	mkdir -p $(OWN_DIR)/placed
	$(SPARE_CHECK) --def $(PLACED).def --placed --out $(OWN_DIR)/placed

# The bad layouts are copies of the checked one, one without the cluster
# spare_r05_c03 and one with an input of a spare taken off its tie.
SPARE_BAD_CLUSTER := $(SELFTEST_DIR)/spares_remove_cluster.def
SPARE_BAD_INPUT := $(SELFTEST_DIR)/spares_open_input.def

$(SPARE_BAD_CLUSTER): $(OWN_DEF) tests/cases/spares_remove_cluster.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/spares_remove_cluster.py $< $@

$(SPARE_BAD_INPUT): $(OWN_DEF) tests/cases/spares_open_input.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/spares_open_input.py $< $@

.PHONY: selftest-spares-cluster selftest-spares-open

selftest-spares-cluster: $(SPARE_BAD_CLUSTER)
	@$(call expect_failure,$(SPARE_CHECK) --def $(SPARE_BAD_CLUSTER) --out $(SELFTEST_DIR)/spares_cluster > $(SELFTEST_DIR)/spares_cluster.log 2>&1,$(SELFTEST_DIR)/spares_cluster/spares.txt,^spares distance place .* near spare_r05_c03 .* fail$$)
	@grep -qx 'spares cluster spare_r05_c03 missing fail' $(SELFTEST_DIR)/spares_cluster/spares.txt || { echo "selftest: the count does not miss spare_r05_c03"; exit 1; }

selftest-spares-open: $(SPARE_BAD_INPUT)
	@$(call expect_failure,$(SPARE_CHECK) --def $(SPARE_BAD_INPUT) --out $(SELFTEST_DIR)/spares_open > $(SELFTEST_DIR)/spares_open.log 2>&1,$(SELFTEST_DIR)/spares_open/spares.txt,^spares tie spare_r05_c03_nand2x1_0 A open fail$$)

# REVISION STEP TRIAL
# A scratch copy of the routed base is stepped from revision 03 to 04 in
# metal. Sign-off compares the stepped layout with the base, keeping the base
# layers, pins and outline, and the stepped netlist must read 03. Nothing of
# it is released.
.PHONY: base-revision-trial

REVISION_TRIAL_DIR := $(BASE_DIR)/revision_step

base-revision-trial: base/finish
	rm -rf $(REVISION_TRIAL_DIR)
	mkdir -p $(REVISION_TRIAL_DIR)
	BASE_DIR=$(BASE_DIR)/flow OUT_DIR=$(REVISION_TRIAL_DIR) REVISION_FROM=03 REVISION_TO=04 \
	  $(LAYOUT) eco/revision_step.tcl 2>&1 | tee $(REVISION_TRIAL_DIR)/step.log
	cp tests/cases/revision_step.toml $(REVISION_TRIAL_DIR)/revision_step.toml
	status=0; signoff run $(REVISION_TRIAL_DIR)/revision_step.toml --only frozen --out $(REVISION_TRIAL_DIR)/signoff || status=$$?; \
	  tclsh scripts/check_revision.tcl $(REVISION_TRIAL_DIR)/stepped.v 04 $(REVISION_TRIAL_DIR) || status=1; exit $$status

# MUTANT PROOF
# Mutant 94 of the bench survives, and the proof shows that no lane output
# tells it from the original lane. The self-test proves a mutant that an
# output does show, and passes only when that proof fails on a trace.
MUTANT_DIR := build/mutant_proof
.PHONY: mutant-proof mutant-proof-selftest

mutant-proof:
	tclsh scripts/prove_mutant.tcl tests/cases/mutant94.patch $(MUTANT_DIR)/mutant94
	grep -qx 'mutant94 proof pass' $(MUTANT_DIR)/mutant94/result.txt

mutant-proof-selftest:
	status=0; tclsh scripts/prove_mutant.tcl tests/cases/mutant94_bad.patch $(MUTANT_DIR)/mutant94_bad || status=$$?; \
	  test $$status -eq 1 && grep -qx 'mutant94_bad proof fail' $(MUTANT_DIR)/mutant94_bad/result.txt

# Pictures of the base's layout and its spare cells, for its run record.
.PHONY: base-pictures
BASE_PICTURES := $(addprefix runs/r14_tag_read_,layout.png placement_units.png congestion.png spare_cells.png)

base-pictures: $(BASE_PICTURES)

$(BASE_PICTURES) &: $(BASE_DIR)/flow/final.def $(BASE_DIR)/flow/final.gds scripts/layout_pictures.py flow/settings.tcl constraints/func.sdc
	mkdir -p $(BASE_DIR)/pictures
	$(PYTHON_EXE) scripts/layout_pictures.py --def $(BASE_DIR)/flow/final.def --gds $(BASE_DIR)/flow/final.gds --spares \
	  --out $(BASE_DIR)/pictures --work $(BASE_DIR)/pictures/work --threads $(PICTURE_THREADS) 2>&1 | tee $(BASE_DIR)/pictures/pictures.log
	for picture in layout placement_units congestion spare_cells; do cp $(BASE_DIR)/pictures/$$picture.png runs/r14_tag_read_$$picture.png; done
