FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# BUILD may also name a folder outside the checkout, for a clean build beside the usual one.
BUILD     ?= build
BUILD_DIR := $(abspath $(BUILD))
NUM_CORES ?= 4
SIGNOFF   ?= signoff
export TMPDIR ?= /tmp

# The platform sets its own list, and a command-line value is the only one that wins.
# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped to SDFH later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all
all: place-mac

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. Its stamp file is
# rewritten only then, so touching a file without changing it rebuilds nothing.
config_section = awk '/^\# [A-Z][A-Z ]*$$/ { section = $$0 } section == "\# $(2)"' $(1)

# The new hash goes to a file of the shell's own, since steps of make signoff run side by side.
define update_stamp
@mkdir -p $(dir $(1))
@{ $(2); } | sha256sum > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Paths handed to signoff count from the checkout unless BUILD is absolute.
rel = $(patsubst $(CURDIR)/%,%,$(1))

# PLACEMENT STEPS
# Pins are placed and fixed with the floorplan. The flow's own pin placer aborts on fixed pin
# groups, so its step is replaced by a copy. $(1) is the level's ORFS command, $(2) its results.
define orfs_place
$(1) clean_place
$(1) do-3_1_place_gp_skip_io
cp $(2)/3_1_place_gp_skip_io.odb $(2)/3_2_place_iop.odb
$(1) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
endef

# ECO STEPS
# The routed wires are extracted once. Each mode of the level is then checked at each corner in a
# session of its own, as sign-off times them, and each check writes its mode's constraints with the
# reference pins of its corner. Where one of them breaks a limit, the ECO repairs every mode at every
# corner in one session, routes, and extracts its wires again. Up to ECO_ROUNDS rounds run, each
# checking what the one before it wrote: the first ECO of top-route-10 took the extracted -136.5 ps
# to +11.2 ps in its session, on an estimate of the wires that its route then changes, so a second
# round checks the routed result and repairs what is left. $(1) is the level's ORFS command, $(2)
# its results, $(3) its modes, $(4) the stamp of its ECO inputs.
#
# A round of the top takes about three hours, so each finished round keeps its database, wires and
# route report under names of its own, with a key made of the ECO's inputs and the round's own
# input files, the wires without their date line. A later start whose key matches takes the round as it stands and goes on with the
# next (release-1 lost its first round when the second stopped). The last round's files are copied
# to the names that the finish reads.
ECO_CORNERS := slow typical fast
ECO_ROUNDS  := 2
define orfs_eco
$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
reports=$(subst /results/,/reports/,$(2)); \
db=5_3_fillcell.odb; spef=5_4_eco_check.spef; faults=5_route_drc.rpt; \
stem=5_4_eco; \
for round in $$(seq 1 $(ECO_ROUNDS)); do \
	inputs="KABRU_ECO_DB=$$db KABRU_ECO_SPEF=$$spef KABRU_ECO_FAULTS=$$faults"; \
	key=$$({ cat $(4); echo $$round; sha256sum < $(2)/$$db; grep -v '^\*DATE' $(2)/$$spef | sha256sum; sha256sum < $$reports/$$faults; } | sha256sum); \
	kept=$(2)/5_4_eco_round$$round; \
	if [ -f $$kept.key ] && [ "$$(cat $$kept.key)" = "$$key" ] && [ -f $$kept.odb ] && [ -f $$kept.spef ] \
		&& [ -f $$reports/5_4_eco_round$${round}_drc.rpt ]; then \
		echo "ECO round $$round: kept from an earlier start with the same inputs"; \
	else \
		rm -f $(2)/5_4_eco_needed_* $$kept.key; \
		for mode in $(3); do for corner in $(ECO_CORNERS); do \
			$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=$${stem}_check_$${mode}_$${corner} \
				KABRU_MODES=$${mode} KABRU_ECO_CORNERS=$${corner} $$inputs || exit 1; \
		done; done; \
		if ! grep -qx 1 $(2)/5_4_eco_needed_*; then \
			echo "ECO round $$round: every mode meets its limits at every corner"; \
			break; \
		fi; \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$$stem KABRU_ECO_LOG=$$stem.log \
			KABRU_MODES='$(3)' KABRU_ECO_CORNERS='$(ECO_CORNERS)' $$inputs || exit 1; \
		cp $(2)/5_route.odb $$kept.odb; cp $(2)/5_4_eco_after.spef $$kept.spef; \
		cp $$reports/5_4_eco_drc.rpt $$reports/5_4_eco_round$${round}_drc.rpt; \
		echo "$$key" > $$kept.key; \
	fi; \
	db=5_4_eco_round$$round.odb; spef=5_4_eco_round$$round.spef; faults=5_4_eco_round$${round}_drc.rpt; \
	stem=5_4_eco_$$((round + 1)); \
done; \
cp $(2)/$$db $(2)/5_route.odb; \
if [ $$db != 5_3_fillcell.odb ]; then cp $(2)/$$spef $(2)/5_4_eco_after.spef; cp $$reports/$$faults $$reports/5_4_eco_drc.rpt; fi
endef
ECO_SCRIPTS := flow/common/kit_libraries.tcl flow/common/eco_load.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl flow/common/eco.tcl

# ==============================================================================
# KABRU_MAC
# ==============================================================================
MAC_CONFIG  := $(CURDIR)/flow/kabru_mac/config.mk
MAC_WORK    := $(BUILD_DIR)/kabru_mac
MAC_RESULTS := $(MAC_WORK)/results/asap7/kabru_mac/base
MAC_STAMPS  := $(MAC_WORK)/stamps
MAC_RTL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/kabru_mac.json)

# ORFS runs its steps one after another, even under a parallel make.
MAC_ORFS := $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MAC_CONFIG) WORK_HOME=$(MAC_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(MAC_STAMPS)/synth.hash: FORCE
	$(call update_stamp,$@,cat $(MAC_RTL) constraints/kabru_mac_func.sdc; \
		$(call config_section,$(MAC_CONFIG),DESIGN); $(call config_section,$(MAC_CONFIG),SYNTHESIS); \
		echo '$(MAC_RTL) $(DONT_USE_CELLS) $(VERILOG_FILES)')

$(MAC_STAMPS)/floorplan.hash: FORCE
	$(call update_stamp,$@,cat flow/kabru_mac/floorplan.tcl flow/kabru_mac/pdn.tcl flow/common/scan_swap.tcl; \
		$(call config_section,$(MAC_CONFIG),FLOORPLAN))

$(MAC_STAMPS)/place.hash: FORCE
	$(call update_stamp,$@,cat flow/common/scan_stitch.tcl flow/common/place_checks.tcl; \
		$(call config_section,$(MAC_CONFIG),PLACEMENT))

$(MAC_STAMPS)/cts.hash: FORCE
	$(call update_stamp,$@,cat flow/common/post_cts.tcl; $(call config_section,$(MAC_CONFIG),CLOCK TREE))

$(MAC_STAMPS)/route.hash: FORCE
	$(call update_stamp,$@,$(call config_section,$(MAC_CONFIG),ROUTING))

$(MAC_STAMPS)/eco.hash: FORCE
	$(call update_stamp,$@,cat $(ECO_SCRIPTS) $(foreach mode,$(MAC_MODES),constraints/kabru_mac_$(mode).sdc); \
		$(call config_section,$(MAC_CONFIG),ECO); echo '$(MAC_MODES) $(ECO_CORNERS) $(ECO_ROUNDS)')

$(MAC_STAMPS)/final.hash: FORCE
	$(call update_stamp,$@,$(call config_section,$(MAC_CONFIG),FINISH))

$(MAC_STAMPS)/synth.done: $(MAC_STAMPS)/synth.hash
	$(MAC_ORFS) clean_synth
	$(MAC_ORFS) synth
	cp $(MAC_RESULTS)/1_2_yosys.v $(MAC_WORK)/synth.v
	touch $@

$(MAC_STAMPS)/floorplan.done: $(MAC_STAMPS)/floorplan.hash $(MAC_STAMPS)/synth.done
	$(MAC_ORFS) clean_floorplan
	$(MAC_ORFS) do-floorplan
	touch $@

$(MAC_STAMPS)/place.done: $(MAC_STAMPS)/place.hash $(MAC_STAMPS)/floorplan.done
	$(call orfs_place,$(MAC_ORFS),$(MAC_RESULTS))
	cp $(MAC_RESULTS)/3_place.odb $(MAC_WORK)/placed.odb
	touch $@

$(MAC_STAMPS)/cts.done: $(MAC_STAMPS)/cts.hash $(MAC_STAMPS)/place.done
	$(MAC_ORFS) clean_cts
	$(MAC_ORFS) do-cts
	touch $@

$(MAC_STAMPS)/route.done: $(MAC_STAMPS)/route.hash $(MAC_STAMPS)/cts.done
	$(MAC_ORFS) clean_route
	$(MAC_ORFS) do-route
	touch $@

# ECO
# The routed wires are extracted, and where they break a limit, slew, capacitance and timing are
# repaired on them and only the touched nets are routed again. Otherwise the routed and filled
# database stands as it is.
$(MAC_STAMPS)/eco.done: $(MAC_STAMPS)/eco.hash $(MAC_STAMPS)/route.done
	$(call orfs_eco,$(MAC_ORFS),$(MAC_RESULTS),$(MAC_MODES),$(MAC_STAMPS)/eco.hash)
	touch $@

$(MAC_STAMPS)/final.done: $(MAC_STAMPS)/final.hash $(MAC_STAMPS)/eco.done
	$(MAC_ORFS) clean_finish
	$(MAC_ORFS) do-finish
	$(MAC_ORFS) do-gds
	touch $@

# EARLY VIEWS
# An abstract and a timing model a corner, each corner in an openroad session of its own, so that
# a model carries its corner alone. The top's synthesis needs only the slow model of the
# synthesized netlist, CI the floorplan's views, and the top's floorplan and placement the
# placement's views.
MAC_VIEWS_SDC := constraints/kabru_mac_func.sdc

define mac_views
rm -rf $(2)
mkdir -p $(2)
for corner in $(or $(3),slow typical fast); do \
	$(if $(4),KABRU_MAC_SPEF=$(4)) KABRU_MAC_DB=$(1) KABRU_MAC_SDC=$(CURDIR)/$(MAC_VIEWS_SDC) KABRU_CORNER=$$corner KABRU_VIEWS=$(2) \
	openroad -no_init -threads $(NUM_CORES) -exit flow/kabru_mac/views.tcl > $(2)/$$corner.log 2>&1 \
	|| { tail -20 $(2)/$$corner.log; exit 1; }; \
done
endef

$(MAC_STAMPS)/views.hash: FORCE
	$(call update_stamp,$@,cat flow/kabru_mac/views.tcl $(MAC_VIEWS_SDC))

$(MAC_STAMPS)/views_synth.done: $(MAC_STAMPS)/views.hash $(MAC_STAMPS)/synth.done
	$(call mac_views,$(MAC_RESULTS)/1_synth.odb,$(MAC_WORK)/views_synth,slow)
	touch $@

$(MAC_STAMPS)/views_floorplan.done: $(MAC_STAMPS)/views.hash $(MAC_STAMPS)/floorplan.done
	$(call mac_views,$(MAC_RESULTS)/2_floorplan.odb,$(MAC_WORK)/views_floorplan)
	touch $@

$(MAC_STAMPS)/views_place.done: $(MAC_STAMPS)/views.hash $(MAC_STAMPS)/place.done
	$(call mac_views,$(MAC_WORK)/placed.odb,$(MAC_WORK)/views_place)
	touch $@

# The hand-off views of the routed partition, on which the top is built.
$(MAC_STAMPS)/views_final.done: $(MAC_STAMPS)/views.hash $(MAC_STAMPS)/final.done
	$(call mac_views,$(MAC_RESULTS)/6_final.odb,$(MAC_WORK)/views,,$(MAC_RESULTS)/6_final.spef)
	touch $@

.PHONY: synth-mac floorplan-mac place-mac cts-mac route-mac eco-mac final-mac early-mac picture-mac views-mac views-final-mac
synth-mac:     $(MAC_STAMPS)/synth.done
floorplan-mac: $(MAC_STAMPS)/floorplan.done
place-mac:     $(MAC_STAMPS)/place.done
cts-mac:       $(MAC_STAMPS)/cts.done
route-mac:     $(MAC_STAMPS)/route.done
eco-mac:       $(MAC_STAMPS)/eco.done
final-mac:     $(MAC_STAMPS)/final.done
views-mac:     $(MAC_STAMPS)/views_place.done
views-final-mac: $(MAC_STAMPS)/views_final.done

early-mac: place-mac
	$(SIGNOFF) run signoff/kabru_mac.toml --early $(call rel,$(MAC_WORK)/placed.odb) \
		--out $(call rel,$(BUILD_DIR)/signoff/kabru_mac.early)

# Cells coloured by lane, 10 pixels a micron.
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture-mac: place-mac
	KABRU_ODB=$(MAC_WORK)/placed.odb KABRU_DEF=$(MAC_WORK)/placed.def openroad -no_init -exit flow/common/write_def.tcl
	python3 scripts/placement_map.py $(MAC_WORK)/placed.def $(MAC_WORK)/placed.png \
		--lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# ==============================================================================
# KABRU_MTE
# ==============================================================================
# The top level's stages, its early check and its CI targets (CI_TOP) are defined here.
-include flow/kabru_mte/make.mk

# ==============================================================================
# SIGN-OFF
# ==============================================================================
# The project's own checks add themselves to OWN_CHECKS and OWN_SELFTESTS. Each selftest runs its
# check on a bad input from tests/cases/ and passes only when the check fails there.
SIGNOFF_OUT := $(BUILD_DIR)/signoff
OWN_CHECKS :=
OWN_SELFTESTS :=
-include flow/checks/*.mk

# Each step runs in a make of its own, and its result goes to a file, so that every step runs even
# after another has failed. The partition is built first. The top is then built while the partition
# is signed off, and the top's sign-off follows both. The checks that read only the final databases
# run beside the top's sign-off, and flat timing and the IR sum of both levels after it. The summary
# fails if any step failed.
SIGNOFF_JOBS ?= 4
STEP_DIR := $(SIGNOFF_OUT)/steps
AFTER_SIGNOFF := $(filter check-flat-timing check-clock-tree check-ir-budget,$(OWN_CHECKS))
AFTER_TOP := $(OWN_SELFTESTS) $(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS)) handoff picture-top-final
SIGNOFF_STEPS := build-mac build-top signoff-mac signoff-top release-mac release-top $(AFTER_TOP) $(AFTER_SIGNOFF)

.PHONY: signoff signoff-mac signoff-top build-mac build-top $(addprefix step-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(STEP_DIR)
	mkdir -p $(STEP_DIR)
	$(MAKE) --no-print-directory -j 4 $(addprefix step-,$(SIGNOFF_STEPS))
	cat $(addprefix $(STEP_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS)))
	! grep -q '^FAIL' $(addprefix $(STEP_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS)))

# A step that reads a level's build runs only where that build's step passed. Its own make would
# otherwise build the level again, beside the other steps (signoff-clean-3, start 9).
STEP_NEEDS_signoff-mac := build-mac
STEP_NEEDS_signoff-top := build-top
STEP_NEEDS_handoff := build-top
STEP_NEEDS_picture-top-final := build-top
STEP_NEEDS_release-mac := signoff-mac
STEP_NEEDS_release-top := signoff-top

$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@if [ -n "$(STEP_NEEDS_$*)" ] && ! grep -q '^PASS' $(STEP_DIR)/$(STEP_NEEDS_$*).result 2>/dev/null; then \
		echo "FAIL $* not run, since $(STEP_NEEDS_$*) failed" > $(STEP_DIR)/$*.result; \
	elif $(MAKE) --no-print-directory $* > $(STEP_DIR)/$*.log 2>&1; then echo "PASS $*" > $(STEP_DIR)/$*.result; \
	else echo "FAIL $*" > $(STEP_DIR)/$*.result; fi
	@cat $(STEP_DIR)/$*.result

step-build-top step-signoff-mac: step-build-mac
step-signoff-top: step-build-top step-signoff-mac
step-release-mac: step-signoff-mac
step-release-top: step-signoff-top
$(addprefix step-,$(AFTER_TOP)): step-build-top
$(addprefix step-,$(AFTER_SIGNOFF)): step-signoff-top

build-mac: $(MAC_STAMPS)/views_final.done
build-top: $(TOP_STAMPS)/final.done

signoff-mac: $(MAC_STAMPS)/views_final.done
	$(SIGNOFF) run signoff/kabru_mac.toml -j $(SIGNOFF_JOBS) --record --out $(call rel,$(SIGNOFF_OUT)/kabru_mac)

signoff-top: $(TOP_STAMPS)/final.done
	$(SIGNOFF) run signoff/kabru_mte.toml -j $(SIGNOFF_JOBS) --record -D mac_views=$(call rel,$(MAC_WORK)/views) \
		--out $(call rel,$(SIGNOFF_OUT)/kabru_mte)

# RELEASE
# The release bars are applied to a level only once its sign-off has passed, since an open item
# fails them. The sign-off command exits 0 on an open verdict too, so its report is read here.
RELEASE_LEVEL_mac := kabru_mac
RELEASE_LEVEL_top := kabru_mte
RELEASE_VARS_top := -D mac_views=$(call rel,$(MAC_WORK)/views)
.PHONY: release-mac release-top
release-mac release-top: release-%:
	@verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
		$(SIGNOFF_OUT)/$(RELEASE_LEVEL_$*)/report.json) || exit 1; \
	if [ "$$verdict" != PASS ]; then echo "release bars of $(RELEASE_LEVEL_$*) not applied: its sign-off verdict is $$verdict"; exit 1; fi
	$(SIGNOFF) run signoff/$(RELEASE_LEVEL_$*).toml -j $(SIGNOFF_JOBS) --release $(RELEASE_VARS_$*) \
		--out $(call rel,$(SIGNOFF_OUT)/$(RELEASE_LEVEL_$*).release)

# ==============================================================================
# MODELS, BENCH AND CI
# ==============================================================================
.PHONY: model bench lock ci
model:
	$(MAKE) -C model/murphi

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/kabru_mte.toml --only design,bench
	$(SIGNOFF) run signoff/kabru_mac.toml --only design,bench

# Each signoff run writes to a folder of its own, since a run empties its folder first. Two jobs
# run at a time, so the benches and the partition's early check run beside the top's flow.
ci:
	$(MAKE) --no-print-directory -j2 ci-bench-top ci-bench-mac ci-check-bench ci-early-mac ci-check-floorplan ci-early-top
