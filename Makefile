# Jiangxi-CAL implementation flow

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
FLOW_DIR ?= build/flow
REPORT_DIR ?= $(FLOW_DIR)/reports
LOG_DIR ?= $(FLOW_DIR)/logs

RTL ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC ?= constraints/jiangxi_cal_func.sdc
SDC_SHIFT ?= constraints/jiangxi_cal_shift.sdc

# synthesis
SYNTH_PERIOD_PS ?= 813.8

# placement
PLACE_DENSITY ?= 0.55

export FLOW_HOME THREADS FLOW_DIR REPORT_DIR SDC_FUNC SDC_SHIFT SYNTH_PERIOD_PS PLACE_DENSITY
export SYNTH_RTL = $(RTL)
export SYNTH_NETLIST = $(FLOW_DIR)/synth.v

OPENROAD = openroad -exit -no_init -threads $(THREADS)
COMMON = flow/libraries.tcl flow/setup.tcl $(SDC_FUNC)

# A stage reruns when the hash of its inputs, settings and the stage before it
# changes. The key file is rewritten only then, so make sees a newer prerequisite.
define stage_key
	@mkdir -p $(FLOW_DIR) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(1); echo '$(2)'; cat $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan pdn place cts route clean-flow FORCE
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/02_floorplan.odb
pdn: $(FLOW_DIR)/03_pdn.odb
place: $(FLOW_DIR)/04_place.odb
cts: $(FLOW_DIR)/05_cts.odb
route: $(FLOW_DIR)/06_route.odb

$(FLOW_DIR)/01_synth.key: FORCE
	$(call stage_key,$(RTL) flow/libraries.tcl flow/synth.tcl,$(SYNTH_PERIOD_PS))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/01_synth.key
	yosys -c flow/synth.tcl -q -l $(LOG_DIR)/01_synth.log

$(FLOW_DIR)/02_floorplan.key: $(FLOW_DIR)/01_synth.key FORCE
	$(call stage_key,$(COMMON) flow/scan.tcl flow/pins.tcl flow/floorplan.tcl,,$<)

$(FLOW_DIR)/02_floorplan.odb: $(FLOW_DIR)/02_floorplan.key | $(FLOW_DIR)/synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/02_floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/03_pdn.key: $(FLOW_DIR)/02_floorplan.key FORCE
	$(call stage_key,$(COMMON) flow/pdn.tcl,,$<)

$(FLOW_DIR)/03_pdn.odb: $(FLOW_DIR)/03_pdn.key | $(FLOW_DIR)/02_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/03_pdn.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/04_place.key: $(FLOW_DIR)/03_pdn.key FORCE
	$(call stage_key,$(COMMON) $(SDC_SHIFT) flow/scan.tcl flow/pins.tcl flow/place.tcl,$(PLACE_DENSITY),$<)

$(FLOW_DIR)/04_place.odb: $(FLOW_DIR)/04_place.key | $(FLOW_DIR)/03_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/04_place.log; exit $${PIPESTATUS[0]}

FORCE:
