# Diver-DBN implementation flow

DESIGN ?= diver_dbn
THREADS ?= 4
BUILD ?= build/$(DESIGN)
# The flow's SDC times the functional mode with the scan inputs free, so that
# shift paths get repaired too.
SDC ?= $(firstword $(wildcard constraints/$(DESIGN)_flow.sdc) constraints/$(DESIGN)_func.sdc)
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout

FLOW := flow
SETUP := $(FLOW)/$(DESIGN)/setup.tcl
SETTINGS := $(FLOW)/$(DESIGN)/settings

# design.json names the RTL once it exists; until then RTL_FILES does.
ifneq ($(wildcard design.json),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL := $(RTL_FILES)
endif

# ABC hangs when TMPDIR is long and TERM unset, as in CI.
export DESIGN THREADS BUILD SDC RTL_FILES KLAYOUT
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Each stage logs to logs/STAGE.log and appends its run time to logs/times.txt.
define run
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	/usr/bin/time -o $(BUILD)/logs/$(1).time -f "$(1) %e s %M KB" $(2) 2>&1 | tee $(BUILD)/logs/$(1).log > /dev/null
	@cat $(BUILD)/logs/$(1).time | tee -a $(BUILD)/logs/times.txt
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash

.PHONY: all synth floorplan pdn place cts route eco finish picture ci signoff handoff model clean FORCE

all: finish

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/7_finish.gds

# Stage inputs
# A stage reruns when the content of its inputs changes, not their dates:
# the checkout is laid anew for every session while the build folder is
# kept. Each stage's checksum file is rewritten only when the sum differs.
# An OpenROAD stage reads its own settings and those of the stages before it.
SETTINGS_2_floorplan := $(SETUP) $(SETTINGS)/floorplan.tcl
SETTINGS_3_pdn := $(SETTINGS_2_floorplan) $(SETTINGS)/pdn.tcl
SETTINGS_4_place := $(SETTINGS_3_pdn) $(SETTINGS)/place.tcl
SETTINGS_5_cts := $(SETTINGS_4_place) $(SETTINGS)/cts.tcl
SETTINGS_6_route := $(SETTINGS_5_cts) $(SETTINGS)/route.tcl
SETTINGS_6_eco := $(SETTINGS_6_route) $(SETTINGS)/eco.tcl
SETTINGS_7_finish := $(SETTINGS_6_eco) $(SETTINGS)/finish.tcl

# The SDC sources its neighbours and the sign-off tool's helper.
SDC_FILES := $(wildcard constraints/$(DESIGN)_*.sdc) /opt/signoff/sdc.tcl
OPENROAD_INPUTS := $(FLOW)/common.tcl $(SDC_FILES)

INPUTS_1_synth := $(FLOW)/synth.tcl $(SETUP) $(SETTINGS)/synth.tcl $(RTL) $(wildcard design.json)
INPUTS_2_floorplan := $(FLOW)/floorplan.tcl $(FLOW)/$(DESIGN)/floorplan.tcl $(SETTINGS_2_floorplan) $(OPENROAD_INPUTS)
INPUTS_3_pdn := $(FLOW)/pdn.tcl $(SETTINGS_3_pdn) $(OPENROAD_INPUTS)
INPUTS_4_place := $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW)/checks.tcl $(FLOW)/endpoints.tcl $(SETTINGS_4_place) $(OPENROAD_INPUTS)
INPUTS_5_cts := $(FLOW)/cts.tcl $(FLOW)/clock_balance.tcl $(FLOW)/port_clock.tcl $(FLOW)/$(DESIGN)/clock.tcl $(SETTINGS_5_cts) $(OPENROAD_INPUTS)
INPUTS_6_route := $(FLOW)/route.tcl $(FLOW)/macro_diodes.tcl $(SETTINGS_6_route) $(OPENROAD_INPUTS)
INPUTS_6_eco := $(FLOW)/eco.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/clock_balance.tcl $(FLOW)/limit_misses.tcl $(SETTINGS_6_eco) $(OPENROAD_INPUTS)
INPUTS_7_finish := $(FLOW)/finish.tcl $(FLOW)/stream.py $(SETTINGS_7_finish) $(OPENROAD_INPUTS)

ENVIRONMENT_1_synth = DESIGN=$(DESIGN) LOOKAHEAD=$(LOOKAHEAD) $(shell $(YOSYS) -V)
ENVIRONMENT_OPENROAD = DESIGN=$(DESIGN) SDC=$(SDC) THREADS=$(THREADS) $(shell $(OPENROAD) -version 2>/dev/null)

SUMS := $(BUILD)/sums

$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(INPUTS_$*)); echo "$(or $(ENVIRONMENT_$*),$(ENVIRONMENT_OPENROAD))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

FORCE:

# Stages
$(BUILD)/1_synth.v: $(SUMS)/1_synth.sum
	$(call run,1_synth,$(YOSYS) -c $(FLOW)/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(SUMS)/2_floorplan.sum
	$(call run,2_floorplan,$(OPENROAD_RUN) $(FLOW)/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(SUMS)/3_pdn.sum
	$(call run,3_pdn,$(OPENROAD_RUN) $(FLOW)/pdn.tcl)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(SUMS)/4_place.sum
	$(call run,4_place,$(OPENROAD_RUN) $(FLOW)/place.tcl)

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(SUMS)/5_cts.sum
	$(call run,5_cts,$(OPENROAD_RUN) $(FLOW)/cts.tcl)

$(BUILD)/6_route.odb: $(BUILD)/5_cts.odb $(SUMS)/6_route.sum
	$(call run,6_route,$(OPENROAD_RUN) $(FLOW)/route.tcl)

$(BUILD)/6_eco.odb: $(BUILD)/6_route.odb $(SUMS)/6_eco.sum
	$(call run,6_eco,$(OPENROAD_RUN) $(FLOW)/eco.tcl)

$(BUILD)/7_finish.gds: $(BUILD)/6_eco.odb $(SUMS)/7_finish.sum
	$(call run,7_finish,$(OPENROAD_RUN) $(FLOW)/finish.tcl)

# A picture of a stage's layout for the run records (STAGE=6_route and so on)
STAGE ?= 4_place
picture: $(BUILD)/$(STAGE).def
	tclsh $(FLOW)/picture.tcl $(STAGE)

TOP_LAYER = $(shell sed -n 's/^set max_route_layer //p' $(SETTINGS)/floorplan.tcl)

# Landing checks, in order, stopping at the first failure. The floorplan
# check must also reject a broken floorplan (exit status 1).
ci:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(THREADS)
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_place.odb --out build/signoff/ci_early -j $(THREADS)
	python3 scripts/check_floorplan.py $(BUILD)/4_place.def --top-layer $(TOP_LAYER) --floorplan-report $(BUILD)/reports/floorplan.txt
	status=0; python3 scripts/check_floorplan.py tests/cases/floorplan_broken.def --top-layer TopMetal1 \
	  --floorplan-report tests/cases/floorplan_release_1_0.txt || status=$$?; \
	  test $$status -eq 1
	python3 tests/cases/bad_inputs.py unconstrained

model:
	python3 -m pytest -q -p no:cacheprovider model

# Sign-off from a clean build folder, for the release kit and for the kit
# update. The flow runs once. Then the release kit's sign-off and own checks
# run beside the kit update, its ECO, the hand-off views and the ECO's
# sign-off. Every check runs even when an earlier one fails, and the target
# fails at the end if any of them did. Both sign-offs record their figures in
# runs/signoff.csv.
FAILURES = build/signoff_failures.txt
SIGNOFF_THREADS ?= 7
define check
	$(2) || echo "$(1)" >> $(FAILURES)
endef

.PHONY: signoff signoff_release_kit signoff_kit_update signoff_eco_checks layout_checks eco_layout_checks release

signoff:
	$(MAKE) clean
	rm -rf $(BUILD_ECO) $(KIT_UPDATE) $(HANDOFF) build/checks
	$(MAKE) finish
	@rm -f $(FAILURES)
	$(MAKE) signoff_release_kit & $(MAKE) signoff_kit_update & $(MAKE) layout_checks & wait
	@if [ -s $(FAILURES) ]; then echo "failed: $$(tr '\n' ' ' < $(FAILURES))"; exit 1; fi

signoff_release_kit:
	$(call check,signoff,signoff run signoff/$(DESIGN).toml --record --out build/signoff/$(DESIGN) -j $(SIGNOFF_THREADS))
	$(call check,scan_shift_sim,python3 scripts/scan_shift_sim.py $(BUILD)/7_finish.v --odb $(BUILD)/7_finish.odb --report $(BUILD)/reports/scan_chains.txt --jobs 4)
	$(call check,reset_x_sim,python3 scripts/reset_x_sim.py $(BUILD)/7_finish.v)
	$(call check,clock_report,ODB=$(BUILD)/7_finish.odb SPEF=$(BUILD)/7_finish_CORNER.spef SPEF_TYP=$(BUILD)/7_finish.spef SDC=constraints/$(DESIGN)_func.sdc OUT=$(BUILD)/reports/clock_report.txt $(OPENROAD_RUN) scripts/clock_report.tcl)
	$(call check,scan_enable_timing,ODB=$(BUILD)/7_finish.odb SPEF=$(BUILD)/7_finish_CORNER.spef OUT=$(BUILD)/reports/scan_enable_timing.txt $(OPENROAD_RUN) scripts/scan_enable_timing.tcl)
	$(call check,check_topmetal2,python3 scripts/check_topmetal2.py $(BUILD)/7_finish.gds)
	@# The starting utilization applies to the placed design. Sign-off checks the final layers.
	$(call check,check_floorplan,python3 scripts/check_floorplan.py $(BUILD)/4_place.def --top-layer $(TOP_LAYER) --floorplan-report $(BUILD)/reports/floorplan.txt)
	$(call check,bad_inputs,python3 tests/cases/bad_inputs.py --stage $(BUILD)/7_finish)

# The layout checks take half an hour or more, so they run beside the sign-offs.
layout_checks:
	$(call check,macro_edge_drc,$(MAKE) macro_edge_drc)
	$(call check,antenna_strict,$(MAKE) antenna_strict)

eco_layout_checks:
	$(call check,eco_macro_edge_drc,$(MAKE) macro_edge_drc BUILD=$(BUILD_ECO))
	$(call check,eco_antenna_strict,$(MAKE) antenna_strict BUILD=$(BUILD_ECO))

signoff_kit_update:
	$(call check,kit_update,$(MAKE) kit_update)
	$(call check,kit_margin,$(MAKE) kit_margin THREADS=4)
	$(call check,kit_eco,$(MAKE) kit_eco THREADS=4)
	$(call check,instance_report,$(MAKE) instance_report)
	$(call check,eco_except,$(MAKE) eco_except)
	$(call check,handoff,$(MAKE) handoff)
	$(call check,handoff_commit,$(MAKE) handoff_commit)
	$(MAKE) signoff_eco_checks & $(MAKE) eco_layout_checks & wait

signoff_eco_checks:
	$(call check,signoff_eco,signoff run signoff/$(DESIGN)_eco.toml --record --out build/signoff/$(DESIGN)_eco -j $(SIGNOFF_THREADS))
	$(call check,instance_report,$(MAKE) instance_report)
	@# The ECO keeps the chains, so the release database's chain report serves.
	$(call check,eco_scan_shift_sim,python3 scripts/scan_shift_sim.py $(BUILD_ECO)/7_finish.v --odb $(BUILD_ECO)/7_finish.odb --report $(BUILD)/reports/scan_chains.txt --jobs 4)
	$(call check,eco_reset_x_sim,python3 scripts/reset_x_sim.py $(BUILD_ECO)/7_finish.v)
	$(call check,eco_check_topmetal2,python3 scripts/check_topmetal2.py $(BUILD_ECO)/7_finish.gds)
	$(call check,eco_clock_report,FLOW_HOME=$(KIT_FLOW_HOME) ODB=$(BUILD_ECO)/7_finish.odb SPEF=$(BUILD_ECO)/7_finish_CORNER.spef SDC=constraints/$(DESIGN)_func.sdc OUT=$(BUILD_ECO)/reports/clock_report.txt $(OPENROAD_RUN) scripts/clock_report.tcl)
	$(call check,eco_scan_enable_timing,FLOW_HOME=$(KIT_FLOW_HOME) ODB=$(BUILD_ECO)/7_finish.odb SPEF=$(BUILD_ECO)/7_finish_CORNER.spef OUT=$(BUILD_ECO)/reports/scan_enable_timing.txt $(OPENROAD_RUN) scripts/scan_enable_timing.tcl)

# Layout checks that sign-off's decks leave to the project (README,
# Commands): the kit's main and extra DRC rules on the bands round the SRAMs,
# whose own shapes sign-off does not read, and the kit's antenna deck with a
# diode counted only from the metal that joins it. The DRC runner starts
# DRC_JOBS KLayouts side by side, each of DRC_THREADS threads; the antenna
# deck runs on ANTENNA_THREADS.
DRC_JOBS ?= 3
PYTHON_EXE ?= python3
DRC_THREADS ?= 2
ANTENNA_THREADS ?= 4

.PHONY: macro_edge_drc antenna_strict

macro_edge_drc:
	$(PYTHON_EXE) scripts/macro_edge_drc.py $(BUILD)/7_finish.gds --jobs $(DRC_JOBS) --threads $(DRC_THREADS) --out $(BUILD)/checks/macro_edge \
	  | tee $(BUILD)/reports/macro_edge_drc.txt

antenna_strict:
	$(PYTHON_EXE) scripts/antenna_strict.py $(BUILD)/7_finish.gds --threads $(ANTENNA_THREADS) --out $(BUILD)/checks/antenna \
	  | tee $(BUILD)/reports/antenna_strict.txt

# The release bars on both sign-offs, on the build that make signoff left
release:
	signoff run signoff/$(DESIGN).toml --release --out build/signoff/release -j $(SIGNOFF_THREADS) & \
	signoff run signoff/$(DESIGN)_eco.toml --release --out build/signoff/release_eco -j $(SIGNOFF_THREADS) & \
	status=0; for job in 1 2; do wait -n || status=1; done; exit $$status

# Hand-off views for chip integration
# They are written from the signed-off kit-update ECO database (HANDOFF_DB,
# without extension) on the updated cell Liberty (KIT_LIB, a folder). make
# never rebuilds that database here, because only the signed-off one may be
# handed off: the recipe stops if an input is missing.
BUILD_ECO ?= build/diver_dbn_eco
KIT_UPDATE ?= build/kit_update
HANDOFF ?= build/handoff
HANDOFF_DB ?= $(BUILD_ECO)/7_finish
KIT_LIB ?= $(KIT_UPDATE)
INSTANCE_REPORT ?= $(BUILD_ECO)/instance_report.txt
HANDOFF_COMMIT ?= handoff
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

HANDOFF_INPUTS = $(addprefix $(HANDOFF_DB),.odb .gds .v _slow.spef _typ.spef _fast.spef) \
  $(HANDOFF_CORNERS:%=$(KIT_LIB)/sg13g2_stdcell_%.lib) $(INSTANCE_REPORT)
HANDOFF_TEXT = $(DESIGN).lef $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(HANDOFF_MODES:%=$(DESIGN)_%.sdc) \
  $(DESIGN)_instance_report.txt
HANDOFF_LARGE = $(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef)
HANDOFF_RUN = DESIGN=$(DESIGN) HANDOFF=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) KIT_LIB=$(KIT_LIB) \
  THREADS=$(HANDOFF_THREADS) $(OPENROAD_RUN) $(FLOW)/handoff.tcl

.PHONY: handoff_commit handoff_sums

handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; exit $$missing
	@mkdir -p $(HANDOFF)/work
	cp $(HANDOFF_DB).gds $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_DB).v $(HANDOFF)/$(DESIGN).v
	@# The report names the checkout's path and the figures of whichever sign-off
	@# run came last, which would make the committed copy differ from a rebuild.
	sed -e 's|$(CURDIR)/||g' -e '/^Frozen check of sign-off/,/^$$/d' $(INSTANCE_REPORT) \
	  > $(HANDOFF)/$(DESIGN)_instance_report.txt
	@# The timing views read the func SDC, so the modes come first.
	for mode in $(HANDOFF_MODES); do \
	  VIEW=sdc MODE=$$mode $(HANDOFF_RUN) > $(HANDOFF)/work/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/work/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW=timing CORNER=$$corner $(HANDOFF_RUN) > $(HANDOFF)/work/timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/work/timing_$$corner.log; exit 1; }; \
	  cp $(HANDOFF_DB)_$${corner%%_*}.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; \
	done
	VIEW=abstract $(HANDOFF_RUN) > $(HANDOFF)/work/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/work/abstract.log; exit 1; }
	python3 scripts/open_supply_pins.py $(HANDOFF)/$(DESIGN).lef
	python3 scripts/check_handoff.py $(HANDOFF) --design $(DESIGN)

# Small text views go into the repository, where sign-off compares them
# with the ones just built.
handoff_commit: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT))
	python3 scripts/check_handoff.py $(HANDOFF) --design $(DESIGN)
	@mkdir -p $(HANDOFF_COMMIT)
	cp $^ $(HANDOFF_COMMIT)/

# Sizes and checksums of the large views for the hand-off notes
handoff_sums:
	@cd $(HANDOFF) && rule="$$(printf '%34s' | tr ' ' =)  $$(printf '%12s' | tr ' ' =)  $$(printf '%64s' | tr ' ' =)" && \
	echo "$$rule" && printf '%-34s  %-12s  %s\n' file bytes sha256 && echo "$$rule" && \
	for file in $(HANDOFF_LARGE); do \
	  test -s $$file || { echo "handoff_sums: missing $(HANDOFF)/$$file"; exit 1; }; \
	  printf '%-34s  %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done && echo "$$rule"

# Kit update: the updated kit's views, and the ECO that takes the signed-off
# database onto them (its own build folder, its own sign-off configuration)
KIT_UPDATE ?= build/kit_update
BUILD_ECO ?= build/$(DESIGN)_eco
KIT_FLOW_HOME = $(abspath $(KIT_UPDATE))/flow
KIT_RULES = $(KIT_FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_MODES := func shift
KIT_TIMING = DESIGN=$(DESIGN) THREADS=$(THREADS) $(OPENROAD_RUN) eco/kit_timing.tcl

.PHONY: kit_update kit_margin kit_eco instance_report eco_except

kit_update:
	python3 eco/kit_update.py --out $(KIT_UPDATE)

# The signed-off layout with the installed and the raised rules, on the
# installed Liberty
kit_margin:
	@test -f $(KIT_RULES) || { echo "kit_margin: run make kit_update first"; exit 1; }
	@mkdir -p $(BUILD_ECO)/logs
	failed=; \
	for mode in $(ECO_MODES); do \
	  for rules in installed:$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules raised:$(KIT_RULES); do \
	    label=$${rules%%:*}; \
	    BUILD=$(BUILD_ECO) SDC=constraints/$(DESIGN)_$$mode.sdc ODB=$(BUILD)/7_finish.odb MODE=$$mode \
	      LABEL=$$label RULES=$${rules#*:} COMPARE="installed raised" TABLE=$(BUILD_ECO)/kit_margin.txt \
	      REQUIRE_MET=$$([ $$label = raised ] && echo 1 || echo 0) \
	      $(KIT_TIMING) > $(BUILD_ECO)/logs/kit_margin_$${mode}_$$label.log || failed="$$failed $$mode/$$label"; \
	  done; \
	done; \
	cat $(BUILD_ECO)/kit_margin.txt; \
	if [ -n "$$failed" ]; then grep -h "kit margin not met\|^Error" $(BUILD_ECO)/logs/kit_margin_*.log; \
	  echo "kit_margin failed:$$failed"; exit 1; fi

# Timing on the updated kit before any repair, the ECO, and timing after it
kit_eco:
	@test -f $(KIT_UPDATE)/dont_use.tcl || { echo "kit_eco: run make kit_update first"; exit 1; }
	@mkdir -p $(BUILD_ECO)/logs
	for mode in $(ECO_MODES); do \
	  FLOW_HOME=$(KIT_FLOW_HOME) BUILD=$(BUILD_ECO) SDC=constraints/$(DESIGN)_$$mode.sdc ODB=$(BUILD)/7_finish.odb \
	    MODE=$$mode LABEL=before SWAP=1 RULES=$(KIT_RULES) COMPARE=before TABLE=$(BUILD_ECO)/reports/kit_timing_before.txt \
	    $(KIT_TIMING) > $(BUILD_ECO)/logs/kit_timing_before_$$mode.log; \
	done
	BUILD=$(BUILD_ECO) START=$(BUILD)/7_finish.odb SYNTH=$(BUILD)/1_synth.v KIT_UPDATE=$(KIT_UPDATE) \
	  /usr/bin/time -f "kit_eco %e s %M KB" $(OPENROAD_RUN) eco/kit_eco.tcl > $(BUILD_ECO)/logs/kit_eco.log 2>&1
	for mode in $(ECO_MODES); do \
	  FLOW_HOME=$(KIT_FLOW_HOME) BUILD=$(BUILD_ECO) SDC=constraints/$(DESIGN)_$$mode.sdc ODB=$(BUILD_ECO)/7_finish.odb \
	    MODE=$$mode LABEL=after RULES=$(KIT_RULES) COMPARE="before after" TABLE=$(BUILD_ECO)/reports/kit_timing.txt \
	    $(KIT_TIMING) > $(BUILD_ECO)/logs/kit_timing_after_$$mode.log; \
	done
	cat $(BUILD_ECO)/reports/kit_timing.txt

ECO_SIGNOFF ?= build/signoff/$(DESIGN)_eco

instance_report:
	$(OPENROAD) -python -exit eco/instance_report.py --start $(BUILD)/7_finish.odb --eco $(BUILD_ECO)/7_finish.odb \
	  --signoff $(ECO_SIGNOFF)/report.json

clean:
	rm -rf $(BUILD)/[1-7]_* $(BUILD)/logs $(BUILD)/reports $(BUILD)/abc.constr $(BUILD)/sums

# The frozen placement's exceptions in the ECO's sign-off configuration, from
# its instance report
eco_except:
	python3 eco/frozen_except.py $(BUILD_ECO)/instance_report.txt signoff/$(DESIGN)_eco.toml
