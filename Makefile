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
INPUTS_4_place := $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW)/checks.tcl $(SETTINGS_4_place) $(OPENROAD_INPUTS)
INPUTS_5_cts := $(FLOW)/cts.tcl $(FLOW)/$(DESIGN)/clock.tcl $(SETTINGS_5_cts) $(OPENROAD_INPUTS)
INPUTS_6_route := $(FLOW)/route.tcl $(SETTINGS_6_route) $(OPENROAD_INPUTS)
INPUTS_6_eco := $(FLOW)/eco.tcl $(SETTINGS_6_eco) $(OPENROAD_INPUTS)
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
	python3 scripts/check_floorplan.py $(BUILD)/4_place.def --top-layer $(TOP_LAYER)
	status=0; python3 scripts/check_floorplan.py tests/cases/floorplan_broken.def --top-layer TopMetal1 || status=$$?; \
	  test $$status -eq 1

model:
	python3 -m pytest -q -p no:cacheprovider model

# Sign-off from a clean build folder. Every check runs even when an earlier
# one fails, and the target fails at the end if any of them did.
FAILURES = $(BUILD)/signoff_failures.txt
define check
	$(2) || echo "$(1)" >> $(FAILURES)
endef

signoff:
	$(MAKE) clean
	$(MAKE) finish
	@rm -f $(FAILURES)
	$(call check,signoff,signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS))
	$(call check,scan_shift_sim,python3 scripts/scan_shift_sim.py $(BUILD)/7_finish.v --odb $(BUILD)/7_finish.odb --report $(BUILD)/reports/scan_chains.txt --jobs $(THREADS))
	$(call check,reset_x_sim,python3 scripts/reset_x_sim.py $(BUILD)/7_finish.v)
	$(call check,clock_report,ODB=$(BUILD)/7_finish.odb SPEF=$(BUILD)/7_finish.spef SDC=constraints/$(DESIGN)_func.sdc OUT=$(BUILD)/reports/clock_report.txt $(OPENROAD_RUN) scripts/clock_report.tcl)
	$(call check,check_topmetal2,python3 scripts/check_topmetal2.py $(BUILD)/7_finish.gds)
	@# The starting utilization applies to the placed design. Sign-off checks the final layers.
	$(call check,check_floorplan,python3 scripts/check_floorplan.py $(BUILD)/4_place.def --top-layer $(TOP_LAYER))
	$(call check,bad_inputs,python3 tests/cases/bad_inputs.py --stage $(BUILD)/7_finish)
	@if [ -s $(FAILURES) ]; then echo "failed: $$(tr '\n' ' ' < $(FAILURES))"; exit 1; fi

# Hand-off views for chip integration
HANDOFF := build/handoff
MODES := func shift
CORNERS := slow fast

handoff: $(BUILD)/7_finish.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/7_finish.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/7_finish.v $(HANDOFF)/$(DESIGN).v
	for mode in $(MODES); do \
	  HANDOFF=$(HANDOFF) MODE=$$mode $(OPENROAD_RUN) $(FLOW)/handoff.tcl; \
	done
	for corner in $(CORNERS); do \
	  HANDOFF=$(HANDOFF) CORNER=$$corner $(OPENROAD_RUN) $(FLOW)/handoff.tcl; \
	done

clean:
	rm -rf $(BUILD)/[1-7]_* $(BUILD)/logs $(BUILD)/reports $(BUILD)/abc.constr $(BUILD)/sums
