# Yucamane-URM implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/urm
THREADS ?= 8
ROUTE_THREADS ?= 14

MACRO_HALO ?= 10
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

export BUILD THREADS ROUTE_THREADS RTL_FILES MACRO_HALO

# A stage is redone when the content of an input changes, not its date.
FLOW_INPUTS := $(RTL_FILES) $(wildcard flow/* constraints/*.sdc scripts/*/*) design.json
$(shell python3 scripts/restamp.py $(BUILD)/.inputs.json $(FLOW_INPUTS))

OPENROAD := openroad -no_init -no_splash -exit
PYROAD := openroad -python -no_splash -exit
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBERTY := $(foreach master,$(SRAMS),$(BUILD)/lib/$(master)_TT_1p8V_25C.lib)
SDC := constraints/func.sdc constraints/shift.sdc constraints/environment.sdc
PLACED := $(BUILD)/3_3_detail.odb

.PHONY: all synth floorplan place-first place placed stitched clock route final gds reports check-floorplan early clean

all: reports check-floorplan

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_6_power.odb
place-first: $(BUILD)/3_0_fanout.odb
place: $(BUILD)/3_1_global.odb
placed: $(PLACED)
stitched: $(BUILD)/3_4_stitch.odb
clock: $(BUILD)/4_2_repair.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/.folders:
	mkdir -p $(BUILD)/lib $(BUILD)/logs $(BUILD)/reports
	touch $@

# The SRAMs' Liberty limits input slew to 0.04 ns, which no driver meets, so
# the flow reads copies without it and the SDC sets the limit.
$(BUILD)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib | $(BUILD)/.folders
	sed '/max_transition *: *0.04 *;/d' $< > $@

# synthesis
$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/kit.tcl | $(BUILD)/.folders
	yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

# floorplan
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(SRAM_LIBERTY) $(SDC) flow/floorplan.tcl flow/setup.tcl flow/rc.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb flow/macro_place.py
	$(PYROAD) flow/macro_place.py 2>&1 | tee $(BUILD)/logs/2_2_macros.log

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb flow/pin_place.py
	$(PYROAD) flow/pin_place.py 2>&1 | tee $(BUILD)/logs/2_3_pins.log

$(BUILD)/2_4_scan.odb: $(BUILD)/2_3_pins.odb flow/scan_replace.py
	$(PYROAD) flow/scan_replace.py 2>&1 | tee $(BUILD)/logs/2_4_scan.log

$(BUILD)/2_5_taps.odb: $(BUILD)/2_4_scan.odb flow/tapcell.tcl
	$(OPENROAD) flow/tapcell.tcl 2>&1 | tee $(BUILD)/logs/2_5_taps.log

$(BUILD)/2_6_power.odb: $(BUILD)/2_5_taps.odb flow/power.tcl
	$(OPENROAD) flow/power.tcl 2>&1 | tee $(BUILD)/logs/2_6_power.log

# the shift mode's constraints, on the scan flops
$(BUILD)/reports/shift_setup.txt: $(BUILD)/2_6_power.odb $(SDC) flow/check_mode.tcl
	DATABASE=$< MODE=shift $(OPENROAD) flow/check_mode.tcl 2>&1 | tee $@

# placement
$(BUILD)/3_0_quick.odb: $(BUILD)/2_6_power.odb $(BUILD)/reports/shift_setup.txt flow/quick_place.tcl
	$(OPENROAD) flow/quick_place.tcl 2>&1 | tee $(BUILD)/logs/3_0_quick.log

$(BUILD)/3_0_fanout.odb: $(BUILD)/3_0_quick.odb flow/fanout_trees.py
	$(PYROAD) flow/fanout_trees.py 2>&1 | tee $(BUILD)/logs/3_0_fanout.log

$(BUILD)/3_1_global.odb: $(BUILD)/3_0_fanout.odb flow/global_place.tcl
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_global.log

$(BUILD)/3_2_repair.odb: $(BUILD)/3_1_global.odb flow/repair.tcl
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/3_2_repair.log

$(BUILD)/3_3_detail.odb: $(BUILD)/3_2_repair.odb flow/detail_place.tcl
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/3_3_detail.log

# clock leaves, scan chains along them, clock trees and timing repair
$(BUILD)/3_4_leaves.odb: $(PLACED) flow/clock_leaves.py
	$(PYROAD) flow/clock_leaves.py 2>&1 | tee $(BUILD)/logs/3_4_leaves.log

$(BUILD)/3_4_stitch.odb $(BUILD)/reports/scan_chains.txt &: $(BUILD)/3_4_leaves.odb flow/scan_stitch.py
	$(PYROAD) flow/scan_stitch.py 2>&1 | tee $(BUILD)/logs/3_4_stitch.log

$(BUILD)/4_1_clock.odb: $(BUILD)/3_4_stitch.odb flow/clock_tree.tcl flow/clock_measure.tcl
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(BUILD)/logs/4_1_clock.log

$(BUILD)/4_2_repair.odb: $(BUILD)/4_1_clock.odb flow/clock_repair.tcl flow/sram_pins.tcl
	$(OPENROAD) flow/clock_repair.tcl 2>&1 | tee $(BUILD)/logs/4_2_repair.log

# routing
SRAM_ANTENNA_GATE_AREA := 0.06
export SRAM_ANTENNA_GATE_AREA

$(BUILD)/5_1_repaired.odb: $(BUILD)/4_2_repair.odb flow/global_route.tcl flow/clock_measure.tcl flow/shift_hold.tcl flow/route_layers.tcl flow/sram_antenna.tcl flow/pin_buffers.tcl
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_groute.log

$(BUILD)/5_1_groute.odb: $(BUILD)/5_1_repaired.odb flow/route_prepare.tcl flow/route_layers.tcl flow/sram_antenna.tcl
	$(OPENROAD) flow/route_prepare.tcl 2>&1 | tee $(BUILD)/logs/5_1_prepare.log

$(BUILD)/5_2_droute.odb: $(BUILD)/5_1_groute.odb flow/detail_route.tcl flow/route_layers.tcl
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_droute.log

# The diode round runs the router again on a routed database, where it can
# stop with DRT-1231 (a pin without an access point). The flow then goes on
# with the routes as they stand, writes why to diode_round.txt, and
# sign-off's antenna check judges the result. The pins that the round
# leaves get their own diodes or buffers in a session after it, and when
# that stops, the flow goes on with the round's routes in the same way.
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_droute.odb flow/diode_round.tcl flow/reset_nets.tcl flow/antenna_pins.tcl flow/route_fill.tcl flow/route_layers.tcl flow/fill.tcl
	if $(OPENROAD) flow/diode_round.tcl > $(BUILD)/logs/5_2_diodes.log 2>&1; then \
		echo "diode round finished" > $(BUILD)/reports/diode_round.txt; \
		routes=5_2_diodes; \
	else \
		{ echo "DIODE ROUND FAILED, routes kept without its diodes:"; \
		  grep -E '\[(ERROR|WARNING) (DRT|ANT|GRT|DPL)' $(BUILD)/logs/5_2_diodes.log | tail -n 20 || true; } > $(BUILD)/reports/diode_round.txt; \
		routes=5_2_droute; \
	fi; \
	if [ $$routes = 5_2_diodes ]; then \
		if $(OPENROAD) flow/antenna_pins.tcl > $(BUILD)/logs/5_2_pins.log 2>&1; then \
			cat $(BUILD)/reports/5_2_antenna_pins.txt >> $(BUILD)/reports/diode_round.txt; \
			routes=5_2_pins; \
		else \
			{ echo "ANTENNA PIN STEP FAILED, routes kept from the diode round:"; \
			  grep -E '\[(ERROR|WARNING) (DRT|ANT|GRT|DPL|RSZ)|^Error' $(BUILD)/logs/5_2_pins.log | tail -n 20 || true; } >> $(BUILD)/reports/diode_round.txt; \
		fi; \
	fi; \
	ROUTES=$$routes FILLED=5_2_route $(OPENROAD) flow/route_fill.tcl 2>&1 | tee $(BUILD)/logs/5_2_route_fill.log
	cat $(BUILD)/reports/diode_round.txt

# congestion map of the repaired placement's global route; the heat map
# needs OpenROAD's GUI, which runs without a display
$(BUILD)/reports/congestion.png: $(BUILD)/4_2_repair.odb flow/congestion_map.tcl flow/route_layers.tcl scripts/floorplan/congestion_png.py
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/congestion_map.tcl 2>&1 | tee $(BUILD)/logs/congestion_map.log
	python3 scripts/floorplan/congestion_png.py $(BUILD)/reports/congestion.csv $@

# ECO round on the routed database against its own extracted parasitics.
# 6_1_eco.odb is the round's output when its own extracted figures beat
# the input's, and the input otherwise (reports/eco.txt says which). The
# final database is built from it unless ROUTED says otherwise (make final
# ROUTED=5_2_route).
ROUTED ?= 6_1_eco
export ROUTED
ECO_SPEF := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(BUILD)/eco/urm_$(corner).spef)

$(BUILD)/eco/urm_%.spef: $(BUILD)/5_2_route.odb flow/handoff/extract.tcl flow/handoff/corners.tcl
	mkdir -p $(BUILD)/eco
	HANDOFF=$(BUILD)/eco CORNER=$* DATABASE=$< $(OPENROAD) flow/handoff/extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract_$*.log

ECO_TIMEOUT ?= 2h
export ECO_TIMEOUT

$(BUILD)/6_1_eco.odb: $(BUILD)/5_2_route.odb $(ECO_SPEF) flow/eco.sh flow/eco.tcl flow/eco_judge.tcl flow/eco_choice.py flow/handoff/extract.tcl flow/reset_nets.tcl flow/route_fill.tcl flow/fill.tcl flow/route_layers.tcl flow/sram_antenna.tcl flow/pin_buffers.tcl
	SPEF_SLOW=$(word 1,$(ECO_SPEF)) SPEF_FAST=$(word 2,$(ECO_SPEF)) flow/eco.sh
	cat $(BUILD)/reports/eco.txt

.PHONY: eco
eco: $(BUILD)/6_1_eco.odb

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/$(ROUTED).odb flow/finish.tcl
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

# The SRAM LEFs lack antenna values: sign-off reads copies that give each
# input pin the gate area that the flow assumed.
SRAM_LEF_COPIES := $(foreach master,$(SRAMS),$(BUILD)/lib/$(master).lef)
$(BUILD)/lib/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef flow/antenna_lef.py | $(BUILD)/.folders
	python3 flow/antenna_lef.py $< $(SRAM_ANTENNA_GATE_AREA) > $@

# GDS
GDS_FILES := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(foreach master,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

$(BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt | $(BUILD)/.folders
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
			$(foreach master,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(master).lef) \
		--reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt $(SRAM_LEF_COPIES)
	klayout -zz -rd design_name=urm -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_FILES)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

# reports and checks
LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach master,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(master).lef)

reports: $(BUILD)/reports/placed_timing.txt $(BUILD)/reports/placed.png

$(BUILD)/reports/routed.png: $(BUILD)/6_final.def flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$< -rd png=$@ -rd lefs="$(LEFS)"

$(BUILD)/reports/placed_timing.txt $(BUILD)/3_3_detail.def &: $(PLACED) flow/report.tcl
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/4_report.log

$(BUILD)/reports/placed.png: $(BUILD)/3_3_detail.def flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$< -rd png=$@ -rd lefs="$(LEFS)"

# CI checks the first global placement, the full flow the detailed one.
CHECKED ?= $(PLACED)

check-floorplan: $(CHECKED)
	$(PYROAD) scripts/check_floorplan.py $(CHECKED)

early: $(CHECKED) $(SRAM_LEF_COPIES)
	signoff run signoff/urm.toml --early $(CHECKED)

clean:
	rm -rf $(BUILD)

# verification
SIGNOFF_RUN := signoff run signoff/urm.toml -j $(THREADS)

.PHONY: bench function model model-test ci

bench: $(SRAM_LEF_COPIES)
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench

function: $(SRAM_LEF_COPIES)
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/signoff/function

model:
	$(MAKE) -C protocol model

model-test:
	python3 -m unittest discover -s tests/model

# the test command of CI
ci: function model-test
	$(MAKE) place-first
	$(MAKE) early check-floorplan CHECKED=$(BUILD)/3_0_fanout.odb

# own checks of the final layout: scan shift through every chain, the clock
# arrivals and schedule at each corner, and the four-state check
.PHONY: scan-shift clock-report xcheck-final own-checks signoff
CLOCK_OUT := $(BUILD)/reports/clock
SIGNOFF_OUT := build/signoff/urm

scan-shift: $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt
	scripts/scan/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt

# With SPEF from a sign-off run the arrivals use extracted parasitics,
# otherwise the routing estimate. The skew schedule names the run that made
# its figures (make clock-report CLOCK_RUN="route-2").
CLOCK_RUN ?= the run in $(BUILD)
clock-report: $(BUILD)/6_final.odb
	for pair in slow:ss fast:ff; do \
		corner=$${pair%%:*}; \
		spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${pair##*:}_*.spef 2>/dev/null | head -n 1); \
		DATABASE=$< CORNER=$$corner OUT=$(CLOCK_OUT) SPEF=$$spef \
			$(OPENROAD) scripts/clock/clock_report.tcl 2>&1 | tee $(CLOCK_OUT)_$$corner.log || status=1; \
	done; \
	python3 scripts/clock/schedule_table.py runs/clock_schedule.rst --reports $(CLOCK_OUT) \
		--document doc/skew_schedule.rst --run "$(CLOCK_RUN)" || status=1; \
	exit $${status:-0}

xcheck-final: $(BUILD)/6_final.v
	scripts/xcheck/xcheck.sh $(BUILD)/6_final.v

own-checks:
	$(MAKE) -k scan-shift xcheck-final clock-report

# Everything from a clean checkout to GDS, the full sign-off run and the own
# checks. The own checks run even when sign-off fails, and the target fails
# if either does.
signoff: $(BUILD)/6_final.gds $(SRAM_LEF_COPIES)
	mkdir -p $(CLOCK_OUT)
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT) || status=$$?; echo $${status:-0} > $(BUILD)/reports/signoff.status
	$(MAKE) own-checks
	exit $$(cat $(BUILD)/reports/signoff.status)

# Cases of test=fragment_pool and whole tests, each in a run of its own on
# the bench that make bench builds, for misses kept outside CI and for runs
# with another seed (make open-cases OPEN_CASES="b c" OPEN_SEED=2). Every
# case of test=fragment_pool is also in the CI bench, and so is row PK.10's
# test=release_alternate. OPEN_TESTS names whole tests to run the same way
# (make open-cases OPEN_TESTS=release_alternate).
OPEN_CASES ?= a d
OPEN_TESTS ?=
OPEN_SEED ?= 1
OPEN_OUT := build/open-cases
OPEN_BENCH := build/signoff/bench/bench/obj/bench
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: open-cases
open-cases: bench
	mkdir -p $(OPEN_OUT)
	for run in $(addprefix case:,$(OPEN_CASES)) $(addprefix test:,$(OPEN_TESTS)); do \
		kind=$${run%%:*}; name=$${run#*:}; \
		if [ $$kind = case ]; then args="+test=fragment_pool +case=$$name"; else args="+test=$$name"; fi; \
		log=$(OPEN_OUT)/$${kind}_$${name}_seed$(OPEN_SEED).log; \
		$(OPEN_BENCH) +verilator+seed+$(OPEN_SEED) +seed=$(OPEN_SEED) $$args +period_ns=$(BENCH_PERIOD) \
			> $$log 2>&1 && code=0 || code=$$?; \
		grep -E '^case |^miss: |BENCH FAIL|%Error' $$log || true; \
		if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
			echo "$$kind $$name PASS"; \
		else \
			echo "$$kind $$name FAIL, exit $$code, log $$log"; \
			status=1; \
		fi; \
	done; \
	exit $${status:-0}

# test=one_bank_release's sweep, outside CI and on the bench that make bench
# builds, one run a seed: every lane arrangement beside a chain release, in
# step with 16, 20 and 24-byte fragments on one bank and on two and with
# random start offsets on one bank, then 28 arrangements beside ageing. A
# seed takes about ten minutes. SWEEP_ARGS passes options to the bench
# (SWEEP_ARGS=+one_bank_random=0 drops the random-offset rounds). No round
# refuses a beat with seeds 1 to 3. The CI bench runs 128 of the
# random-offset rounds after test=one_bank_release (+one_bank_offsets).
SWEEP_SEEDS ?= 1 2
SWEEP_ARGS ?=

.PHONY: one-bank-sweep
one-bank-sweep: bench
	mkdir -p $(OPEN_OUT)
	for seed in $(SWEEP_SEEDS); do \
		log=$(OPEN_OUT)/one_bank_sweep_$$seed.log; \
		$(OPEN_BENCH) +verilator+seed+$$seed +seed=$$seed +test=one_bank_release +one_bank_sweep $(SWEEP_ARGS) \
			+period_ns=$(BENCH_PERIOD) > $$log 2>&1 && code=0 || code=$$?; \
		grep -E '^sweep: |^  round |^miss: |BENCH FAIL|%Error' $$log || true; \
		if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
			echo "one_bank_sweep seed $$seed PASS"; \
		else \
			echo "one_bank_sweep seed $$seed FAIL, exit $$code, log $$log"; \
			status=1; \
		fi; \
	done; \
	exit $${status:-0}

# four-state check of a netlist: no control output unknown after reset
NETLIST ?= $(BUILD)/1_synth.v
.PHONY: xcheck
xcheck: $(NETLIST)
	scripts/xcheck/xcheck.sh $(NETLIST)

# Hand-off views of the final database: GDS, abstract LEF, netlists, SPEF,
# constraints by mode and Liberty models, then their read-back
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_ENV := DATABASE=$(BUILD)/6_final.odb HANDOFF=$(HANDOFF)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/urm_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/urm.gds $(HANDOFF)/urm.lef $(HANDOFF)/urm.v $(HANDOFF)/urm_power.v $(HANDOFF_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/urm_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/urm_$(corner).lib)

.PHONY: handoff

$(HANDOFF)/logs:
	mkdir -p $@

$(HANDOFF)/urm.lef $(HANDOFF)/urm.v $(HANDOFF)/urm_power.v &: $(BUILD)/6_final.odb flow/handoff/views.tcl flow/handoff/corners.tcl | $(HANDOFF)/logs
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff/views.tcl 2>&1 | tee $(HANDOFF)/logs/views.log

# The flow's GDS already holds the SRAMs and cells, as sign-off read it.
$(HANDOFF)/urm.gds: $(BUILD)/6_final.gds $(HANDOFF)/urm.v flow/handoff/gds_check.py | $(HANDOFF)/logs
	python3 flow/handoff/gds_check.py $< $(HANDOFF)/urm.v $(SRAMS) 2>&1 | tee $(HANDOFF)/logs/gds.log
	cp $< $@

$(HANDOFF)/urm_%.spef: $(BUILD)/6_final.odb flow/handoff/extract.tcl flow/handoff/corners.tcl | $(HANDOFF)/logs
	$(HANDOFF_ENV) CORNER=$* $(OPENROAD) flow/handoff/extract.tcl 2>&1 | tee $(HANDOFF)/logs/extract_$*.log

$(HANDOFF)/urm_%.sdc: constraints/%.sdc constraints/environment.sdc $(HANDOFF_SPEF) $(SRAM_LIBERTY) flow/handoff/constraints.tcl
	$(HANDOFF_ENV) MODE=$* $(OPENROAD) flow/handoff/constraints.tcl 2>&1 | tee $(HANDOFF)/logs/constraints_$*.log

$(HANDOFF)/urm_%.lib: $(HANDOFF)/urm_%.spef $(HANDOFF)/urm_func.sdc flow/handoff/model.tcl
	$(HANDOFF_ENV) CORNER=$* $(OPENROAD) flow/handoff/model.tcl 2>&1 | tee $(HANDOFF)/logs/model_$*.log

handoff: $(HANDOFF_VIEWS) flow/handoff/readback_block.tcl flow/handoff/readback_model.tcl flow/handoff/measure.tcl
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff/readback_block.tcl 2>&1 | tee $(HANDOFF)/logs/readback_block.log
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF=$(HANDOFF) CORNER=$$corner sta -no_init -no_splash -exit flow/handoff/readback_model.tcl 2>&1 \
			| tee $(HANDOFF)/logs/readback_$$corner.log || status=1; \
	done; \
	exit $${status:-0}
