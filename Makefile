# eldfell-pce build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Tools and paths
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NETLIST := $(BUILD)/orfs/results/asap7/eldfell_pce/base/1_2_yosys.v
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
export FLOW_HOME
export FLOW_BUILD := $(BUILD)

# The platform overwrites DONT_USE_CELLS, so the flow's list goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(abspath $(BUILD))/orfs RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Speed grades
# Every grade signs off the same database against its own limits, SDC and design file
# (signoff/GRADE.toml, constraints/GRADE.MODE.sdc), into build/signoff/GRADE. The flow
# closes against the grade that flow/settings.tcl names.
GRADES ?= eldfell_pce eldfell_pce_1250
DESIGNS := design.json design_1250.json
FLOW_GRADE := $(shell sed -n 's/^set flow_constraints //p' flow/settings.tcl)
SIGNOFF_OUT := build/signoff

COMMON := flow/common.tcl flow/settings.tcl flow/names.tcl flow/gates.tcl constraints/eldfell_pce_1250.func.sdc \
	constraints/eldfell_pce_1250.shift.sdc

.PHONY: FORCE synth floorplan place cts route final views update-views eco ci-flow early check-floorplan bench ci-signoff ci signoff clean model-test cases picture integration-tables own-checks check-selftest check-broadcast-selftest check-eco-route-selftest check-spares check-spares-selftest trial trial-synth trial-proofs \
	cosim cosim-short cosim-selftest walk-mean walk-mean-selftest

# Content stamps
# A stage reruns only when the checksum of its inputs changed. The stamp is rewritten
# only when it differs, so an unchanged input leaves the stage's output current.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage and keep its log
define stage
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

# Synthesis by ORFS
$(BUILD)/synth.md5: $(RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/eldfell_pce_1250.func.sdc FORCE
	$(call stamp)

$(NETLIST): $(BUILD)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log

synth: $(NETLIST)

# OpenROAD stages
# Each stage reads the database of the one before it and writes its own.
define openroad_stage
$(BUILD)/$(1).md5: $(2) flow/$(3).tcl $(COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).md5
	$$(call stage,$(3))
endef

export NETLIST
$(eval $(call openroad_stage,2_1_floorplan,$(NETLIST),floorplan))
$(eval $(call openroad_stage,2_2_scan_swap,$(BUILD)/2_1_floorplan.odb,scan_swap))
$(eval $(call openroad_stage,2_3_pdn,$(BUILD)/2_2_scan_swap.odb,pdn))
$(eval $(call openroad_stage,3_1_global_place,$(BUILD)/2_3_pdn.odb,global_place))
$(eval $(call openroad_stage,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb,scan_stitch))
$(eval $(call openroad_stage,3_3_spares,$(BUILD)/3_2_scan_stitch.odb flow/memory_box.tcl,spares))
$(eval $(call openroad_stage,3_4_place,$(BUILD)/3_3_spares.odb,place))
$(eval $(call openroad_stage,4_cts,$(BUILD)/3_4_place.odb flow/clock_split.tcl,cts))
$(eval $(call openroad_stage,5_1_global_route,$(BUILD)/4_cts.odb,global_route))
$(eval $(call openroad_stage,5_2_route,$(BUILD)/5_1_global_route.odb,detail_route))
$(eval $(call openroad_stage,5_3_hold,$(BUILD)/5_2_route.odb flow/extract.tcl flow/eco_route.tcl flow/clock_split.tcl,hold_repair))
$(eval $(call openroad_stage,5_4_vt,$(BUILD)/5_3_hold.odb flow/extract.tcl,vt_recover))
$(eval $(call openroad_stage,6_final,$(BUILD)/5_4_vt.odb flow/extract.tcl,final))

floorplan: $(BUILD)/2_3_pdn.odb
ci-flow: $(BUILD)/3_3_spares.odb
place: $(BUILD)/3_4_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_4_vt.odb

# Final database and GDS
# Stream the GDS of a final database, the flow's or an ECO's, from the DEF beside it with the
# platform's layer map. The technology file finds its LEFs relative to the DEF, so it is
# written beside it.
%/6_final.gds: %/6_final.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $*/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $*/klayout.lyt --reference-dir $(abspath $*) \
		--lef-files $(abspath $*)/klayout_tech.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		--map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=eldfell_pce -rd in_def=$(abspath $*)/6_final.def \
		-rd in_files="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds R_220121a.gds)" \
		-rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $*)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds$(if $(filter $(BUILD),$*),,_$(notdir $*)).log

# The final stage writes the SPEF beside its database.
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# Hand-off views: GDS, LEF, Liberty by mode at SS and FF, netlist, SPEF and SDC by mode and grade
# VIEW_DB names the database to hand off, such as an ECO's, with its SPEF and GDS beside it.
# The kit's extraction rules hold one corner, so one SPEF serves SS and FF. The LEF and
# Liberty serve every grade; the sessions that write them write the flow grade's SDC, and each
# other grade's SDC is written in a slow session of its own.
VIEW_DB ?= $(BUILD)/6_final.odb
VIEW_SPEF ?= $(VIEW_DB:.odb=.spef)
VIEW_GDS ?= $(VIEW_DB:.odb=.gds)
VIEW_DIR ?= $(BUILD)/views
export VIEW_DB VIEW_SPEF VIEW_DIR
views: $(VIEW_DB) $(VIEW_SPEF) $(VIEW_GDS)
	rm -f $(foreach grade,$(sort $(GRADES) $(FLOW_GRADE)),$(VIEW_DIR)/$(grade).*)
	mkdir -p $(VIEW_DIR) $(BUILD)/logs
	for mode in func shift; do \
		for corner in slow fast; do \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 \
				| tee $(BUILD)/logs/views_$${mode}_$$corner.log || exit 1; \
		done; \
		for grade in $(filter-out $(FLOW_GRADE),$(GRADES)); do \
			VIEW_MODE=$$mode VIEW_CORNER=slow VIEW_GRADE=$$grade $(OPENROAD) flow/views.tcl 2>&1 \
				| tee $(BUILD)/logs/views_$${mode}_$$grade.log || exit 1; \
		done; \
	done
	cp $(VIEW_GDS) $(VIEW_DIR)/eldfell_pce.gds
	cp $(VIEW_SPEF) $(VIEW_DIR)/eldfell_pce.spef

# Committed abstract and timing models
# Sign-off compares views/ with the views just built, so a new final database needs
# these copies renewed and committed.
update-views: views
	cp $(VIEW_DIR)/eldfell_pce.lef $(VIEW_DIR)/eldfell_pce.*.lib views/

# Metal-only ECO on the final database
# Applies the scripts in eco/ to the final database and writes build/flow/eco/ (flow/eco.tcl).
# With no script in eco/, as in a release, the final database stands as it is.
eco: $(BUILD)/6_final.odb
	@if ls eco/*.tcl >/dev/null 2>&1; then $(call stage,eco); else echo "ECO: no script in eco/"; fi

# Trial metal-only revision
# The trial's RTL (trial/TRIAL/rtl.patch on the release's) is synthesized in a build folder of
# its own, for the equivalence checks; its layout is the release's final database changed by
# the scripts of trial/TRIAL/eco alone. The proofs compare its GDS with the release's below M1
# (and fail on a copy with one cell swapped) and count the spares it took; sign-off then runs
# at every grade on the trial's design, files and frozen start (signoff/eldfell_pce.trial.toml),
# each grade with a design file of its own.
TRIAL ?= rev02
TRIAL_DIR := trial/$(TRIAL)
TRIAL_BUILD := build/trial/$(TRIAL)
TRIAL_IN_USE ?= 1
TRIAL_SIGNOFF_FLAGS ?=
TRIAL_DESIGNS := $(addprefix $(TRIAL_BUILD)/,$(DESIGNS))

$(TRIAL_BUILD)/design.md5: $(DESIGNS) $(RTL_FILES) $(TRIAL_DIR)/rtl.patch $(TRIAL_DIR)/bench.args scripts/trial_design.py FORCE
	$(call stamp)

$(TRIAL_DESIGNS) &: $(TRIAL_BUILD)/design.md5
	python3 scripts/trial_design.py $(TRIAL_DIR) $(TRIAL_BUILD) $(DESIGNS)

trial-synth: $(TRIAL_DESIGNS)
	$(MAKE) --no-print-directory synth BUILD=$(TRIAL_BUILD)/flow \
		RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(TRIAL_BUILD)/design.json"))["files"]))')"

$(TRIAL_BUILD)/eco.md5: $(BUILD)/6_final.odb $(wildcard $(TRIAL_DIR)/eco/*.tcl) flow/eco.tcl flow/eco_route.tcl flow/extract.tcl $(COMMON) FORCE
	$(call stamp)

$(TRIAL_BUILD)/6_final.odb: $(TRIAL_BUILD)/eco.md5
	mkdir -p $(TRIAL_BUILD)/logs
	ECO_START=$(BUILD)/6_final.odb ECO_DIR=$(TRIAL_DIR)/eco ECO_OUT=$(TRIAL_BUILD) $(OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(TRIAL_BUILD)/logs/eco.log

$(TRIAL_BUILD)/6_final.spef: $(TRIAL_BUILD)/6_final.odb ;

trial-proofs: $(BUILD)/6_final.gds $(TRIAL_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_base_layers.py $(BUILD)/6_final.gds $(TRIAL_BUILD)/6_final.gds \
		| tee $(TRIAL_BUILD)/gds_base_layers.log
	@echo "== self-test: one cell swapped"; \
	if $(PYTHON_EXE) scripts/gds_base_layers.py $(BUILD)/6_final.gds $(TRIAL_BUILD)/6_final.gds --swap-one \
		> $(TRIAL_BUILD)/gds_base_layers_swap.log 2>&1; then \
		echo "FAIL: the comparison passed a GDS with one cell swapped"; exit 1; \
	fi; \
	grep -q "^gds-base-layers: FAIL: .*differ" $(TRIAL_BUILD)/gds_base_layers_swap.log \
		|| { echo "FAIL: the comparison did not fail on the swapped cell"; exit 1; }; \
	grep "^Self-test\|^gds-base-layers" $(TRIAL_BUILD)/gds_base_layers_swap.log
	DB=$(TRIAL_BUILD)/6_final.odb IN_USE=$(TRIAL_IN_USE) $(OPENROAD) scripts/check_spares.tcl \
		| tee $(TRIAL_BUILD)/spares.log

trial: trial-synth trial-proofs
	@failed=""; \
	for grade in $(GRADES); do \
		echo "== trial sign-off of $$grade"; \
		signoff run signoff/$$grade.toml -D variant=trial --out $(SIGNOFF_OUT)/$$grade-trial $(TRIAL_SIGNOFF_FLAGS) \
			|| failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make trial failed:$$failed"; exit 1; fi

# Checks
CHECK_DB ?= $(BUILD)/3_3_spares.odb
check-floorplan: $(CHECK_DB)
	DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/3_3_spares.odb
	@failed=""; \
	for grade in $(GRADES); do \
		echo "== early check of $$grade"; \
		signoff run signoff/$$grade.toml --early $(BUILD)/3_3_spares.odb --out $(SIGNOFF_OUT)/$$grade.early \
			|| failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make early failed:$$failed"; exit 1; fi

# Spare cells and revision ties, on the database that SPARES_DB names
SPARES_DB ?= $(BUILD)/3_3_spares.odb
check-spares: $(SPARES_DB)
	DB=$(SPARES_DB) $(OPENROAD) scripts/check_spares.tcl

# Self-test of the spare check: it must fail once six clusters at the core's center are gone
check-spares-selftest: $(SPARES_DB)
	@mkdir -p $(CHECKS_WORK)
	@DB=$(SPARES_DB) REMOVE_CLUSTERS=6 $(OPENROAD) scripts/check_spares.tcl > $(CHECKS_WORK)/spares_selftest.log 2>&1; \
	status=$$?; grep "^Self-test\|^FAIL\|^spares:" $(CHECKS_WORK)/spares_selftest.log; \
	if [ $$status = 1 ] && grep -q "^FAIL reach/" $(CHECKS_WORK)/spares_selftest.log; then \
		echo "check-spares-selftest passed: the check fails with the clusters removed"; \
	else \
		echo "check-spares-selftest failed: exit $$status without a reach failure"; exit 1; \
	fi

bench:
	@failed=""; \
	for grade in $(GRADES); do \
		echo "== bench of $$grade"; \
		signoff run signoff/$$grade.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make bench failed:$$failed"; exit 1; fi

# Sign-off of the sources in CI, as GRADE:CHECKS
# Coverage and mutants run at 1,125 MHz only. The 1,250 MHz grade simulates the same RTL and
# bench with another period, so in CI they would repeat the same draw; make signoff runs them
# at both grades.
CI_SIGNOFF := eldfell_pce:lock,design,bench,coverage,mutants eldfell_pce_1250:lock,design,bench
ci-signoff:
	@failed=""; \
	for entry in $(CI_SIGNOFF); do \
		grade=$${entry%%:*}; \
		echo "== sign-off of $$grade: $${entry#*:}"; \
		signoff run signoff/$$grade.toml --only $${entry#*:} --out $(SIGNOFF_OUT)/$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci-signoff failed:$$failed"; exit 1; fi

# Continuous integration: the model tests, sign-off of the sources at both grades, a short
# co-simulation against the reference commit, the walk and drift means with their self-test, the
# flow through global placement and the spare
# cells, the early constraint check of both grades on that database, the floorplan check and the
# spare check with its self-test
# Every step runs even after one fails, so that one run shows every failure.
CI_STEPS := model-test check-selftest ci-signoff cosim-short walk-mean walk-mean-selftest ci-flow early \
	check-floorplan check-spares check-spares-selftest
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
		echo "== make $$step"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		echo "== make $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci failed:$$failed"; exit 1; fi; \
	echo "make ci passed"

# Everything from a clean checkout, then the sign-off run of every grade and the project's checks
# SIGNOFF_FLAGS passes more flags to each sign-off run, such as --record.
SIGNOFF_FLAGS ?=
# The checks run even after a sign-off run fails, so that one run shows every failure.
signoff: final views eco
	@failed=""; \
	for grade in $(GRADES); do \
		echo "== sign-off of $$grade"; \
		signoff run signoff/$$grade.toml --out $(SIGNOFF_OUT)/$$grade $(SIGNOFF_FLAGS) || failed="$$failed signoff-$$grade"; \
	done; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# Project's own checks on the final build
# NETLIST, DB and SPEF name the netlist, database and parasitics to check. NETLIST is set for this target
# alone, because elsewhere it names the synthesized netlist. The broadcast timing check runs with the
# SDC of each grade; the other checks do not depend on the clock.
CHECKS_WORK ?= build/checks
DB ?= $(BUILD)/6_final.odb
SPEF ?= $(BUILD)/6_final.spef
own-checks: NETLIST = $(BUILD)/6_final.v
OWN_CHECKS := scan-shift x-reset-rtl x-reset latency slvt-share broadcast-timing broadcast-timing-1250 spares
BROADCAST_TIMING = DB=$(DB) SPEF=$(SPEF) openroad -no_init -threads 4 -exit scripts/broadcast_timing.tcl
own_check_scan-shift = python3 scripts/scan_shift.py $(NETLIST) --work $(CHECKS_WORK)/own/scan_shift
own_check_x-reset-rtl = python3 scripts/x_reset.py design.json --work $(CHECKS_WORK)/own/x_reset_rtl
own_check_x-reset = python3 scripts/x_reset.py $(NETLIST) --work $(CHECKS_WORK)/own/x_reset
own_check_latency = python3 scripts/latency.py $(NETLIST) --work $(CHECKS_WORK)/own/latency
own_check_slvt-share = python3 scripts/slvt_share.py $(DB) --threads 4
own_check_broadcast-timing = FUNC_SDC=constraints/eldfell_pce.func.sdc SHIFT_SDC=constraints/eldfell_pce.shift.sdc \
	$(BROADCAST_TIMING)
own_check_broadcast-timing-1250 = FUNC_SDC=constraints/eldfell_pce_1250.func.sdc \
	SHIFT_SDC=constraints/eldfell_pce_1250.shift.sdc $(BROADCAST_TIMING)
own_check_spares = DB=$(DB) openroad -no_init -threads 4 -exit scripts/check_spares.tcl
own-checks:
	@rm -rf $(CHECKS_WORK)/own && mkdir -p $(CHECKS_WORK)/own
	@export CHECK_CELL_MODELS=$(abspath $(CHECKS_WORK))/own/cells.v; \
	$(foreach check,$(OWN_CHECKS),echo "== $(check)"; \
		$(own_check_$(check)) 2>&1 | tee $(CHECKS_WORK)/own/$(check).log; echo $$? > $(CHECKS_WORK)/own/$(check).status;) \
	failed=""; \
	for check in $(OWN_CHECKS); do \
		verdict=$$(grep -E '^[a-z-]+: (PASS|FAIL):' $(CHECKS_WORK)/own/$$check.log | tail -1); \
		if [ "$$(cat $(CHECKS_WORK)/own/$$check.status)" = 0 ] && [[ "$$verdict" == *": PASS: "* ]]; then \
			echo "PASS $$check: $${verdict#*: PASS: }"; \
		else \
			echo "FAIL $$check: $${verdict#*: FAIL: }"; failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi

# Self-test of the own checks on the small netlists in tests/checks
check-selftest:
	rm -rf $(CHECKS_WORK)/selftest
	python3 scripts/check_selftest.py $(CHECKS_WORK)/selftest

# Self-test of the broadcast timing check on the routed database
# Each case is the functional SDC as it stands (good) or with one patch of tests/checks,
# run in the slow functional session only. A bad case passes when the check fails with
# the expected words in its verdict. The check needs a routed database, so this target
# stays out of check-selftest and CI.
BROADCAST_CASES := good:PASS broadcast_matrix_multicycle:set_multicycle_path broadcast_taps_false_path:set_false_path
check-broadcast-selftest:
	@rm -rf $(CHECKS_WORK)/broadcast && mkdir -p $(CHECKS_WORK)/broadcast
	@failed=""; \
	for case in $(BROADCAST_CASES); do \
		name=$${case%%:*}; expected=$${case#*:}; sdc=constraints/eldfell_pce.func.sdc; \
		echo "== $$name"; \
		if [ $$name != good ]; then \
			sdc=$(CHECKS_WORK)/broadcast/$$name.sdc; \
			if ! patch -s -r /dev/null -o - constraints/eldfell_pce.func.sdc tests/checks/$$name.patch > $$sdc; then \
				echo "FAIL $$name: the patch does not apply"; failed="$$failed $$name"; continue; \
			fi; \
		fi; \
		FUNC_SDC=$$sdc BROADCAST_SESSIONS="{slow func max}" $(BROADCAST_TIMING) > $(CHECKS_WORK)/broadcast/$$name.log 2>&1; \
		status=$$?; \
		verdict=$$(grep -E '^broadcast-timing: (PASS|FAIL):' $(CHECKS_WORK)/broadcast/$$name.log | tail -1); \
		if [ $$expected = PASS ]; then \
			[ $$status = 0 ] && [[ "$$verdict" == *": PASS: "* ]] && good=1 || good=0; \
		else \
			[ $$status = 1 ] && [[ "$$verdict" == *": FAIL: "*"$$expected"* ]] && good=1 || good=0; \
		fi; \
		if [ $$good = 1 ]; then \
			echo "ok   $$name: $$verdict"; \
		else \
			echo "FAIL $$name: expected $$expected, got exit $$status: $$verdict"; failed="$$failed $$name"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-broadcast-selftest failed:$$failed"; exit 1; fi; \
	echo "check-broadcast-selftest passed"

# Self-test of the ECO route's restart after DRT-1231
# The restart looks up the pin that the router names on a routed database. A name as
# printed, un-escaped or with extra escapes must find the pin's net, and a missing instance,
# a missing pin, a pin on no net and a net without wires must each stop with its own error.
ECO_ROUTE_DB ?= $(BUILD)/6_final.odb
ECO_ROUTE_CASES := printed:resolved plain:resolved extra_escapes:resolved no_instance:FLW-0102 no_pin:FLW-0103 \
	no_net:FLW-0104 no_wires:FLW-0105
check-eco-route-selftest: $(ECO_ROUTE_DB)
	@rm -rf $(CHECKS_WORK)/eco_route && mkdir -p $(CHECKS_WORK)/eco_route
	@failed=""; \
	for case in $(ECO_ROUTE_CASES); do \
		name=$${case%%:*}; expected=$${case#*:}; log=$(CHECKS_WORK)/eco_route/$$name.log; \
		echo "== $$name"; \
		CASE=$$name DB=$(ECO_ROUTE_DB) openroad -no_init -threads 1 -exit tests/checks/eco_route_access_point.tcl \
			> $$log 2>&1; \
		status=$$?; \
		if [ $$expected = resolved ]; then \
			line=$$(grep "^Resolved " $$log); \
			[ $$status = 0 ] && [ -n "$$line" ] && good=1 || good=0; \
		else \
			line=$$(grep "ERROR $$expected\]" $$log); \
			[ $$status != 0 ] && [ -n "$$line" ] && good=1 || good=0; \
		fi; \
		if [ $$good = 1 ]; then \
			echo "ok   $$name: $$line"; \
		else \
			echo "FAIL $$name: expected $$expected, got exit $$status: $$(grep -m1 "ERROR\|^Resolved\|^Error" $$log)"; \
			failed="$$failed $$name"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-eco-route-selftest failed:$$failed"; exit 1; fi; \
	echo "check-eco-route-selftest passed"

# Co-simulation of the RTL against a reference commit
# Both RTL versions are verilated into one C++ harness (tests/cosim), driven alike, and
# compared at every output port in every core cycle. COSIM_CURRENT_DIR names the folder
# with the current side's rtl/, sim/ and design.json; the reference's come from COSIM_REF
# by git archive.
# COSIM_REF reads the LFSR nibbles of the phase walk and the drift angles as two's complement,
# and the current RTL reads them as ones' complement, so the two agree only while PHASE_WALK
# and DRIFT_STEP are 0. The runs against it hold both at 0 (COSIM_OPTIONS).
COSIM_WORK ?= build/cosim
COSIM_CURRENT_DIR ?= .
COSIM_REF ?= 1108493
COSIM_OPTIONS ?= --walk-drift-off
COSIM_CYCLES ?= 5000000
COSIM_SEEDS ?= 4
COSIM_JOBS ?= 4
COSIM_RUN := python3 tests/cosim/run_cosim.py
cosim:
	$(COSIM_RUN) --current $(COSIM_CURRENT_DIR) --reference $(COSIM_REF) --work $(COSIM_WORK)/compare \
		--cycles $(COSIM_CYCLES) --seeds $(COSIM_SEEDS) --jobs $(COSIM_JOBS) $(COSIM_OPTIONS)

cosim-short:
	$(MAKE) --no-print-directory cosim COSIM_CYCLES=200000 COSIM_SEEDS=1

# Self-test of the co-simulation
# A copy of the working tree's RTL with the fault of COSIM_FAULT must differ from the
# working tree in a short run, and the working tree must match COSIM_REF over the same run.
# The faulty copy runs with the walk and drift on, because the fault sits in the drift step
# and a quaternion that never moves hides it. Both sides read the nibbles alike there.
COSIM_FAULT := tests/faults/cosim_rotated_gate_pos1.patch
cosim-selftest:
	@rm -rf $(COSIM_WORK)/fault/source && mkdir -p $(COSIM_WORK)/fault/source
	@cp -r rtl sim design.json $(COSIM_WORK)/fault/source/
	@patch -s -p1 -d $(COSIM_WORK)/fault/source < $(COSIM_FAULT) \
		|| { echo "cosim-selftest failed: $(COSIM_FAULT) does not apply"; exit 1; }
	@echo "== $(COSIM_FAULT) against the working tree"
	@$(COSIM_RUN) --current $(COSIM_WORK)/fault/source --reference-dir . --work $(COSIM_WORK)/fault \
		--cycles 200000 --seeds 1 --jobs $(COSIM_JOBS) 2>&1 | tee $(COSIM_WORK)/fault.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status = 1 ] && tail -1 $(COSIM_WORK)/fault.log | grep -q "^cosim: FAIL: .*first mismatch"; then \
		echo "== the fault was found"; \
	else \
		echo "cosim-selftest failed: exit $$status without a mismatch on the faulty copy"; exit 1; \
	fi
	@echo "== working tree against $(COSIM_REF)"
	@$(MAKE) --no-print-directory cosim COSIM_CURRENT_DIR=. COSIM_CYCLES=200000 COSIM_SEEDS=1 \
		|| { echo "cosim-selftest failed: the run against $(COSIM_REF) did not pass"; exit 1; }
	@echo "cosim-selftest passed: the fault differs and the working tree matches $(COSIM_REF)"

# Walk and drift means
# A Verilator run of the RTL measures the mean step of the phase walk and of the drift angles
# over 8,192 matrix periods, at PHASE_WALK and DRIFT_STEP of 8 and 7 and three seeds each.
# The self-test measures WALK_MEAN_OLD, the last RTL that read the LFSR nibbles as two's
# complement, whose mean step of -1/2 must fail every measurement.
WALK_MEAN_WORK ?= build/walk_mean
WALK_MEAN_OLD := 29e2106^
WALK_MEAN_RUN := python3 tests/walk_mean/run_walk_mean.py
walk-mean:
	$(WALK_MEAN_RUN) --work $(WALK_MEAN_WORK)/current

walk-mean-selftest:
	@mkdir -p $(WALK_MEAN_WORK)
	@echo "== RTL of $(WALK_MEAN_OLD)"
	@$(WALK_MEAN_RUN) --commit $(WALK_MEAN_OLD) --work $(WALK_MEAN_WORK)/old 2>&1 | tee $(WALK_MEAN_WORK)/old.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status = 1 ] && tail -1 $(WALK_MEAN_WORK)/old.log | grep -q "^walk-mean: FAIL: \([0-9]*\) of \1 measurements"; then \
		echo "walk-mean-selftest passed: every measurement fails on $(WALK_MEAN_OLD)"; \
	else \
		echo "walk-mean-selftest failed: exit $$status, and not every measurement failed on $(WALK_MEAN_OLD)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD) $(foreach grade,$(GRADES),$(SIGNOFF_OUT)/$(grade) $(SIGNOFF_OUT)/$(grade).early)

# Model tests and the bench cases
model-test:
	cd model && python3 -m unittest discover -s . -p 'test_*.py'

cases:
	python3 model/gen_cases.py

# Power breakdown of a signed-off build, from sign-off's power table and activity in POWER_SIGNOFF and
# the final netlist and database in BUILD
# POWER_GRADE picks the grade whose sign-off folder is read, since the workload's activity and power
# scale with its clock.
.PHONY: power-report power-estimate
POWER_GRADE ?= eldfell_pce
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(POWER_GRADE)
POWER_WORK ?= build/power
POWER_REPORT ?= $(POWER_WORK)/power_report.txt
power-report:
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --build $(BUILD) --out $(POWER_REPORT) \
		--work $(POWER_WORK) --threads 1 $(if $(RUN),--run $(RUN))

# Workload power estimate of a flow database, with the port loads and activity of the sign-off run in
# POWER_SIGNOFF: for judging a stage's change before sign-off
ESTIMATE_DB ?= $(BUILD)/4_cts.odb
power-estimate:
	DB=$(ESTIMATE_DB) POWER_SIGNOFF=$(POWER_SIGNOFF) $(if $(ESTIMATE_SPEF),SPEF=$(ESTIMATE_SPEF)) \
		openroad -no_init -threads 2 -exit scripts/power_estimate.tcl

# Setup slack by path class, on the database that PATH_DB names, with the SPEF in PATH_SPEF
# (placement estimates without one) and the SDC in PATH_SDC
PATH_DB ?= $(BUILD)/6_final.odb
PATH_SPEF ?= $(if $(filter %6_final.odb,$(PATH_DB)),$(PATH_DB:.odb=.spef))
PATH_SDC ?= constraints/eldfell_pce_1250.func.sdc
PATH_REPORT ?= $(BUILD)/reports/path_classes.txt
.PHONY: path-classes
path-classes:
	@mkdir -p $(dir $(PATH_REPORT))
	DB=$(PATH_DB) SPEF=$(PATH_SPEF) SDC=$(PATH_SDC) REPORT=$(PATH_REPORT) openroad -no_init -threads 4 -exit \
		scripts/path_classes.tcl

# Layout tables of the integration notes, from the final database or another one named by TABLES_DB
# RUN names the run that made the database, and each table carries it.
TABLES_DB ?= $(BUILD)/6_final.odb
integration-tables: $(TABLES_DB)
	@if [ -z "$(RUN)" ]; then echo "integration-tables: name the run that made $(TABLES_DB), such as RUN=r09"; exit 1; fi
	DB=$(TABLES_DB) RUN=$(RUN) $(OPENROAD) scripts/integration_tables.tcl

# Layout picture of the final database, or of another one named by PICTURE_DB
PICTURE_DB ?= $(BUILD)/6_final.odb
picture: $(PICTURE_DB)
	DB=$(PICTURE_DB) BOXES=$(BUILD)/layout.boxes $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout.boxes doc/images/layout.png
