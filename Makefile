# ======================================================================
# Makefile
# Archway-WLA build, flow stages, checks and sign-off
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------
# Placement runs on four threads and the clock tree, routing and
# finishing on eight. Results repeat exactly only at a fixed count.
NUM_CORES   ?= 4
BACKEND_CORES ?= 8
FLOW_HOME   ?= /opt/orfs/flow
VT_LIST     ?= LVT RVT
export NUM_CORES FLOW_HOME VT_LIST
export SYNTH_VT := $(VT_LIST)

YOSYS       := yosys
OPENROAD    := openroad -no_splash -threads $(NUM_CORES) -exit
BACKEND     := NUM_CORES=$(BACKEND_CORES) openroad -no_splash -threads $(BACKEND_CORES) -exit
# save_image draws nothing without the GUI, which runs offscreen here
PICTURE     := QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit
SIGNOFF     := signoff

SIMD        := build/wla_simd
TOP         := build/wla_top
SIMD_VIEWS  := $(SIMD)/views/wla_simd.lef $(SIMD)/views/wla_simd_slow.lib \
               $(SIMD)/views/wla_simd_typical.lib $(SIMD)/views/wla_simd_fast.lib \
               $(SIMD)/views/wla_simd_slow_latency.txt $(SIMD)/views/wla_simd_fast_latency.txt

RTL         := $(wildcard rtl/*/*.sv)
FLOW_LIB    := $(wildcard flow/lib/*.tcl)

.PHONY: all synth floorplan place views bench-misses \
        simd-synth simd-floorplan simd-place simd-views \
        top-synth top-floorplan top-place \
        simd-cts simd-route simd-final top-cts top-route top-final \
        check-floorplan check-floorplan-cases check-chain-order check-chain-order-top bench model-check xcheck \
        scan-check scan-check-final flat-timing flat-timing-broken \
        check-targets check-targets-broken check-names check-names-broken \
        pictures ci signoff clean
.DELETE_ON_ERROR:
.SECONDARY:

all: place

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
synth:      simd-synth top-synth
floorplan:  simd-floorplan top-floorplan
place:      simd-place top-place
views:      simd-views

simd-synth:     $(SIMD)/1_synth.v
simd-floorplan: $(SIMD)/2_floorplan.odb
simd-place:     $(SIMD)/3_place.odb
simd-views:     $(SIMD_VIEWS)
top-synth:      $(TOP)/1_synth.v
top-floorplan:  $(TOP)/2_floorplan.odb
top-place:      $(TOP)/3_place.odb
simd-cts:       $(SIMD)/4_cts.odb
simd-route:     $(SIMD)/5_route.odb
simd-final:     $(SIMD)/6_final.gds
top-cts:        $(TOP)/4_cts.odb
top-route:      $(TOP)/5_route.odb
top-final:      $(TOP)/6_final.gds

build/%/1_synth.v: designs/%.json flow/synth.tcl $(RTL)
	@mkdir -p build/$*/logs
	DESIGN=$* $(YOSYS) -c flow/synth.tcl > build/$*/logs/1_synth.log 2>&1 \
	    || { tail -20 build/$*/logs/1_synth.log; exit 1; }

build/%/2_floorplan.odb: build/%/1_synth.v flow/floorplan.tcl flow/%/setup.tcl \
                         flow/%/floorplan.tcl flow/%/pdn.tcl $(FLOW_LIB)
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/floorplan.tcl > build/$*/logs/2_floorplan.log 2>&1 \
	    || { tail -25 build/$*/logs/2_floorplan.log; exit 1; }
	LEVEL=$* STAGE=2_floorplan $(PICTURE) flow/picture.tcl > build/$*/logs/2_floorplan_picture.log 2>&1

build/%/3_1_global_place.odb: build/%/2_floorplan.odb flow/global_place.tcl flow/%/setup.tcl $(FLOW_LIB)
	LEVEL=$* $(OPENROAD) flow/global_place.tcl > build/$*/logs/3_1_global_place.log 2>&1 \
	    || { tail -25 build/$*/logs/3_1_global_place.log; exit 1; }

build/%/3_place.odb: build/%/3_1_global_place.odb flow/place.tcl flow/%/setup.tcl $(FLOW_LIB)
	LEVEL=$* $(OPENROAD) flow/place.tcl > build/$*/logs/3_place.log 2>&1 \
	    || { tail -25 build/$*/logs/3_place.log; exit 1; }
	@grep -h "FLW-004[123]" build/$*/logs/3_place.log
	LEVEL=$* STAGE=3_place $(PICTURE) flow/picture.tcl > build/$*/logs/3_place_picture.log 2>&1

# Clock tree, routing and the final database, netlist, parasitics and GDS
build/%/4_cts.odb: build/%/3_place.odb flow/cts.tcl flow/%/clock.tcl $(FLOW_LIB)
	LEVEL=$* $(BACKEND) flow/cts.tcl > build/$*/logs/4_cts.log 2>&1 \
	    || { grep -E "ERROR|Error" build/$*/logs/4_cts.log; exit 1; }
	@grep -h "FLW-006[34]" build/$*/logs/4_cts.log
	LEVEL=$* STAGE=4_cts $(PICTURE) flow/picture.tcl > build/$*/logs/4_cts_picture.log 2>&1

build/%/5_route.odb: build/%/4_cts.odb flow/route.tcl $(FLOW_LIB)
	LEVEL=$* $(BACKEND) flow/route.tcl > build/$*/logs/5_route.log 2>&1 \
	    || { grep -E "ERROR|Error" build/$*/logs/5_route.log; exit 1; }
	@grep -h "FLW-006[347]\|GRT-0018" build/$*/logs/5_route.log
	LEVEL=$* STAGE=5_route $(PICTURE) flow/picture.tcl > build/$*/logs/5_route_picture.log 2>&1

# Two finishing rounds (flow/finish.tcl): the first repairs on the route
# stage's extraction, the second on the extraction of the first's routing
# A round whose router stops on a pin exits with status 3 and resumes in a
# fresh session, at most three times.
FINISH = log=build/$*/logs/$(2).log; \
	LEVEL=$* ROUND=$(1) $(BACKEND) flow/finish.tcl > $$log 2>&1; status=$$?; \
	for resume in 1 2 3; do \
	    test $$status -eq 3 || break; \
	    LEVEL=$* ROUND=$(1) RESUME=1 $(BACKEND) flow/finish.tcl >> $$log 2>&1; status=$$?; \
	done; \
	test $$status -eq 0 || { grep -E "ERROR|Error" $$log; exit 1; }
build/%/5_3_repair.odb build/%/5_3_repair.spef &: build/%/5_route.odb flow/finish.tcl $(FLOW_LIB)
	$(call FINISH,1,5_3_repair)
	@grep -h "FLW-006[348]\|FLW-008[78]" build/$*/logs/5_3_repair.log

build/%/6_final.odb build/%/6_final.v build/%/6_final.spef build/%/6_final.gds &: \
        build/%/5_3_repair.odb build/%/5_3_repair.spef flow/finish.tcl $(FLOW_LIB)
	$(call FINISH,2,6_final)
	@grep -h "FLW-006[348]\|FLW-008[78]" build/$*/logs/6_final.log
	LEVEL=$* STAGE=6_final $(PICTURE) flow/picture.tcl > build/$*/logs/6_final_picture.log 2>&1

# One corner a session, so no model takes another corner's delays. The
# views come from the routed partition with its extracted parasitics, and
# VIEW_SOURCE=3_place gives early views from the placed one.
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE
VIEW_INPUTS := $(SIMD)/$(VIEW_SOURCE).odb flow/views.tcl flow/wla_simd/setup.tcl $(FLOW_LIB)
$(SIMD)/views/wla_simd_slow.lib $(SIMD)/views/wla_simd.lef \
$(SIMD)/views/wla_simd_slow_latency.txt &: $(VIEW_INPUTS)
	LEVEL=wla_simd CORNER=SS $(OPENROAD) flow/views.tcl > $(SIMD)/logs/views_slow.log 2>&1 \
	    || { tail -20 $(SIMD)/logs/views_slow.log; exit 1; }
$(SIMD)/views/wla_simd_typical.lib $(SIMD)/views/wla_simd_typical_latency.txt &: $(VIEW_INPUTS)
	LEVEL=wla_simd CORNER=TT $(OPENROAD) flow/views.tcl > $(SIMD)/logs/views_typical.log 2>&1 \
	    || { tail -20 $(SIMD)/logs/views_typical.log; exit 1; }
$(SIMD)/views/wla_simd_fast.lib $(SIMD)/views/wla_simd_fast_latency.txt &: $(VIEW_INPUTS)
	LEVEL=wla_simd CORNER=FF $(OPENROAD) flow/views.tcl > $(SIMD)/logs/views_fast.log 2>&1 \
	    || { tail -20 $(SIMD)/logs/views_fast.log; exit 1; }

# The top places the hardened partition by its views
$(TOP)/2_floorplan.odb: $(SIMD_VIEWS)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check-floorplan: $(SIMD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SIMD)/logs/check_floorplan.log \
	    | grep -E "^(PASS|FAIL|FLOORPLAN)"

# Each damaged floorplan must fail the check that its name gives
check-floorplan-cases: $(SIMD)/3_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    check=$$(basename $$case .tcl); check=$${check#floorplan_}; \
	    log=$(SIMD)/logs/check_case_$$check.log; \
	    if CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a damaged floorplan"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$check:" $$log || { echo "$$case: no FAIL $$check in $$log"; exit 1; }; \
	    echo "$$case: FAIL $$check, as expected"; \
	done

# Chains in clock-tree order on the partition's tree, and a damaged
# order that must fail
check-chain-order: $(SIMD)/4_cts.odb
	LEVEL=wla_simd $(OPENROAD) scripts/check_chain_order.tcl 2>&1 \
	    | tee $(SIMD)/logs/check_chain_order.log | grep -E "^(PASS|FAIL|CHAIN)"
	@log=$(SIMD)/logs/check_chain_order_case.log; \
	if CASE=tests/cases/chain_order_leaf_order.tcl LEVEL=wla_simd $(OPENROAD) \
	        scripts/check_chain_order.tcl > $$log 2>&1; then \
	    echo "check-chain-order: the check passed a damaged chain order"; exit 1; \
	fi; \
	grep -q "^FAIL leaf_order/" $$log || { echo "check-chain-order: no FAIL leaf_order in $$log"; exit 1; }; \
	echo "tests/cases/chain_order_leaf_order.tcl: FAIL leaf_order, as expected"

check-chain-order-top: $(TOP)/4_cts.odb
	LEVEL=wla_top $(OPENROAD) scripts/check_chain_order.tcl 2>&1 \
	    | tee $(TOP)/logs/check_chain_order.log | grep -E "^(PASS|FAIL|CHAIN)"

bench:
	$(SIGNOFF) run signoff/wla_top.toml --only design,bench

# Reference model self-tests, and the committed vectors against a fresh run
# of their generator
model-check:
	python3 -m model.selftest
	python3 -m model.gen_cases --check

# Bench runs listed as known misses must still fail as listed, and a list
# naming a passing run must be refused
bench-misses:
	tests/misses/run.sh
	@if tests/misses/run.sh tests/misses/broken.list; then \
	    echo "bench-misses: a passing run was taken as a miss"; exit 1; \
	fi

# Four-state RTL simulation, then the same on a copy with a reset removed,
# which must fail
xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh broken

# Scan shift through every chain of the placed netlists
scan-check: $(SIMD)/3_place.odb $(TOP)/3_place.odb
	tests/scan/run.sh wla_simd
	tests/scan/run.sh wla_simd --broken
	tests/scan/run.sh wla_top

# Scan shift through every chain of the routed netlists
scan-check-final: $(SIMD)/6_final.v $(TOP)/6_final.v
	tests/scan/run.sh wla_simd --netlist $(SIMD)/6_final.v
	tests/scan/run.sh wla_top --netlist $(TOP)/6_final.v --partition $(SIMD)/6_final.v

# ----------------------------------------------------------------------
# Reset domains
# ----------------------------------------------------------------------
# Synchronized resets traced to state that they do not clear, then a copy
# that gates the core access with the core reset, which must fail
.PHONY: reset-check reset-check-eco
reset-check:
	tests/resets/run.sh
	tests/resets/run.sh broken

reset-check-eco: eco-src
	tests/resets/run.sh $(ECO_SRC)

# ----------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------
# These read the netlists, parasitics and reports of the last whole
# signoff run of each level.
STA         := sta -no_splash -threads $(NUM_CORES) -exit
CHECKS      := build/checks

# Flat timing of the top with its partitions, one corner a session
TOP_RUN  ?= build/signoff/wla_top
SIMD_RUN ?= build/signoff/wla_simd
flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	    log=$(CHECKS)/flat_timing_$$corner.log; \
	    CORNER=$$corner TOP_RUN=$(TOP_RUN) SIMD_RUN=$(SIMD_RUN) OUT_DIR=$(CHECKS)/flat_timing \
	        $(STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|NOTE|FLAT TIMING)" $$log || true; \
	done; \
	exit $$status

# A top netlist with 100 buffers ahead of u_simd0's wg_valid must fail
flat-timing-broken:
	@mkdir -p $(CHECKS)
	@log=$(CHECKS)/flat_timing_broken.log; \
	if CORNER=SS BROKEN=1 $(STA) scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "flat_timing.tcl passed a damaged netlist"; exit 1; \
	fi; \
	grep -q "^FAIL setup/SS/top_to_partition: -" $$log \
	    || { echo "flat_timing.tcl: no FAIL setup/SS/top_to_partition in $$log"; exit 1; }; \
	echo "flat_timing.tcl: FAIL setup/SS/top_to_partition on the damaged netlist, as expected"

# Targets that signoff does not measure
check-targets:
	@mkdir -p $(CHECKS)
	python3 scripts/check_targets.py --simd-report $(SIMD_RUN)/report.json --top-report $(TOP_RUN)/report.json \
	    --simd-netlist $(SIMD_RUN)/layout/final.v --top-netlist $(TOP_RUN)/layout/final.v \
	    --top-odb $(TOP_RUN)/layout/final.odb --out $(CHECKS)/targets 2>&1 | tee $(CHECKS)/check_targets.log

# A partition netlist with 40% SLVT cells must fail
check-targets-broken:
	@mkdir -p $(CHECKS)
	@log=$(CHECKS)/check_targets_broken.log; \
	if python3 scripts/check_targets.py --broken > $$log 2>&1; then \
	    echo "check_targets.py passed a damaged netlist"; exit 1; \
	fi; \
	grep -q "^FAIL vt_mix/wla_simd: SLVT" $$log \
	    || { echo "check_targets.py: no FAIL vt_mix/wla_simd in $$log"; exit 1; }; \
	echo "check_targets.py: FAIL vt_mix/wla_simd on the damaged netlist, as expected"

# ECO registers kept by name in the final netlists
check-names:
	@mkdir -p $(CHECKS)
	$(STA) scripts/check_names.tcl 2>&1 | tee $(CHECKS)/check_names.log \
	    | grep -E "^(  |PASS|FAIL|NOTE|NAMES)"

# A partition netlist without start_legal_q[17] must fail
check-names-broken:
	@mkdir -p $(CHECKS)
	@log=$(CHECKS)/check_names_broken.log; \
	if BROKEN=1 $(STA) scripts/check_names.tcl > $$log 2>&1; then \
	    echo "check_names.tcl passed a damaged netlist"; exit 1; \
	fi; \
	grep -q "^FAIL start_legal_q: .*missing bits 17$$" $$log \
	    || { echo "check_names.tcl: no FAIL start_legal_q in $$log"; exit 1; }; \
	echo "check_names.tcl: FAIL start_legal_q on the damaged netlist, as expected"

# The same scripts on the ECO revision, from its sign-off runs. The
# four-state check runs inside the patched copy of the sources.
ECO_RUNS := TOP_RUN=build/signoff/wla_top_eco SIMD_RUN=build/signoff/wla_simd_eco CHECKS=build/checks/eco
.PHONY: checks-eco
checks-eco: eco-src
	@status=0; \
	$(ECO_SRC)/tests/xcheck/run.sh || status=1; \
	tests/resets/run.sh $(ECO_SRC) || status=1; \
	tests/scan/run.sh wla_simd --netlist build/wla_simd_eco/6_final.v || status=1; \
	tests/scan/run.sh wla_top --netlist build/wla_top_eco/6_final.v \
	    --partition build/wla_simd_eco/6_final.v || status=1; \
	$(MAKE) -k flat-timing check-targets $(ECO_RUNS) || status=1; \
	exit $$status

# The layout pictures that the README and run records show, reduced from the
# stage pictures (ImageMagick)
pictures: $(SIMD)/6_final.odb $(TOP)/6_final.odb
	convert $(SIMD)/6_final.png -resize 900x runs/wla_simd_final.png
	convert $(TOP)/6_final.png -resize 900x runs/wla_top_final.png
	convert $(SIMD)/3_place_spares.png -resize 900x runs/wla_simd_spares.png
	convert $(TOP)/3_place_spares.png -resize 900x runs/wla_top_spares.png

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------
# Model, four-state and reset-domain checks, then bench, coverage and
# mutants at both levels, then both netlists, the partition's placement
# with its floorplan check and its clock tree with the chain order check,
# the early sign-off of both levels, and the reset-domain, design and
# bench checks of the ECO revision. Every step runs even after a failure,
# so one run shows all that failed.
ci:
	@failed=""; \
	$(MAKE) model-check xcheck || failed="$$failed model-xcheck"; \
	$(MAKE) reset-check || failed="$$failed reset-check"; \
	$(MAKE) bench-misses || failed="$$failed bench-misses"; \
	$(SIGNOFF) run signoff/wla_top.toml --only lock,design,bench,coverage,mutants || failed="$$failed top-bench"; \
	$(SIGNOFF) run signoff/wla_simd.toml --only lock,design,bench,coverage,mutants || failed="$$failed simd-bench"; \
	$(MAKE) simd-synth top-synth || failed="$$failed synth"; \
	$(MAKE) simd-place || failed="$$failed simd-place"; \
	$(MAKE) check-floorplan check-floorplan-cases || failed="$$failed check-floorplan"; \
	$(MAKE) check-chain-order || failed="$$failed check-chain-order"; \
	$(SIGNOFF) run signoff/wla_simd.toml --early $(SIMD)/3_place.odb || failed="$$failed simd-early"; \
	$(SIGNOFF) run signoff/wla_top.toml --early $(TOP)/1_synth.v || failed="$$failed top-early"; \
	$(MAKE) eco-src || failed="$$failed eco-src"; \
	tests/resets/run.sh $(ECO_SRC) || failed="$$failed eco-reset-check"; \
	$(SIGNOFF) run signoff/wla_simd_eco.toml --only lock,design,bench --out build/signoff/ci_wla_simd_eco \
	    || failed="$$failed simd-eco-bench"; \
	$(SIGNOFF) run signoff/wla_top_eco.toml --only lock,design,bench --out build/signoff/ci_wla_top_eco \
	    || failed="$$failed top-eco-bench"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ----------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------
# The patches of eco/ are applied to a copy of the sources, each changed
# level is synthesized from that copy by the flow's own synthesis, and
# the ECO scripts edit a copy of the level's routed database. Sign-off
# reads the copy's sources through build/eco/designs.
ECO_SRC     := build/eco/src
ECO_DESIGNS := build/eco/designs
SIMD_ECO    := build/wla_simd_eco
TOP_ECO     := build/wla_top_eco
ECO_INPUTS  := eco/apply.sh eco/eco_cases.py $(wildcard eco/*.patch) $(RTL) \
               $(wildcard designs/*.json tb/*.sv tb/*/*.sv model/*.py tests/cases/* tests/xcheck/*)
ECO_FLOW    := flow/eco.tcl flow/eco_edits.tcl flow/eco_patch.py flow/eco_def.py \
               flow/eco_route.tcl flow/eco_finish.tcl $(FLOW_LIB)
SIMD_ECO_VIEWS := $(SIMD_ECO)/views/wla_simd.lef $(SIMD_ECO)/views/wla_simd_slow.lib \
                  $(SIMD_ECO)/views/wla_simd_typical.lib $(SIMD_ECO)/views/wla_simd_fast.lib \
                  $(SIMD_ECO)/views/wla_simd_slow_latency.txt

.PHONY: eco-src simd-eco-synth simd-eco simd-eco-views top-eco-synth top-eco

eco-src:        $(ECO_SRC)/.applied
simd-eco-synth: $(SIMD_ECO)/1_synth.v
simd-eco:       $(SIMD_ECO)/6_final.gds
simd-eco-views: $(SIMD_ECO_VIEWS)
top-eco-synth:  $(TOP_ECO)/1_synth.v
top-eco:        $(TOP_ECO)/6_final.gds

$(ECO_SRC)/.applied: $(ECO_INPUTS) flow/eco_design.py
	@mkdir -p build/eco
	eco/apply.sh $(ECO_SRC) > build/eco/apply.log 2>&1 || { cat build/eco/apply.log; exit 1; }
	python3 flow/eco_design.py $(ECO_SRC) wla_simd $(ECO_DESIGNS)/wla_simd.json
	python3 flow/eco_design.py $(ECO_SRC) wla_top $(ECO_DESIGNS)/wla_top.json
	@touch $@

# Synthesis runs inside the copy, so that it reads the patched sources
build/%_eco/1_synth.v: $(ECO_SRC)/.applied flow/synth.tcl
	@mkdir -p build/$*_eco/logs
	cd $(ECO_SRC) && DESIGN=$* OUT_DIR=$(CURDIR)/build/$*_eco $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	    > $(CURDIR)/build/$*_eco/logs/1_synth.log 2>&1 || { tail -20 $(CURDIR)/build/$*_eco/logs/1_synth.log; exit 1; }

# Start databases, copied from the base revision's routed levels
build/%_eco/start/6_final.odb build/%_eco/start/6_final.v build/%_eco/start/6_final.spef &: \
        build/%/6_final.odb build/%/6_final.v build/%/6_final.spef
	@mkdir -p build/$*_eco/start
	cp $^ build/$*_eco/start/

# Patch and placement, routing of the changed nets with every other net
# held, then the spliced database with fill, parasitics and GDS. A routing
# round that leaves markers releases the held nets in them for the next,
# and so does a spliced database whose new wiring shares a marker with a
# held net.
build/%_eco/6_final.odb build/%_eco/6_final.v build/%_eco/6_final.spef build/%_eco/6_final.def \
build/%_eco/6_final.gds &: build/%_eco/start/6_final.odb build/%_eco/1_synth.v flow/%/eco.tcl \
        flow/%/setup.tcl $(ECO_FLOW)
	@mkdir -p build/$*_eco/logs
	LEVEL=$* BUILD_DIR=build/$*_eco $(BACKEND) flow/eco.tcl > build/$*_eco/logs/6_1_eco.log 2>&1 \
	    || { grep -E "ERROR|Error" build/$*_eco/logs/6_1_eco.log; exit 1; }
	: > build/$*_eco/logs/6_final.log; \
	for round in 1 2 3 4 5 6; do \
	    LEVEL=$* BUILD_DIR=build/$*_eco $(BACKEND) flow/eco_route.tcl > build/$*_eco/logs/6_2_eco_route_$$round.log 2>&1 \
	        || { grep -E "ERROR|Error" build/$*_eco/logs/6_2_eco_route_$$round.log; exit 1; }; \
	    test ! -f build/$*_eco/eco_route/released.txt || continue; \
	    LEVEL=$* BUILD_DIR=build/$*_eco ECO_ROUND=$$round ECO_ROUNDS=6 $(BACKEND) flow/eco_finish.tcl \
	        >> build/$*_eco/logs/6_final.log 2>&1 \
	        || { grep -E "ERROR|Error" build/$*_eco/logs/6_final.log; exit 1; }; \
	    test -f build/$*_eco/eco_route/released.txt || break; \
	done; \
	test ! -f build/$*_eco/eco_route/released.txt || { echo "routing markers left after six rounds"; exit 1; }
	@grep -h "FLW-012[0-9]\|FLW-0130\|FLW-0063" build/$*_eco/logs/6_1_eco.log build/$*_eco/logs/6_final.log

# The ECO top places the ECO partition by its views. Every target of the
# grouped rule names them: in run clean-4, with only the database naming
# them, the top's ECO started before the partition's abstract was written.
$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.def \
$(TOP_ECO)/6_final.gds: $(SIMD_ECO_VIEWS) $(SIMD_ECO)/6_final.gds

SIMD_ECO_VIEW_INPUTS := $(SIMD_ECO)/6_final.odb $(SIMD_ECO)/6_final.spef flow/views.tcl \
                        flow/wla_simd/setup.tcl $(FLOW_LIB)
$(SIMD_ECO)/views/wla_simd_slow.lib $(SIMD_ECO)/views/wla_simd.lef \
$(SIMD_ECO)/views/wla_simd_slow_latency.txt &: $(SIMD_ECO_VIEW_INPUTS)
	LEVEL=wla_simd BUILD_DIR=$(SIMD_ECO) VIEW_SOURCE=6_final CORNER=SS $(OPENROAD) flow/views.tcl \
	    > $(SIMD_ECO)/logs/views_slow.log 2>&1 || { tail -20 $(SIMD_ECO)/logs/views_slow.log; exit 1; }
$(SIMD_ECO)/views/wla_simd_typical.lib $(SIMD_ECO)/views/wla_simd_typical_latency.txt &: $(SIMD_ECO_VIEW_INPUTS)
	LEVEL=wla_simd BUILD_DIR=$(SIMD_ECO) VIEW_SOURCE=6_final CORNER=TT $(OPENROAD) flow/views.tcl \
	    > $(SIMD_ECO)/logs/views_typical.log 2>&1 || { tail -20 $(SIMD_ECO)/logs/views_typical.log; exit 1; }
$(SIMD_ECO)/views/wla_simd_fast.lib $(SIMD_ECO)/views/wla_simd_fast_latency.txt &: $(SIMD_ECO_VIEW_INPUTS)
	LEVEL=wla_simd BUILD_DIR=$(SIMD_ECO) VIEW_SOURCE=6_final CORNER=FF $(OPENROAD) flow/views.tcl \
	    > $(SIMD_ECO)/logs/views_fast.log 2>&1 || { tail -20 $(SIMD_ECO)/logs/views_fast.log; exit 1; }

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Builds both levels of both revisions to GDS, runs every check on each
# level, the project's own scripts beside it, and the hand-off views. Two
# jobs run at a time. The partition's sign-off and then the ECO
# partition's script and sign-off run beside the top's build, which needs
# only the partition's views, on seven cores beside the top's eight; the
# ECO top's script runs beside the top's sign-off. The top's sign-off reads
# the partition's verdict, so it waits for it. A failed stage does not stop
# the checks of the other level, and the target fails when anything did.
# SIGNOFF_FLAGS=--record renews the rows of runs/signoff.csv after a change
# that moves the figures.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
.PHONY: signoff-simd signoff-top signoff-simd-eco signoff-top-eco
signoff-simd: simd-final simd-views
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/wla_simd.toml; echo $$? > build/signoff-simd.rc
signoff-top: top-final signoff-simd
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/wla_top.toml

# The ECO revision, from the base revision's routed databases
signoff-simd-eco: simd-eco simd-eco-views
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/wla_simd_eco.toml; echo $$? > build/signoff-simd-eco.rc
signoff-top-eco: top-eco signoff-simd-eco
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/wla_top_eco.toml

signoff:
	rm -f build/signoff-simd.rc build/signoff-simd-eco.rc; status=0; \
	$(MAKE) -j2 -k signoff-top signoff-top-eco || status=1; \
	test "$$(cat build/signoff-simd.rc 2>/dev/null)" = 0 || { echo "wla_simd did not sign off"; status=1; }; \
	$(MAKE) -k xcheck reset-check check-chain-order check-chain-order-top scan-check-final flat-timing \
	    check-targets check-names || status=1; \
	$(MAKE) -k flat-timing-broken check-targets-broken check-names-broken || status=1; \
	test "$$(cat build/signoff-simd-eco.rc 2>/dev/null)" = 0 || { echo "wla_simd_eco did not sign off"; status=1; }; \
	$(MAKE) -k checks-eco || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean:
	rm -rf $(SIMD) $(TOP)

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# Each level of each revision gets its GDS, netlist and SPEF from the routed
# database, an abstract and a timing model a corner, each written in a
# session of its own, the SDC of each mode and the pin order. An ECO top
# reads the ECO partition's views.
HANDOFF := build/handoff

.PHONY: handoff handoff-base handoff-eco
handoff:      handoff-base handoff-eco
handoff-base: $(HANDOFF)/base/wla_simd/.done $(HANDOFF)/base/wla_top/.done
handoff-eco:  $(HANDOFF)/eco/wla_simd/.done $(HANDOFF)/eco/wla_top/.done

# revision, level, build folder, views the level reads, settings
define handoff_level
$(HANDOFF)/$(1)/$(2)/.done: $(3)/6_final.odb $(3)/6_final.gds $(3)/6_final.v $(3)/6_final.spef \
        flow/handoff.tcl $(4)
	@mkdir -p $$(@D) $(3)/logs
	cp $(3)/6_final.gds $$(@D)/$(2).gds
	cp $(3)/6_final.v $$(@D)/$(2).v
	cp $(3)/6_final.spef $$(@D)/$(2).spef
	for corner in SS TT FF; do \
	    LEVEL=$(2) BUILD_DIR=$(3) HANDOFF_DIR=$$(@D) CORNER=$$$$corner $(5) $(OPENROAD) flow/handoff.tcl \
	        > $(3)/logs/handoff_$$$$corner.log 2>&1 || { tail -20 $(3)/logs/handoff_$$$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    LEVEL=$(2) BUILD_DIR=$(3) HANDOFF_DIR=$$(@D) MODE=$$$$mode $(5) $(OPENROAD) flow/handoff.tcl \
	        > $(3)/logs/handoff_$$$$mode.log 2>&1 || { tail -20 $(3)/logs/handoff_$$$$mode.log; exit 1; }; \
	done
	@touch $$@
endef

HANDOFF_ECO_VIEWS := build/wla_simd_eco/views/wla_simd.lef build/wla_simd_eco/views/wla_simd_slow.lib \
                     build/wla_simd_eco/views/wla_simd_typical.lib build/wla_simd_eco/views/wla_simd_fast.lib
$(eval $(call handoff_level,base,wla_simd,$(SIMD),,))
$(eval $(call handoff_level,base,wla_top,$(TOP),$(SIMD_VIEWS),))
$(eval $(call handoff_level,eco,wla_simd,build/wla_simd_eco,,))
$(eval $(call handoff_level,eco,wla_top,build/wla_top_eco,$(HANDOFF_ECO_VIEWS),PARTITION_VIEWS=build/wla_simd_eco/views))
