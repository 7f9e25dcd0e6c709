# Jiangxi-CAL implementation flow

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
THREADS ?= 8
RECORD ?= 0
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

# ECO: slack below these margins (ps) on extracted parasitics is repaired
# Flat timing of a chip with such blocks has read hold inside a block 4 to 6 ps
# worse than the block alone, so the block keeps 5 ps of its own, and as much
# for setup.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5

export FLOW_HOME THREADS FLOW_DIR REPORT_DIR SDC_FUNC SDC_SHIFT SYNTH_PERIOD_PS PLACE_DENSITY ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export SYNTH_RTL = $(RTL)
export SYNTH_NETLIST = $(FLOW_DIR)/synth.v

OPENROAD = openroad -exit -no_init -threads $(THREADS)
# wall time and peak memory of each stage, for the run record
MEASURE = /usr/bin/time -f '%e %M' -o
COMMON = flow/libraries.tcl flow/setup.tcl
TIMED = $(COMMON) $(SDC_FUNC)

# A stage reruns when the hash of its inputs, settings and the stage before it
# changes. The key file is rewritten only then, so make sees a newer prerequisite.
define stage_key
	@mkdir -p $(FLOW_DIR) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(1); echo '$(2)'; cat $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan pdn place cts route FORCE
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/02_floorplan.odb
pdn: $(FLOW_DIR)/03_pdn.odb
place: $(FLOW_DIR)/04_place.odb
cts: $(FLOW_DIR)/05_cts.odb
route: $(FLOW_DIR)/06_route.odb

$(FLOW_DIR)/01_synth.key: FORCE
	$(call stage_key,$(RTL) flow/libraries.tcl flow/synth.tcl,$(SYNTH_PERIOD_PS))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/01_synth.key
	@mkdir -p $(LOG_DIR)
	$(MEASURE) $(LOG_DIR)/01_synth.time yosys -c flow/synth.tcl -q -l $(LOG_DIR)/01_synth.log

# run-time copy of the reference abstract, with via access at the turned pins
REFERENCE_LEF = $(FLOW_DIR)/macros/fakeram7_2048x39.lef
$(REFERENCE_LEF): flow/reference_lef.py
	@mkdir -p $(dir $@)
	python3 flow/reference_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $@

$(FLOW_DIR)/02_floorplan.key: $(FLOW_DIR)/01_synth.key FORCE
	$(call stage_key,$(COMMON) flow/reference_lef.py flow/scan.tcl flow/pins.tcl flow/floorplan.tcl,,$<)

$(FLOW_DIR)/02_floorplan.odb: $(FLOW_DIR)/02_floorplan.key | $(FLOW_DIR)/synth.v $(REFERENCE_LEF)
	$(MEASURE) $(LOG_DIR)/02_floorplan.time $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/02_floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/03_pdn.key: $(FLOW_DIR)/02_floorplan.key FORCE
	$(call stage_key,$(COMMON) flow/pdn.tcl,,$<)

$(FLOW_DIR)/03_pdn.odb: $(FLOW_DIR)/03_pdn.key | $(FLOW_DIR)/02_floorplan.odb
	$(MEASURE) $(LOG_DIR)/03_pdn.time $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/03_pdn.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/04_place.key: $(FLOW_DIR)/03_pdn.key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/scan.tcl flow/pins.tcl flow/place.tcl,$(PLACE_DENSITY),$<)

$(FLOW_DIR)/04_place.odb: $(FLOW_DIR)/04_place.key | $(FLOW_DIR)/03_pdn.odb
	$(MEASURE) $(LOG_DIR)/04_place.time $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/04_place.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/05_cts.key: $(FLOW_DIR)/04_place.key FORCE
	$(call stage_key,$(TIMED) flow/scan.tcl flow/cts.tcl,,$<)

$(FLOW_DIR)/05_cts.odb: $(FLOW_DIR)/05_cts.key | $(FLOW_DIR)/04_place.odb
	$(MEASURE) $(LOG_DIR)/05_cts.time $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/05_cts.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/06_route.key: $(FLOW_DIR)/05_cts.key FORCE
	$(call stage_key,$(TIMED) flow/route.tcl,,$<)

$(FLOW_DIR)/06_route.odb: $(FLOW_DIR)/06_route.key | $(FLOW_DIR)/05_cts.odb
	$(MEASURE) $(LOG_DIR)/06_route.time $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/06_route.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/07_final.key: $(FLOW_DIR)/06_eco.key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl flow/finish.tcl,,$<)

$(FLOW_DIR)/07_final.odb: $(FLOW_DIR)/07_final.key | $(FLOW_DIR)/06_eco.odb
	$(MEASURE) $(LOG_DIR)/07_final.time $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/07_final.log; exit $${PIPESTATUS[0]}

# ECO on the routed database: repair on extracted parasitics and reroute only the
# changed nets. With nothing to repair it passes the routed database on unchanged.
.PHONY: eco
eco: $(FLOW_DIR)/06_eco.odb

$(FLOW_DIR)/06_eco.key: $(FLOW_DIR)/06_route.key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl flow/eco.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN),$<)

$(FLOW_DIR)/06_eco.odb: $(FLOW_DIR)/06_eco.key | $(FLOW_DIR)/06_route.odb
	$(MEASURE) $(LOG_DIR)/06_eco.time $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/06_eco.log; exit $${PIPESTATUS[0]}

# GDS, streamed by KLayout with the platform's layer map and the kit's cell layouts
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(REFERENCE_LEF) $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_128x64.lef
CELL_GDS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(REFERENCE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $@ --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(FLOW_DIR)

# The SRAMs have no layout in the kit, so their cells stay empty in the stream.
define stream
	GDS_ALLOW_EMPTY='fakeram.*' $(MEASURE) $(LOG_DIR)/$(2).time klayout -zz -rd design_name=jiangxi_cal -rd in_def=$(1) \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/$(2).log; exit $${PIPESTATUS[0]}
endef

$(FLOW_DIR)/jiangxi_cal.gds: $(FLOW_DIR)/07_final.odb $(FLOW_DIR)/klayout.lyt
	$(call stream,$(FLOW_DIR)/07_final.def,08_gds)

.PHONY: final gds
final: $(FLOW_DIR)/07_final.odb
gds: $(FLOW_DIR)/jiangxi_cal.gds

# Release 1.1: hold ECO on the released database (07_final.odb), a change after
# freeze with no RTL or test change. The ECO decides on extracted parasitics and
# measures again after every round (eco/hold_eco.tcl); the targets are the
# release's goals, and the guard is added to the hold target when endpoints and
# cells are chosen, against the few picoseconds that rerouting moves a path.
ECO_HOLD_TARGET ?= 5
ECO_SETUP_TARGET ?= 5
ECO_GUARD ?= 5
HOLD_ECO = $(FLOW_DIR)/08_hold_eco
export ECO_HOLD_TARGET ECO_SETUP_TARGET ECO_GUARD
.PHONY: hold-eco hold-eco-gds
hold-eco: $(HOLD_ECO).odb
hold-eco-gds: $(FLOW_DIR)/jiangxi_cal_hold_eco.gds

$(HOLD_ECO).key: $(FLOW_DIR)/07_final.key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl eco/hold_eco.tcl,$(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET) $(ECO_GUARD),$<)

$(HOLD_ECO).odb: $(HOLD_ECO).key | $(FLOW_DIR)/07_final.odb
	ECO_START=$(FLOW_DIR)/07_final.odb ECO_OUT=$(notdir $(HOLD_ECO)) $(MEASURE) $(LOG_DIR)/08_hold_eco.time \
		$(OPENROAD) eco/hold_eco.tcl 2>&1 | tee $(LOG_DIR)/08_hold_eco.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/jiangxi_cal_hold_eco.gds: $(HOLD_ECO).odb $(FLOW_DIR)/klayout.lyt
	$(call stream,$(HOLD_ECO).def,09_hold_eco_gds)

# Release 1.2: leakage ECO on the 1.1 database (08_hold_eco.odb), a change after
# freeze with no RTL or test change. Cells of data paths move to a slower, less
# leaky flavour in place where the measured slack allows (eco/leakage_eco.tcl).
# Timing in its edit session sees the same parasitics as the measurement, since
# no wire changes, so the guard covers only the few tenths of a picosecond by
# which both corners in one session read port paths differently.
ECO_SWAP_GUARD ?= 2
ECO_SWAP_METHOD ?= slack
LEAKAGE_ECO = $(FLOW_DIR)/09_leakage_eco
export ECO_SWAP_GUARD
.PHONY: leakage-eco leakage-eco-gds
leakage-eco: $(LEAKAGE_ECO).odb
leakage-eco-gds: $(FLOW_DIR)/jiangxi_cal_leakage_eco.gds

$(LEAKAGE_ECO).key: $(HOLD_ECO).key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl eco/leakage_eco.tcl,$(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET) $(ECO_SWAP_GUARD) $(ECO_SWAP_METHOD),$<)

$(LEAKAGE_ECO).odb: $(LEAKAGE_ECO).key | $(HOLD_ECO).odb
	ECO_START=$(HOLD_ECO).odb ECO_OUT=$(notdir $(LEAKAGE_ECO)) ECO_METHOD=$(ECO_SWAP_METHOD) $(MEASURE) $(LOG_DIR)/09_leakage_eco.time \
		$(OPENROAD) eco/leakage_eco.tcl 2>&1 | tee $(LOG_DIR)/09_leakage_eco.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/jiangxi_cal_leakage_eco.gds: $(LEAKAGE_ECO).odb $(FLOW_DIR)/klayout.lyt
	$(call stream,$(LEAKAGE_ECO).def,10_leakage_eco_gds)

# Release 1.3: the delay-clamp status bit, a functional ECO on the 1.2 database
# (09_leakage_eco.odb). The RTL, model, bench and case change is one patch,
# applied to a copy of rtl/, model/, tb/ and tests/ under build/clamp, where the
# cases are regenerated with the patched model. The copy is synthesized with the
# frozen recipe for the equivalence check of the edited netlist.
CLAMP_DIR ?= build/clamp
CLAMP_PATCH = eco/clamp_eco.patch
CLAMP_ECO = $(FLOW_DIR)/10_clamp_eco
CLAMP_CHAINS = $(FLOW_DIR)/10_clamp_eco_chains.txt
.PHONY: clamp-copy clamp-synth clamp-eco clamp-eco-gds
clamp-copy: $(CLAMP_DIR)/patched
clamp-synth: $(CLAMP_DIR)/synth.v
clamp-eco: $(CLAMP_ECO).odb
clamp-eco-gds: $(FLOW_DIR)/jiangxi_cal_clamp_eco.gds

$(CLAMP_DIR)/patched: $(CLAMP_PATCH) $(shell find rtl model tb tests -type f -not -name '*.pyc')
	rm -rf $(CLAMP_DIR)/rtl $(CLAMP_DIR)/model $(CLAMP_DIR)/tb $(CLAMP_DIR)/tests $@
	mkdir -p $(CLAMP_DIR)
	cp -r rtl model tb tests $(CLAMP_DIR)/
	rm -rf $(CLAMP_DIR)/model/__pycache__
	patch -p1 -d $(CLAMP_DIR) --no-backup-if-mismatch < $(CLAMP_PATCH)
	python3 $(CLAMP_DIR)/tests/gen_cases.py --out $(CLAMP_DIR)/tests/cases > $(CLAMP_DIR)/cases.log
	python3 -m unittest $(CLAMP_DIR)/model/test_cal_model.py 2>&1 | tail -3
	touch $@

$(CLAMP_DIR)/synth.v: $(CLAMP_DIR)/patched flow/libraries.tcl flow/synth.tcl
	@mkdir -p $(CLAMP_DIR)/reports
	FLOW_DIR=$(CLAMP_DIR) REPORT_DIR=$(CLAMP_DIR)/reports SYNTH_NETLIST=$@ \
		SYNTH_RTL="$(sort $(wildcard $(CLAMP_DIR)/rtl/*.v))" yosys -c flow/synth.tcl -q -l $(CLAMP_DIR)/synth.log

$(CLAMP_ECO).key: $(LEAKAGE_ECO).key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl eco/clamp_eco.tcl,$(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET),$<)

$(CLAMP_ECO).odb: $(CLAMP_ECO).key | $(LEAKAGE_ECO).odb
	ECO_START=$(LEAKAGE_ECO).odb ECO_FAST=$(HOLD_ECO).odb ECO_OUT=$(notdir $(CLAMP_ECO)) \
		ECO_CHAINS_IN=$(REPORT_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(CLAMP_CHAINS) \
		$(MEASURE) $(LOG_DIR)/10_clamp_eco.time \
		$(OPENROAD) eco/clamp_eco.tcl 2>&1 | tee $(LOG_DIR)/10_clamp_eco.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/jiangxi_cal_clamp_eco.gds: $(CLAMP_ECO).odb $(FLOW_DIR)/klayout.lyt
	$(call stream,$(CLAMP_ECO).def,11_clamp_eco_gds)

# Release 1.4: the stream fault in the idle condition and ID version 3, a
# functional ECO on the 1.3 database (10_clamp_eco.odb). Its patch applies after
# the clamp patch to a copy under build/window, where the cases are regenerated
# with the patched model.
WINDOW_DIR ?= build/window
WINDOW_PATCH = eco/window_eco.patch
WINDOW_ECO = $(FLOW_DIR)/11_window_eco
.PHONY: window-copy window-synth window-eco window-eco-gds
window-copy: $(WINDOW_DIR)/patched
window-synth: $(WINDOW_DIR)/synth.v
window-eco: $(WINDOW_ECO).odb
window-eco-gds: $(FLOW_DIR)/jiangxi_cal_window_eco.gds

$(WINDOW_DIR)/patched: $(CLAMP_PATCH) $(WINDOW_PATCH) $(shell find rtl model tb tests -type f -not -name '*.pyc')
	rm -rf $(WINDOW_DIR)/rtl $(WINDOW_DIR)/model $(WINDOW_DIR)/tb $(WINDOW_DIR)/tests $@
	mkdir -p $(WINDOW_DIR)
	cp -r rtl model tb tests $(WINDOW_DIR)/
	rm -rf $(WINDOW_DIR)/model/__pycache__
	patch -p1 -d $(WINDOW_DIR) --no-backup-if-mismatch < $(CLAMP_PATCH)
	patch -p1 -d $(WINDOW_DIR) --no-backup-if-mismatch < $(WINDOW_PATCH)
	python3 $(WINDOW_DIR)/tests/gen_cases.py --out $(WINDOW_DIR)/tests/cases > $(WINDOW_DIR)/cases.log
	python3 -m unittest $(WINDOW_DIR)/model/test_cal_model.py 2>&1 | tail -3
	touch $@

$(WINDOW_DIR)/synth.v: $(WINDOW_DIR)/patched flow/libraries.tcl flow/synth.tcl
	@mkdir -p $(WINDOW_DIR)/reports
	FLOW_DIR=$(WINDOW_DIR) REPORT_DIR=$(WINDOW_DIR)/reports SYNTH_NETLIST=$@ \
		SYNTH_RTL="$(sort $(wildcard $(WINDOW_DIR)/rtl/*.v))" yosys -c flow/synth.tcl -q -l $(WINDOW_DIR)/synth.log

$(WINDOW_ECO).key: $(CLAMP_ECO).key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl eco/eco_common.tcl eco/window_eco.tcl,$(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET),$<)

$(WINDOW_ECO).odb: $(WINDOW_ECO).key | $(CLAMP_ECO).odb
	ECO_START=$(CLAMP_ECO).odb ECO_FAST=$(HOLD_ECO).odb ECO_OUT=$(notdir $(WINDOW_ECO)) \
		ECO_CHAINS_IN=$(CLAMP_CHAINS) ECO_CHAINS_OUT=$(FLOW_DIR)/11_window_eco_chains.txt \
		$(MEASURE) $(LOG_DIR)/11_window_eco.time \
		$(OPENROAD) eco/window_eco.tcl 2>&1 | tee $(LOG_DIR)/11_window_eco.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/jiangxi_cal_window_eco.gds: $(WINDOW_ECO).odb $(FLOW_DIR)/klayout.lyt
	$(call stream,$(WINDOW_ECO).def,12_window_eco_gds)

# Release 1.5: rst_cfg_n holds off the bridge's clk_cal half, a functional ECO
# on the 1.4 database (11_window_eco.odb). Its patch applies after the clamp and
# window patches to a copy under build/bridge, where the cases are regenerated
# with the patched model.
BRIDGE_DIR ?= build/bridge
BRIDGE_PATCH = eco/bridge_eco.patch
BRIDGE_ECO = $(FLOW_DIR)/12_bridge_eco
WINDOW_CHAINS = $(FLOW_DIR)/11_window_eco_chains.txt
.PHONY: bridge-copy bridge-synth bridge-eco bridge-eco-gds
bridge-copy: $(BRIDGE_DIR)/patched
bridge-synth: $(BRIDGE_DIR)/synth.v
bridge-eco: $(BRIDGE_ECO).odb
bridge-eco-gds: $(FLOW_DIR)/jiangxi_cal_bridge_eco.gds

$(BRIDGE_DIR)/patched: $(CLAMP_PATCH) $(WINDOW_PATCH) $(BRIDGE_PATCH) $(shell find rtl model tb tests -type f -not -name '*.pyc')
	rm -rf $(BRIDGE_DIR)/rtl $(BRIDGE_DIR)/model $(BRIDGE_DIR)/tb $(BRIDGE_DIR)/tests $@
	mkdir -p $(BRIDGE_DIR)
	cp -r rtl model tb tests $(BRIDGE_DIR)/
	rm -rf $(BRIDGE_DIR)/model/__pycache__
	patch -p1 -d $(BRIDGE_DIR) --no-backup-if-mismatch < $(CLAMP_PATCH)
	patch -p1 -d $(BRIDGE_DIR) --no-backup-if-mismatch < $(WINDOW_PATCH)
	patch -p1 -d $(BRIDGE_DIR) --no-backup-if-mismatch < $(BRIDGE_PATCH)
	python3 $(BRIDGE_DIR)/tests/gen_cases.py --out $(BRIDGE_DIR)/tests/cases > $(BRIDGE_DIR)/cases.log
	python3 -m unittest $(BRIDGE_DIR)/model/test_cal_model.py 2>&1 | tail -3
	touch $@

$(BRIDGE_DIR)/synth.v: $(BRIDGE_DIR)/patched flow/libraries.tcl flow/synth.tcl
	@mkdir -p $(BRIDGE_DIR)/reports
	FLOW_DIR=$(BRIDGE_DIR) REPORT_DIR=$(BRIDGE_DIR)/reports SYNTH_NETLIST=$@ \
		SYNTH_RTL="$(sort $(wildcard $(BRIDGE_DIR)/rtl/*.v))" yosys -c flow/synth.tcl -q -l $(BRIDGE_DIR)/synth.log

$(BRIDGE_ECO).key: $(WINDOW_ECO).key FORCE
	$(call stage_key,$(TIMED) $(SDC_SHIFT) flow/final_report.tcl eco/eco_common.tcl eco/bridge_eco.tcl,$(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET),$<)

$(BRIDGE_ECO).odb: $(BRIDGE_ECO).key | $(WINDOW_ECO).odb
	ECO_START=$(WINDOW_ECO).odb ECO_FAST=$(HOLD_ECO).odb ECO_OUT=$(notdir $(BRIDGE_ECO)) \
		ECO_CHAINS_IN=$(WINDOW_CHAINS) ECO_CHAINS_OUT=$(FLOW_DIR)/12_bridge_eco_chains.txt \
		$(MEASURE) $(LOG_DIR)/12_bridge_eco.time \
		$(OPENROAD) eco/bridge_eco.tcl 2>&1 | tee $(LOG_DIR)/12_bridge_eco.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/jiangxi_cal_bridge_eco.gds: $(BRIDGE_ECO).odb $(FLOW_DIR)/klayout.lyt
	$(call stream,$(BRIDGE_ECO).def,13_bridge_eco_gds)

# the flow's final figures against a sign-off run's, as a table
SIGNOFF_RUN ?= build/signoff/full
.PHONY: flow-vs-signoff flow-vs-signoff-hold-eco parasitics-gap
flow-vs-signoff: $(FLOW_DIR)/07_final.odb
	python3 scripts/flow_vs_signoff.py $(REPORT_DIR)/final $(SIGNOFF_RUN) $(REPORT_DIR)/flow_vs_signoff.rst

# the ECO's last measurement against sign-off of its database
SIGNOFF_HOLD_ECO ?= build/signoff/hold_eco
flow-vs-signoff-hold-eco: $(HOLD_ECO).odb
	python3 scripts/flow_vs_signoff.py $(REPORT_DIR)/$$(cat $(REPORT_DIR)/hold_eco/last_measure) $(SIGNOFF_HOLD_ECO) \
		$(REPORT_DIR)/flow_vs_signoff_hold_eco.rst

# the ECO's last measurement against sign-off at every endpoint, and hold by
# endpoint group before and after the ECO
.PHONY: endpoints-vs-signoff-hold-eco hold-groups-hold-eco
endpoints-vs-signoff-hold-eco: $(HOLD_ECO).odb
	python3 scripts/endpoint_compare.py --flow $(REPORT_DIR)/$$(cat $(REPORT_DIR)/hold_eco/last_measure) \
		--signoff $(SIGNOFF_HOLD_ECO) $$(ls $(REPORT_DIR)/hold_eco/round*_cells.txt 2>/dev/null | sed 's/^/--pins-from /') \
		> $(REPORT_DIR)/endpoints_vs_signoff_hold_eco.rst
hold-groups-hold-eco: $(HOLD_ECO).odb
	python3 scripts/hold_groups.py --before $(REPORT_DIR)/round0 --after $(REPORT_DIR)/$$(cat $(REPORT_DIR)/hold_eco/last_measure) \
		> $(REPORT_DIR)/hold_groups_hold_eco.rst

# the same for the leakage ECO, with setup endpoints under 20 ps at SS counted too
SIGNOFF_LEAKAGE_ECO ?= build/signoff/leakage_eco
LEAKAGE_LAST = $(REPORT_DIR)/$$(cat $(REPORT_DIR)/leakage_eco/last_measure)
.PHONY: flow-vs-signoff-leakage-eco endpoints-vs-signoff-leakage-eco hold-groups-leakage-eco
flow-vs-signoff-leakage-eco: $(LEAKAGE_ECO).odb
	python3 scripts/flow_vs_signoff.py $(LEAKAGE_LAST) $(SIGNOFF_LEAKAGE_ECO) $(REPORT_DIR)/flow_vs_signoff_leakage_eco.rst
endpoints-vs-signoff-leakage-eco: $(LEAKAGE_ECO).odb
	python3 scripts/endpoint_compare.py --flow $(LEAKAGE_LAST) --signoff $(SIGNOFF_LEAKAGE_ECO) \
		> $(REPORT_DIR)/endpoints_vs_signoff_leakage_eco.rst
hold-groups-leakage-eco: $(LEAKAGE_ECO).odb
	python3 scripts/hold_groups.py --before $(REPORT_DIR)/leakage_round0 --after $(LEAKAGE_LAST) --setup-threshold 20 \
		> $(REPORT_DIR)/hold_groups_leakage_eco.rst

# the same for the clamp ECO, with the leakage ECO's last measurement as before
SIGNOFF_CLAMP_ECO ?= build/signoff/clamp_eco
CLAMP_LAST = $(REPORT_DIR)/$$(cat $(REPORT_DIR)/clamp_eco/last_measure)
.PHONY: flow-vs-signoff-clamp-eco endpoints-vs-signoff-clamp-eco hold-groups-clamp-eco
flow-vs-signoff-clamp-eco: $(CLAMP_ECO).odb
	python3 scripts/flow_vs_signoff.py $(CLAMP_LAST) $(SIGNOFF_CLAMP_ECO) $(REPORT_DIR)/flow_vs_signoff_clamp_eco.rst
endpoints-vs-signoff-clamp-eco: $(CLAMP_ECO).odb
	python3 scripts/endpoint_compare.py --flow $(CLAMP_LAST) --signoff $(SIGNOFF_CLAMP_ECO) \
		> $(REPORT_DIR)/endpoints_vs_signoff_clamp_eco.rst
hold-groups-clamp-eco: $(CLAMP_ECO).odb
	awk -F'\t' '$$1 == "added" { print $$2 }' $(REPORT_DIR)/clamp_eco/cells.txt > $(REPORT_DIR)/clamp_eco/added.txt
	python3 scripts/hold_groups.py --before $(LEAKAGE_LAST) --after $(CLAMP_LAST) --setup-threshold 20 \
		--added $(REPORT_DIR)/clamp_eco/added.txt > $(REPORT_DIR)/hold_groups_clamp_eco.rst

# the same for the window ECO, with the clamp ECO's last measurement as before
SIGNOFF_WINDOW_ECO ?= build/signoff/window_eco
WINDOW_LAST = $(REPORT_DIR)/$$(cat $(REPORT_DIR)/window_eco/last_measure)
.PHONY: flow-vs-signoff-window-eco endpoints-vs-signoff-window-eco hold-groups-window-eco
flow-vs-signoff-window-eco: $(WINDOW_ECO).odb
	python3 scripts/flow_vs_signoff.py $(WINDOW_LAST) $(SIGNOFF_WINDOW_ECO) $(REPORT_DIR)/flow_vs_signoff_window_eco.rst
endpoints-vs-signoff-window-eco: $(WINDOW_ECO).odb
	python3 scripts/endpoint_compare.py --flow $(WINDOW_LAST) --signoff $(SIGNOFF_WINDOW_ECO) \
		> $(REPORT_DIR)/endpoints_vs_signoff_window_eco.rst
hold-groups-window-eco: $(WINDOW_ECO).odb
	awk -F'\t' '$$1 == "added" { print $$2 }' $(REPORT_DIR)/window_eco/cells.txt > $(REPORT_DIR)/window_eco/added.txt
	python3 scripts/hold_groups.py --before $(CLAMP_LAST) --after $(WINDOW_LAST) --setup-threshold 20 \
		--added $(REPORT_DIR)/window_eco/added.txt > $(REPORT_DIR)/hold_groups_window_eco.rst

# the same for the bridge ECO, with the window ECO's last measurement as before
SIGNOFF_BRIDGE_ECO ?= build/signoff/bridge_eco
BRIDGE_LAST = $(REPORT_DIR)/$$(cat $(REPORT_DIR)/bridge_eco/last_measure)
.PHONY: flow-vs-signoff-bridge-eco endpoints-vs-signoff-bridge-eco hold-groups-bridge-eco
flow-vs-signoff-bridge-eco: $(BRIDGE_ECO).odb
	python3 scripts/flow_vs_signoff.py $(BRIDGE_LAST) $(SIGNOFF_BRIDGE_ECO) $(REPORT_DIR)/flow_vs_signoff_bridge_eco.rst
endpoints-vs-signoff-bridge-eco: $(BRIDGE_ECO).odb
	python3 scripts/endpoint_compare.py --flow $(BRIDGE_LAST) --signoff $(SIGNOFF_BRIDGE_ECO) \
		> $(REPORT_DIR)/endpoints_vs_signoff_bridge_eco.rst
hold-groups-bridge-eco: $(BRIDGE_ECO).odb
	awk -F'\t' '$$1 == "added" { print $$2 }' $(REPORT_DIR)/bridge_eco/cells.txt > $(REPORT_DIR)/bridge_eco/added.txt
	python3 scripts/hold_groups.py --before $(WINDOW_LAST) --after $(BRIDGE_LAST) --setup-threshold 20 \
		--added $(REPORT_DIR)/bridge_eco/added.txt > $(REPORT_DIR)/hold_groups_bridge_eco.rst

# the run record's tables of the clamp ECO, from its reports and both sign-off runs
CLAMP_TABLES_RUN ?= at commit $(shell git describe --always --dirty)
CLAMP_TABLES ?= $(REPORT_DIR)/clamp_tables.rst
.PHONY: clamp-tables
clamp-tables: $(CLAMP_ECO).odb
	python3 scripts/clamp_tables.py --eco $(REPORT_DIR)/clamp_eco --before $(LEAKAGE_LAST) --after $(CLAMP_LAST) \
		--signoff-before $(SIGNOFF_LEAKAGE_ECO) --signoff-after $(SIGNOFF_CLAMP_ECO) \
		--chains-before $(REPORT_DIR)/scan_chains.txt --chains-after $(CLAMP_CHAINS) \
		--clocks-before build/risk_paths_leakage_eco/clocks_TT.txt --clocks-after $(RISK_DIR)/clocks_TT.txt \
		--run '$(CLAMP_TABLES_RUN)' > $(CLAMP_TABLES)

# the global-route estimate against extraction at every endpoint, for the route stage's margins
parasitics-gap: $(FLOW_DIR)/06_route.odb
	REPORT_DB=$(FLOW_DIR)/06_groute.odb REPORT_NAME=groute REPORT_ESTIMATE=global_route REPORT_ENDPOINTS=1 \
		$(OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOG_DIR)/parasitics_gap_groute.log; exit $${PIPESTATUS[0]}
	REPORT_DB=$(FLOW_DIR)/06_route.odb REPORT_SPEF=$(FLOW_DIR)/06_route.spef REPORT_NAME=routed REPORT_ENDPOINTS=1 \
		$(OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOG_DIR)/parasitics_gap_routed.log; exit $${PIPESTATUS[0]}
	python3 scripts/parasitics_gap.py $(REPORT_DIR)/groute $(REPORT_DIR)/routed | tee $(REPORT_DIR)/parasitics_gap.txt; exit $${PIPESTATUS[0]}

# Content hash of every stage, from the DEF and netlist that OpenROAD writes of
# its database, and the check of a build against it. Neither target builds a
# missing stage, so a missing database fails the script instead.
MANIFEST_STAGES ?= synth 02_floorplan 03_pdn 04_place 05_cts 06_groute 06_route 06_eco 07_final 08_hold_eco 09_leakage_eco 10_clamp_eco 11_window_eco 12_bridge_eco
MANIFEST ?= runs/stage_manifest.tsv
MANIFEST_WORK ?= $(REPORT_DIR)/manifest
.PHONY: stage-manifest stage-manifest-check
stage-manifest:
	python3 scripts/stage_manifest.py write --flow-dir $(FLOW_DIR) --stages $$(echo $(MANIFEST_STAGES) | tr ' ' ,) \
		--out $(MANIFEST) --work $(MANIFEST_WORK)

stage-manifest-check:
	python3 scripts/stage_manifest.py check --flow-dir $(FLOW_DIR) --manifest $(MANIFEST) --work $(MANIFEST_WORK)

# hand-off views, one openroad session a view, corner or mode
VIEW_DB ?= $(FLOW_DIR)/07_final.odb
VIEW_DEF ?= $(basename $(VIEW_DB)).def
VIEW_GDS ?= $(FLOW_DIR)/jiangxi_cal.gds
VIEW_DIR ?= $(FLOW_DIR)/views
VIEW_CORNERS = ss ff
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/jiangxi_cal_$(corner).spef)
VIEW_SDC_FUNC = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/jiangxi_cal_func_$(corner).sdc)
VIEW_SDC_SHIFT = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/jiangxi_cal_shift_$(corner).sdc)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/jiangxi_cal_$(corner).lib)
VIEW_LIBERTY_MIN = $(VIEW_LIBERTY:.lib=_min.lib)
VIEWS = $(VIEW_GDS) $(VIEW_DIR)/jiangxi_cal.lef $(VIEW_DIR)/jiangxi_cal.v $(VIEW_DIR)/jiangxi_cal_phys.v \
	$(VIEW_SPEF) $(VIEW_SDC_FUNC) $(VIEW_SDC_SHIFT) $(VIEW_LIBERTY) $(VIEW_LIBERTY_MIN)
VIEW_RUN = DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views.tcl

.PHONY: views check-views
views: $(VIEWS)

$(VIEW_DIR)/jiangxi_cal.lef: $(VIEW_DB) $(COMMON) flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW=lef $(VIEW_RUN) 2>&1 | tee $(LOG_DIR)/views_lef.log; exit $${PIPESTATUS[0]}

$(VIEW_DIR)/jiangxi_cal.v: $(VIEW_DB) $(COMMON) flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW=netlist $(VIEW_RUN) 2>&1 | tee $(LOG_DIR)/views_netlist.log; exit $${PIPESTATUS[0]}

$(VIEW_SPEF): $(VIEW_DIR)/jiangxi_cal_%.spef: $(VIEW_DB) $(COMMON) flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW=spef CORNER=$* $(VIEW_RUN) 2>&1 | tee $(LOG_DIR)/views_spef_$*.log; exit $${PIPESTATUS[0]}

# The functional SDC of a corner also gives the input slews for that corner's timing model.
$(VIEW_SDC_FUNC): $(VIEW_DIR)/jiangxi_cal_func_%.sdc: $(VIEW_DIR)/jiangxi_cal_%.spef $(SDC_FUNC) $(COMMON) flow/views.tcl
	VIEW=sdc MODE=func CORNER=$* $(VIEW_RUN) 2>&1 | tee $(LOG_DIR)/views_sdc_func_$*.log; exit $${PIPESTATUS[0]}

$(VIEW_SDC_SHIFT): $(VIEW_DIR)/jiangxi_cal_shift_%.sdc: $(VIEW_DIR)/jiangxi_cal_%.spef $(SDC_SHIFT) $(COMMON) flow/views.tcl
	VIEW=sdc MODE=shift CORNER=$* $(VIEW_RUN) 2>&1 | tee $(LOG_DIR)/views_sdc_shift_$*.log; exit $${PIPESTATUS[0]}

$(VIEW_LIBERTY): $(VIEW_DIR)/jiangxi_cal_%.lib: $(VIEW_DIR)/jiangxi_cal_func_%.sdc $(VIEW_DIR)/jiangxi_cal_%.spef \
		$(SDC_FUNC) $(COMMON) flow/views.tcl
	VIEW=liberty CORNER=$* $(VIEW_RUN) 2>&1 | tee $(LOG_DIR)/views_liberty_$*.log; exit $${PIPESTATUS[0]}

# written in the session of the file they depend on
$(VIEW_DIR)/jiangxi_cal_phys.v: $(VIEW_DIR)/jiangxi_cal.v
$(VIEW_LIBERTY_MIN): $(VIEW_DIR)/jiangxi_cal_%_min.lib: $(VIEW_DIR)/jiangxi_cal_%.lib
$(VIEW_DIR)/jiangxi_cal_phys.v $(VIEW_LIBERTY_MIN):
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

# every view read back by its own reader
check-views: $(VIEWS)
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEW_DIR) --def $(VIEW_DEF) --gds $(VIEW_GDS) \
		--sdc func=$(SDC_FUNC) --sdc shift=$(SDC_SHIFT) --work $(REPORT_DIR)/check_views

# The Liberty views against sign-off's timing of the same ports, and the
# integration notes' figures. Both write files under doc/ that name the run.
SIGNOFF_OUT ?= build/signoff/full
FIGURES_RUN ?= at commit $(shell git describe --always --dirty)
COMPARE_DIR ?= $(REPORT_DIR)/liberty_compare
.PHONY: liberty-compare integration-figures
liberty-compare: $(VIEW_LIBERTY) $(VIEW_LIBERTY_MIN) $(VIEW_DIR)/jiangxi_cal.v
	@mkdir -p $(COMPARE_DIR)
	set -e; for corner in SS FF; do for context in signed ideal; do \
		CONTEXT=$$context ROLE=signoff DB=$(VIEW_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) CORNER=$$corner OUT=$(COMPARE_DIR) \
			$(OPENROAD) scripts/liberty_compare.tcl > $(COMPARE_DIR)/signoff_$${context}_$$corner.log 2>&1 \
			|| { tail -5 $(COMPARE_DIR)/signoff_$${context}_$$corner.log; exit 1; }; \
		CONTEXT=$$context ROLE=model VIEW_DIR=$(VIEW_DIR) CORNER=$$corner OUT=$(COMPARE_DIR) \
			sta -no_init -exit scripts/liberty_compare.tcl > $(COMPARE_DIR)/model_$${context}_$$corner.log 2>&1 \
			|| { tail -5 $(COMPARE_DIR)/model_$${context}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON_EXE) scripts/liberty_table.py --views $(VIEW_DIR) --work $(COMPARE_DIR) --sdc $(SDC_FUNC) \
		--run '$(FIGURES_RUN)' --out doc/liberty_comparison.rst

SCAN_REPORT ?= $(REPORT_DIR)/scan_chains.txt
LATENCY_LOG ?= build/netlist_latency/run.log
integration-figures: $(VIEW_DIR)/jiangxi_cal.lef $(VIEW_LIBERTY)
	$(PYTHON_EXE) scripts/integration_figures.py --views $(VIEW_DIR) --signoff $(SIGNOFF_OUT) --sdc $(SDC_FUNC) \
		--scan $(SCAN_REPORT) --latency $(LATENCY_LOG) --def $(VIEW_DEF) --run '$(FIGURES_RUN)' --out doc/integration_figures.inc

# checks and pictures of a stage's database
CHECK_DB ?= $(FLOW_DIR)/04_place.odb
.PHONY: check-floorplan pin-access early image
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|     |check_floorplan)'; exit $${PIPESTATUS[0]}

pin-access: $(FLOW_DIR)/04_place.odb
	PIN_ACCESS_DB=$< REPORT_DIR=$(REPORT_DIR) $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(LOG_DIR)/pin_access.log; exit $${PIPESTATUS[0]}

early: $(FLOW_DIR)/04_place.odb
	signoff run signoff/jiangxi_cal.toml --early $<

image: $(CHECK_DB)
	IMAGE_DB=$< IMAGE_BOXES=$(REPORT_DIR)/layout.boxes openroad -exit -no_init flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(REPORT_DIR)/layout.boxes $(REPORT_DIR)/$(basename $(notdir $<)).png

# proofs of the window replies and of sign-off's mutation survivors on the 1.4
# copy, and the FIT reply's control step on the 1.3 copy, where it must fail
.PHONY: mutant-proofs
mutant-proofs: $(CLAMP_DIR)/patched $(WINDOW_DIR)/patched
	python3 formal/run_proofs.py --rtl $(WINDOW_DIR)/rtl --old-rtl $(CLAMP_DIR)/rtl build/formal 4

# FIT window read against a stream fault's clear: a known miss of releases 1.0 to
# 1.3 (rtl/), and a pass on the 1.4 copy (WINDOW_RTL=build/window/rtl)
WINDOW_RTL ?= rtl
.PHONY: window-hang
window-hang:
	rm -rf build/window_hang
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fit_window_hang_tb \
		-Mdir build/window_hang -o fit_window_hang_tb $(sort $(wildcard $(WINDOW_RTL)/*.v)) $(WINDOW_RTL)/sram/*.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v sim/fit_window_hang_tb.sv > build/window_hang.log 2>&1
	build/window_hang/fit_window_hang_tb | tee build/window_hang.txt
	grep -qx "WINDOW TEST PASS" build/window_hang.txt

# the cells that the functional ECO added, drawn in magenta with 5 um around them
.PHONY: clamp-zoom
clamp-zoom: $(CLAMP_ECO).odb
	awk -F'\t' '$$1 == "added" { print $$2 }' $(REPORT_DIR)/clamp_eco/cells.txt > $(REPORT_DIR)/clamp_zoom.names
	IMAGE_DB=$< IMAGE_BOXES=$(REPORT_DIR)/clamp_zoom.boxes IMAGE_HIGHLIGHT=$(REPORT_DIR)/clamp_zoom.names \
		openroad -exit -no_init flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(REPORT_DIR)/clamp_zoom.boxes $(REPORT_DIR)/clamp_zoom.png zoom

# the same for the window ECO's cells, and the start cell whose input it rewired
.PHONY: window-zoom
window-zoom: $(WINDOW_ECO).odb
	awk -F'\t' '$$1 == "added" || $$1 == "rewired" { print $$2 }' $(REPORT_DIR)/window_eco/cells.txt > $(REPORT_DIR)/window_zoom.names
	IMAGE_DB=$< IMAGE_BOXES=$(REPORT_DIR)/window_zoom.boxes IMAGE_HIGHLIGHT=$(REPORT_DIR)/window_zoom.names \
		openroad -exit -no_init flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(REPORT_DIR)/window_zoom.boxes $(REPORT_DIR)/window_zoom.png zoom

# the same for the bridge ECO's cells and the start cells whose inputs it rewired
.PHONY: bridge-zoom
bridge-zoom: $(BRIDGE_ECO).odb
	awk -F'\t' '$$1 == "added" || $$1 == "rewired" { print $$2 }' $(REPORT_DIR)/bridge_eco/cells.txt > $(REPORT_DIR)/bridge_zoom.names
	IMAGE_DB=$< IMAGE_BOXES=$(REPORT_DIR)/bridge_zoom.boxes IMAGE_HIGHLIGHT=$(REPORT_DIR)/bridge_zoom.names \
		openroad -exit -no_init flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(REPORT_DIR)/bridge_zoom.boxes $(REPORT_DIR)/bridge_zoom.png zoom

# the project's own checks of the routed block
BLOCK_DB ?= $(FLOW_DIR)/07_final.odb
SCAN_NETLIST ?= $(FLOW_DIR)/07_final.v
LATENCY_NETLIST ?= $(FLOW_DIR)/07_final.v
DESIGN_FILE ?= design.json
FOURSTATE_BENCH ?= tb/fourstate_tb.v
FOURSTATE_NETLIST ?= $(FLOW_DIR)/07_final.v
.PHONY: scan-shift fourstate block-figures netlist-latency
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) build/scan_shift/final

fourstate:
	scripts/fourstate.sh --netlist $(FOURSTATE_NETLIST) --bench $(FOURSTATE_BENCH)

block-figures: $(BLOCK_DB)
	@mkdir -p build/block_figures
	DB=$< REPORT_DIR=build/block_figures THREADS=4 openroad -exit -no_init -threads 4 scripts/block_figures.tcl 2>&1 \
		| tee build/block_figures/block_figures.log | grep -E '^(PASS|FAIL|BLOCK FIGURES|     )'; exit $${PIPESTATUS[0]}

# A missing netlist fails the script rather than starting a build.
netlist-latency:
	scripts/netlist_latency.sh --design $(DESIGN_FILE) $(LATENCY_NETLIST)

# known-risk paths and the ten worst paths on the routed block with sign-off's
# parasitics, one session a mode and corner (setup at SS, hold at FF)
RISK_DB ?= $(FLOW_DIR)/07_final.odb
RISK_SPEF_DIR ?= build/signoff/full/parasitics
RISK_DIR ?= build/risk_paths
RISK_RUNS = func_SS func_FF shift_FF
.PHONY: risk-paths
risk-paths: $(foreach run,$(RISK_RUNS),$(RISK_DIR)/risk_paths_$(run).txt)

$(RISK_DIR)/risk_paths_%.txt: $(RISK_DB) $(wildcard $(RISK_SPEF_DIR)/*.spef) $(SDC_FUNC) $(SDC_SHIFT) \
		flow/libraries.tcl scripts/risk_paths.tcl
	@mkdir -p $(RISK_DIR)
	DB=$(RISK_DB) SPEF=$(RISK_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef MODE=$(firstword $(subst _, ,$*)) \
		CORNER=$(lastword $(subst _, ,$*)) OUT=$@ openroad -exit -no_init -threads 2 scripts/risk_paths.tcl \
		2>&1 | tee $(RISK_DIR)/risk_paths_$*.log | grep -E '^(RISK PATHS|  worst (setup|hold) slack)'; exit $${PIPESTATUS[0]}

# clock figures on the routed block with sign-off's parasitics, one session a corner
CLOCK_CORNERS = SS TT FF
# leaf nets reported one by one, from a file of a net a line (the clamp ECO's leaves.txt)
CLOCK_LEAVES ?=
.PHONY: clock-report
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(RISK_DIR)/clocks_$(corner).txt)

$(RISK_DIR)/clocks_%.txt: $(RISK_DB) $(wildcard $(RISK_SPEF_DIR)/*.spef) $(SDC_FUNC) flow/libraries.tcl scripts/clock_report.tcl
	@mkdir -p $(RISK_DIR)
	DB=$(RISK_DB) SPEF=$(RISK_SPEF_DIR)/$*.spef CORNER=$* OUT=$@ LEAVES=$(CLOCK_LEAVES) \
		openroad -exit -no_init -threads 2 scripts/clock_report.tcl \
		2>&1 | tee $(RISK_DIR)/clocks_$*.log | grep -E '^(CLOCK REPORT|  clk_|  port|  leaf)'; exit $${PIPESTATUS[0]}

# leakage by corner, threshold flavour and cell class, before and after a change
# of flavours, one session a database and corner (make -j3 runs three at once)
LEAKAGE_BEFORE ?= $(HOLD_ECO).odb
LEAKAGE_AFTER ?= $(LEAKAGE_ECO).odb
LEAKAGE_DIR ?= $(REPORT_DIR)/leakage
LEAKAGE_RUN ?= at commit $(shell git describe --always --dirty)
LEAKAGE_TABLES = $(foreach side,before after,$(foreach corner,tt ss ff,$(LEAKAGE_DIR)/$(side)/$(corner).tsv))
.PHONY: leakage-report
leakage-report: $(LEAKAGE_TABLES)
	python3 scripts/leakage_table.py --before $(LEAKAGE_DIR)/before --after $(LEAKAGE_DIR)/after \
		--run '$(LEAKAGE_RUN)' --out $(LEAKAGE_DIR)/leakage_report.rst

# The databases are no prerequisites, so that a report never starts a build. A
# missing database stops its session.
define leakage_session
	@mkdir -p $(dir $@)
	DB=$(1) CORNER=$* OUT=$@ openroad -exit -no_init -threads 2 scripts/leakage_report.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -3 $(@:.tsv=.log); exit 1; }
	@grep -E '^(LEAKAGE REPORT|  )' $(@:.tsv=.log)
endef
$(LEAKAGE_DIR)/before/%.tsv: FORCE
	$(call leakage_session,$(LEAKAGE_BEFORE))
$(LEAKAGE_DIR)/after/%.tsv: FORCE
	$(call leakage_session,$(LEAKAGE_AFTER))

FORCE:

# checks of every landing
.PHONY: ci signoff
ci:
	scripts/ci.sh

# the whole sign-off from the sources to GDS; RECORD=1 renews runs/signoff.csv, and
# RUN_NAME names the run in the generated documents (by default the commit)
RUN_NAME ?=
signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) RUN_NAME=$(RUN_NAME) scripts/signoff.sh
