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
COMMON := $(FLOW)/common.tcl $(SETUP)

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

.PHONY: all synth floorplan pdn place cts route finish picture ci clean

all: finish

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/7_finish.gds

$(BUILD)/1_synth.v: $(RTL) $(FLOW)/synth.tcl $(SETUP) $(wildcard design.json)
	$(call run,1_synth,$(YOSYS) -c $(FLOW)/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/$(DESIGN)/floorplan.tcl $(COMMON) $(SDC)
	$(call run,2_floorplan,$(OPENROAD_RUN) $(FLOW)/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(FLOW)/pdn.tcl $(COMMON)
	$(call run,3_pdn,$(OPENROAD_RUN) $(FLOW)/pdn.tcl)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW)/checks.tcl $(COMMON) $(SDC)
	$(call run,4_place,$(OPENROAD_RUN) $(FLOW)/place.tcl)

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(FLOW)/cts.tcl $(FLOW)/$(DESIGN)/clock.tcl $(COMMON) $(SDC)
	$(call run,5_cts,$(OPENROAD_RUN) $(FLOW)/cts.tcl)

$(BUILD)/6_route.odb: $(BUILD)/5_cts.odb $(FLOW)/route.tcl $(COMMON) $(SDC)
	$(call run,6_route,$(OPENROAD_RUN) $(FLOW)/route.tcl)

$(BUILD)/7_finish.gds: $(BUILD)/6_route.odb $(FLOW)/finish.tcl $(FLOW)/stream.py $(COMMON) $(SDC)
	$(call run,7_finish,$(OPENROAD_RUN) $(FLOW)/finish.tcl)

# A picture of a stage's layout for the run records (STAGE=6_route and so on)
STAGE ?= 4_place
picture: $(BUILD)/$(STAGE).def
	tclsh $(FLOW)/picture.tcl $(STAGE)

# The flow's share of the landing checks: through placement, whose own checks
# stop it, then the placed design against the floorplan and scan targets
TOP_LAYER = $(shell sed -n 's/^set max_route_layer //p' $(SETUP))
ci: place
	python3 scripts/check_floorplan.py $(BUILD)/4_place.def --top-layer $(TOP_LAYER)

clean:
	rm -rf $(BUILD)/[1-7]_* $(BUILD)/logs $(BUILD)/reports $(BUILD)/abc.constr
