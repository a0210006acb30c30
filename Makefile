# ==============================================================================
# Makefile : Moose-TDL implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= tdl_path
LEVELS = tdl_path moose_tdl

# ------------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------------

export PDK_ROOT          ?= /opt/pdk
export KIT_REF            = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export THREADS            = 8
export YOSYS_MAX_THREADS  = $(THREADS)

YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3
# Python with the klayout module (the machine names it; python3 stands in)
PYTHON_EXE ?= $(PYTHON)

export TECH_LEF  = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STD_LEF   = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_DIR  = $(KIT_REF)/sg13g2_sram

# ------------------------------------------------------------------------------
# Aged slow corner
# ------------------------------------------------------------------------------

GRADE_SCRIPT  ?= scripts/grade_libs.py
export GRADE_DIR     ?= build/grade
export STD_LIB_SLOW   = $(GRADE_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib
export SRAM_LIB_SLOW  = $(GRADE_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib
export STD_LIB_TYP    = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STD_LIB_FAST   = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_TYP   = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export SRAM_LIB_FAST  = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

GRADE_LIBS = $(STD_LIB_SLOW) $(SRAM_LIB_SLOW)

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

export RTL_DIR ?= rtl
export OUT      = build/flow/$(LEVEL)
export LOGS     = $(OUT)/logs
export REPORTS  = $(OUT)/reports

include flow/$(LEVEL).mk
include flow/route.mk
include flow/checks.mk

# A level's settings are exported to its stage scripts, so a make of the
# other level started from a recipe would inherit them: run g04's top took
# the partition's routed clock balance (ROUTED_BALANCE_WINDOW), which read
# the partitions' clock pins as sinks and delayed them by 1.3 ns, and its
# layer adjustments. Every make of a level therefore starts without the
# settings that the level files name.
LEVEL_SETTINGS := $(sort $(shell sed -n -E 's/^(export[[:space:]]+)?([A-Z][A-Z0-9_]*)[[:space:]]*[:?+]?=.*/\2/p' \
                    flow/tdl_path.mk flow/moose_tdl.mk flow/route.mk))
LEVEL_MAKE = env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE)

CTS_SCRIPT ?= flow/cts.tcl

# The level's own RTL, as its design file lists it, decides its stamp
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
STAGE_RUN = mkdir -p $(LOGS) $(REPORTS) && /usr/bin/time -f '%e s wall, %M kB peak' -o $(LOGS)/$(1).time

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A fresh checkout gives every source a new date, while build/ may survive
# from an earlier session. Each stage therefore depends on a stamp holding the
# hash of its sources and settings, rewritten only when that hash changes.
STAMPS = $(OUT)/stamps
SETTINGS = flow/common.tcl flow/$(LEVEL).mk

define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(2) $(or $(3),$(SETTINGS)); echo '$(SYNTH_ARGS) $(PLACE_DENSITY)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): sources changed"; fi
endef

$(eval $(call stamp_rule,synth,$(RTL_FILES) flow/synth.tcl,flow/$(LEVEL).mk))
$(eval $(call stamp_rule,floorplan,flow/floorplan.py flow/session.py $(PIN_TABLE) $(FLOORPLAN_EXTRA)))
$(eval $(call stamp_rule,pdn,flow/pdn.tcl))
$(eval $(call stamp_rule,place,flow/place.tcl $(SDC_FILE)))
$(eval $(call stamp_rule,abstract,flow/abstract.tcl scripts/lef_antenna.py scripts/flow_inputs.py))
$(eval $(call stamp_rule,cts,$(CTS_SCRIPT) flow/clock_tree.tcl $(SDC_FILE)))
$(eval $(call stamp_rule,global_route,flow/global_route.tcl flow/clock_balance.tcl flow/routed_balance.tcl flow/clock_tree.tcl flow/timing_session.tcl flow/route.mk))
$(eval $(call stamp_rule,route,flow/route.tcl flow/route_trunks.tcl flow/trunk_route.tcl flow/timing_session.tcl flow/route.mk))
$(eval $(call stamp_rule,eco,flow/eco.tcl flow/eco_route.tcl flow/eco_nets.tcl flow/extract_corners.tcl flow/route_trunks.tcl flow/trunk_route.tcl flow/extract.tcl flow/timing_session.tcl flow/corner_timing.tcl flow/route.mk))
$(eval $(call stamp_rule,scan,flow/scan.py flow/session.py $(SDC_FILE)))
$(eval $(call stamp_rule,antenna,flow/antenna_repair.tcl flow/stream.py scripts/antenna_strict.py scripts/antenna_gates.py flow/eco_nets.tcl flow/trunk_route.tcl flow/extract_corners.tcl flow/timing_session.tcl flow/route.mk))

# ------------------------------------------------------------------------------
# Stages of the selected level
# ------------------------------------------------------------------------------

.PHONY: grade synth floorplan pdn place abstract image congestion clean
grade: $(GRADE_LIBS)
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
abstract: $(ABSTRACT_VIEWS)
image: $(OUT)/4_place.png
final-image: $(OUT)/9_final.png
congestion: $(REPORTS)/4_place_congestion.rpt

# The graded views are shared by every build folder, so their stamp lives
# beside them.
$(GRADE_DIR)/grade.sha: FORCE
	@mkdir -p $(GRADE_DIR)
	@cat $(GRADE_SCRIPT) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage grade: sources changed"; fi

$(GRADE_LIBS) &: $(GRADE_DIR)/grade.sha
	$(PYTHON) $(GRADE_SCRIPT)
	test -s $(STD_LIB_SLOW) && test -s $(SRAM_LIB_SLOW)

$(OUT)/1_synth.v: $(GRADE_LIBS) $(STAMPS)/synth.sha
	test -n "$(RTL_FILES)"
	$(call STAGE_RUN,1_synth) $(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(BLOCK_VIEWS) $(STAMPS)/floorplan.sha
	$(call STAGE_RUN,2_floorplan) $(OPENROAD) -python -exit flow/floorplan.py 2>&1 | tee $(LOGS)/2_floorplan.log

$(OUT)/3_pdn.odb: $(OUT)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(call STAGE_RUN,3_pdn) $(OPENROAD) -no_init -exit flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(OUT)/4_place.odb: $(OUT)/3_pdn.odb $(STAMPS)/place.sha
	$(call STAGE_RUN,4_place) $(OPENROAD) -no_init -exit flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

$(OUT)/%.png: $(OUT)/%.odb flow/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl 2>&1 | tee $(LOGS)/$*_image.log

$(REPORTS)/4_place_congestion.rpt: $(OUT)/4_place.odb flow/congestion.tcl
	$(call STAGE_RUN,4_congestion) $(OPENROAD) -no_init -exit flow/congestion.tcl 2>&1 | tee $(LOGS)/4_congestion.log

$(ABSTRACT_VIEWS) &: $(OUT)/5_scan.odb $(STAMPS)/abstract.sha
	for corner in $(ABSTRACT_CORNERS); do \
	  $(call STAGE_RUN,5_abstract_$$corner) env CORNER=$$corner ABSTRACT_SOURCE=5_scan ABSTRACT_NAME=5_abstract \
	    $(OPENROAD) -no_init -exit flow/abstract.tcl 2>&1 | tee $(LOGS)/5_abstract_$$corner.log; \
	done

# Views of the routed partition, one session for each corner
ROUTED_VIEWS = $(if $(ABSTRACT_CORNERS),$(OUT)/9_views/$(DESIGN_NAME).lef $(OUT)/9_views/$(DESIGN_NAME).gds \
               $(foreach corner,$(ABSTRACT_CORNERS),$(OUT)/9_views/$(DESIGN_NAME)_$(corner).lib))

.PHONY: views
views: $(ROUTED_VIEWS)

ifneq ($(ROUTED_VIEWS),)
$(ROUTED_VIEWS) &: $(OUT)/9_final.odb $(OUT)/9_final.gds $(STAMPS)/abstract.sha
	for corner in $(ABSTRACT_CORNERS); do \
	  $(call STAGE_RUN,9_views_$$corner) env CORNER=$$corner ABSTRACT_SOURCE=9_final ABSTRACT_NAME=9_views \
	    $(OPENROAD) -no_init -exit flow/abstract.tcl 2>&1 | tee $(LOGS)/9_views_$$corner.log; \
	done
	$(OPENROAD) -python -exit scripts/lef_antenna.py $(OUT)/9_final.odb --lef $(OUT)/9_views/$(DESIGN_NAME).lef \
	  --macro-lefs "$(MACRO_LEFS) $(BLOCK_LEFS)" 2>&1 | tee $(LOGS)/9_views_antenna.log
	cp $(OUT)/9_final.gds $(OUT)/9_views/$(DESIGN_NAME).gds
endif

clean:
	rm -rf $(OUT)

# A partition's views are made by its own run of this file
ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) &: FORCE
	$(LEVEL_MAKE) --no-print-directory LEVEL=$(BLOCK_LEVEL) OUT=build/flow/$(BLOCK_LEVEL) $(PARTITION_STAGE)
endif

FORCE:

# ------------------------------------------------------------------------------
# Scan chains and their shift simulation
# ------------------------------------------------------------------------------

.PHONY: scan scan-sim
scan: $(OUT)/5_scan.odb

.PHONY: cts global-route route eco gds
cts: $(OUT)/6_cts.odb
global-route: $(OUT)/7_global_route.odb
route: $(OUT)/8_route.odb
eco: $(OUT)/9_eco.odb
gds: $(OUT)/9_final.gds

# Where the level sets ROUTED_BALANCE_WINDOW, the tree is first balanced on
# globally routed estimates in a session of its own.
GLOBAL_ROUTE_INPUT = $(OUT)/$(if $(ROUTED_BALANCE_WINDOW),6_cts_balanced,6_cts).odb

$(OUT)/7_global_route.odb: $(OUT)/6_cts.odb $(STAMPS)/global_route.sha
ifneq ($(ROUTED_BALANCE_WINDOW),)
	$(call STAGE_RUN,6_balance) $(OPENROAD) -no_init -exit flow/clock_balance.tcl 2>&1 | tee $(LOGS)/6_balance.log
endif
	$(call STAGE_RUN,7_global_route) env GLOBAL_ROUTE_INPUT=$(GLOBAL_ROUTE_INPUT) \
	  $(OPENROAD) -no_init -exit flow/global_route.tcl 2>&1 | tee $(LOGS)/7_global_route.log

$(OUT)/8_route.odb: $(OUT)/7_global_route.odb $(STAMPS)/route.sha
	$(call STAGE_RUN,8_route_trunks) env ROUTE_IN=$(OUT)/7_global_route.odb ROUTE_OUT=$(OUT)/8_route_trunks.odb \
	  ROUTE_REPORT=$(REPORTS)/8_route_trunks_drc $(OPENROAD) -no_init -exit flow/route_trunks.tcl 2>&1 \
	  | tee $(LOGS)/8_route_trunks.log
	$(call STAGE_RUN,8_route) $(OPENROAD) -no_init -exit flow/route.tcl 2>&1 | tee $(LOGS)/8_route.log

$(OUT)/9_eco.odb: $(OUT)/8_route.odb $(STAMPS)/eco.sha
	$(call STAGE_RUN,9_eco_setup) env ECO_STEP=setup $(OPENROAD) -no_init -exit flow/eco.tcl 2>&1 \
	  | tee $(LOGS)/9_eco_setup.log
	$(call STAGE_RUN,9_eco_hold) env ECO_STEP=hold $(OPENROAD) -no_init -exit flow/eco.tcl 2>&1 \
	  | tee $(LOGS)/9_eco_hold.log
	$(call STAGE_RUN,9_eco_trunks) env ROUTE_IN=$(OUT)/9_eco_repaired.odb ROUTE_OUT=$(OUT)/9_eco_trunks.odb \
	  ROUTE_REPORT=$(REPORTS)/9_eco_trunks_drc $(OPENROAD) -no_init -exit flow/route_trunks.tcl 2>&1 \
	  | tee $(LOGS)/9_eco_trunks.log
	rm -f $(OUT)/9_eco.odb
	input=$(OUT)/9_eco_trunks.odb; \
	for pass in 1 2 3 4; do \
	  rm -f $(OUT)/9_eco_reroute.odb; \
	  $(call STAGE_RUN,9_eco_route_$$pass) env ECO_ROUTE_IN=$$input ECO_ROUTE_PASS=$$pass ECO_ROUTE_PASSES=4 \
	    $(OPENROAD) -no_init -exit flow/eco_route.tcl 2>&1 | tee $(LOGS)/9_eco_route_$$pass.log; \
	  test -f $(OUT)/9_eco_reroute.odb || break; \
	  $(call STAGE_RUN,9_eco_trunks_$$pass) env ROUTE_IN=$(OUT)/9_eco_reroute.odb ROUTE_OUT=$(OUT)/9_eco_trunks_$$pass.odb \
	    ROUTE_REPORT=$(REPORTS)/9_eco_trunks_$${pass}_drc $(OPENROAD) -no_init -exit flow/route_trunks.tcl 2>&1 \
	    | tee $(LOGS)/9_eco_trunks_$$pass.log; \
	  input=$(OUT)/9_eco_trunks_$$pass.odb; \
	done; \
	test -f $(OUT)/9_eco.odb

# The ECO's database is streamed and its antenna ratios are counted layer by
# layer (scripts/antenna_strict.py). The router's check, which sign-off runs,
# passed both nets over the limit that this count found in run g09. Each
# flagged gate gets a diode beside it and its net alone is routed again, and
# the result is streamed and counted again, for at most ANTENNA_ROUNDS
# rounds. The last database counted, with its GDS, netlist and parasitics,
# is copied to 9_final, so the GDS handed on is the one that passed.
.PHONY: antennas
antennas: $(OUT)/9_final.odb

$(OUT)/9_final.odb $(OUT)/9_final.gds &: $(OUT)/9_eco.odb $(STAMPS)/antenna.sha
	rm -f $(OUT)/9_final.odb $(OUT)/9_final.gds
	mkdir -p $(LOGS) $(REPORTS)
	input=9_eco; \
	for round in $$(seq 0 $(ANTENNA_ROUNDS)); do \
	  count=$(OUT)/9_antenna_count_$$round; \
	  rm -rf $$count; \
	  env STREAM_DEF=$(OUT)/$$input.def STREAM_GDS=$(OUT)/$$input.gds $(PYTHON_EXE) flow/stream.py 2>&1 \
	    | tee $(LOGS)/9_antenna_stream_$$round.log; \
	  $(call STAGE_RUN,9_antenna_count_$$round) $(ANTENNA_STRICT) --gds $(OUT)/$$input.gds --top $(DESIGN_NAME) \
	    --work $$count --threads $(THREADS) > $(LOGS)/9_antenna_count_$$round.log 2>&1 || true; \
	  tail -n 1 $(LOGS)/9_antenna_count_$$round.log; \
	  $(PYTHON_EXE) scripts/antenna_gates.py --work $$count --def $(OUT)/$$input.def --gates $$count/gates.txt 2>&1 \
	    | grep -v '^Warning' | tee $(LOGS)/9_antenna_gates_$$round.log; \
	  test -s $$count/gates.txt || break; \
	  if [ $$round = $(ANTENNA_ROUNDS) ]; then \
	    echo "antenna stage: pins still flagged after $(ANTENNA_ROUNDS) rounds:"; cat $$count/gates.txt; exit 1; \
	  fi; \
	  next=$$((round + 1)); \
	  $(call STAGE_RUN,9_antenna_repair_$$next) env ANTENNA_IN=$(OUT)/$$input.odb ANTENNA_GATES=$$count/gates.txt \
	    ANTENNA_ROUND=$$next $(OPENROAD) -no_init -exit flow/antenna_repair.tcl 2>&1 | tee $(LOGS)/9_antenna_repair_$$next.log; \
	  input=9_antenna_$$next; \
	done; \
	for suffix in .odb .def .v _nominal.spef _slow_1p08V_125C_aged.spef _fast_1p32V_m40C.spef .gds; do \
	  cp $(OUT)/$$input$$suffix $(OUT)/9_final$$suffix; \
	done
	for corner in slow_1p08V_125C_aged fast_1p32V_m40C; do \
	  CORNER=$$corner $(OPENROAD) -no_init -exit flow/corner_timing.tcl > $(LOGS)/9_final_$$corner.log 2>&1 || exit 1; \
	  cat $(REPORTS)/9_final_$${corner}_alone.rpt; \
	done


$(OUT)/6_cts.odb: $(OUT)/5_scan.odb $(STAMPS)/cts.sha
	$(call STAGE_RUN,6_cts) $(OPENROAD) -no_init -exit $(CTS_SCRIPT) 2>&1 | tee $(LOGS)/6_cts.log

$(OUT)/5_scan.odb $(OUT)/5_scan.v $(REPORTS)/5_scan_chains.rpt &: $(OUT)/4_place.odb $(STAMPS)/scan.sha
	$(call STAGE_RUN,5_scan) $(OPENROAD) -python -exit flow/scan.py 2>&1 | tee $(LOGS)/5_scan.log

# A top's chains run through its partitions, so the partition's stitched
# netlist and chain report are simulated with it.
SCAN_BLOCK_OUT ?= $(if $(BLOCK_LEVEL),build/flow/$(BLOCK_LEVEL))
SCAN_BLOCK_ARGS = $(if $(SCAN_BLOCK_OUT),--block-netlist $(SCAN_BLOCK_OUT)/5_scan.v \
                  --block-chains $(SCAN_BLOCK_OUT)/reports/5_scan_chains.rpt)

scan-sim: $(OUT)/5_scan.odb
	$(call STAGE_RUN,5_scan_sim) $(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(OUT)/5_scan.v --chains $(REPORTS)/5_scan_chains.rpt $(SCAN_BLOCK_ARGS) \
	  --work $(OUT)/scan_sim --threads $(THREADS) 2>&1 | tee $(LOGS)/5_scan_sim.log

# Any OpenROAD script with the level's settings, for reports and probes
.PHONY: openroad-script
openroad-script:
	$(OPENROAD) -no_init -exit $(SCRIPT)

# ------------------------------------------------------------------------------
# Stages by level name
# ------------------------------------------------------------------------------

STAGES = grade synth floorplan pdn place abstract image congestion clean
$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))):
	$(LEVEL_MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# ------------------------------------------------------------------------------
# Both levels through placement, with their pictures
# ------------------------------------------------------------------------------

.PHONY: flow
flow:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path place image abstract
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl place image

# ------------------------------------------------------------------------------
# Sign-off: both levels to GDS, the command and the own checks
# ------------------------------------------------------------------------------

# The partition is routed and its views are written before the top starts.
# Every check runs even when an earlier one fails, and the target fails if
# any did.
SIGNOFF_THREADS ?= 8

.PHONY: signoff layouts own-checks trunks
signoff:
	mkdir -p build
	/usr/bin/time -f '%e s wall' -o build/signoff_wall.txt $(MAKE) --no-print-directory signoff-steps
	@echo "make signoff: $$(cat build/signoff_wall.txt)"

layouts:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path THREADS=$(SIGNOFF_THREADS) gds views
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl THREADS=$(SIGNOFF_THREADS) PARTITION_STAGE=views gds

# The partition's sign-off and its antenna count run while the top is laid
# out, and the top's count runs beside the top's sign-off; their logs go to
# build/ and are printed when they end. The top's sign-off waits for the
# partition's, since its levels check reads the partition's run.
.PHONY: signoff-steps
signoff-steps:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path THREADS=$(SIGNOFF_THREADS) gds views
	status=0; \
	signoff run signoff/tdl_path.toml -j $(SIGNOFF_JOBS) --record > build/signoff_tdl_path.log 2>&1 & \
	partition=$$!; \
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path ANTENNA_THREADS=2 antenna-strict > build/antenna_tdl_path.log 2>&1 & \
	partition_count=$$!; \
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl THREADS=$(SIGNOFF_THREADS) PARTITION_STAGE=views gds || status=1; \
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl antenna-strict > build/antenna_moose_tdl.log 2>&1 & \
	top_count=$$!; \
	wait $$partition || status=1; \
	cat build/signoff_tdl_path.log; \
	signoff run signoff/moose_tdl.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	for count in $$partition_count:tdl_path $$top_count:moose_tdl; do \
	  wait $${count%%:*} || status=1; \
	  tail -n 20 build/antenna_$${count#*:}.log; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Each own check is a prerequisite of its own, so that under make -k a
# check that fails does not keep the others from running.
own-checks: test-four-state trunks flat-timing flat-clock utilization test-checks \
            own-scan-sim own-handoff

.PHONY: own-scan-sim own-handoff
own-scan-sim:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path THREADS=4 scan-sim
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl THREADS=4 PARTITION_STAGE=views scan-sim

own-handoff:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path handoff abstract-check test-abstract-check
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl handoff

# Trunk segments of every clock tree of each level (flow/checks.mk,
# trunk-report), with the global router's dropped rules. Both levels are
# reported even when the first fails.
trunks:
	status=0; \
	for level in $(LEVELS); do \
	  $(LEVEL_MAKE) --no-print-directory LEVEL=$$level trunk-report || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Checksums of every stage output of both levels, for comparing two runs of
# one commit: python3 scripts/stage_sums.py compare FIRST SECOND
# ------------------------------------------------------------------------------

stage-sums:
	$(PYTHON) scripts/stage_sums.py write build > build/stage_sums.txt
	@echo "stage sums written to build/stage_sums.txt"

# ------------------------------------------------------------------------------
# Continuous integration: the partition through global placement
# ------------------------------------------------------------------------------

# A make of the other level inherits none of this level's settings through
# LEVEL_MAKE; a plain make, the bad input, must be seen to pass them on.
.PHONY: test-level-env level-env-show
test-level-env:
	@$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl level-env-show | grep -qx 'ROUTED_BALANCE_WINDOW= ECO_MOUTH='
	@echo "level settings: none inherited through LEVEL_MAKE"
	@seen=$$($(MAKE) --no-print-directory LEVEL=moose_tdl level-env-show) && test -n "$$seen" \
	  && ! echo "$$seen" | grep -qx 'ROUTED_BALANCE_WINDOW= ECO_MOUTH='
	@echo "level settings: a plain make passes them on, as the check must see"

level-env-show:
	@echo "ROUTED_BALANCE_WINDOW=$$ROUTED_BALANCE_WINDOW ECO_MOUTH=$$ECO_MOUTH"

.PHONY: ci-place
ci-place:
	/usr/bin/time -f 'ci-place: %e s wall' $(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path place

# ------------------------------------------------------------------------------
# Tests: the command that CI runs
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4
CI_OUT        = build/signoff/ci
CI_THREADS   ?= 6

.PHONY: test-stage-sums stage-sums
.PHONY: test test-model test-grade test-four-state test-bench test-flow test-early test-floorplan test-scan test-pins
.PHONY: test-taps test-taps-2 test-taps-3 test-taps-fault-2 test-taps-fault-3
.PHONY: test-bench-tdl_path test-bench-moose_tdl

test:
	$(MAKE) --no-print-directory test-model test-grade test-four-state test-level-env test-antenna-strict test-stage-sums
	$(MAKE) --no-print-directory -j 3 test-bench-tdl_path test-bench-moose_tdl test-flow
	$(MAKE) --no-print-directory -j 3 test-early test-floorplan test-scan test-pins
	$(MAKE) --no-print-directory -j 4 test-taps

test-model:
	$(PYTHON) -m pytest -q model

# The grade script must refuse a malformed view
test-grade: $(GRADE_LIBS)
	! $(PYTHON) $(GRADE_SCRIPT) --out build/grade_refused tests/cases/grade_malformed.lib
	@echo "grade script refused the malformed view, as it must"

# Two write times aside, equal stage outputs must compare as identical, and
# a copy with one byte of geometry, one SPEF line or one file changed must not
test-stage-sums:
	$(PYTHON) tests/stage_sums_cases.py build/stage_sums_cases

# No control output of the top may be unknown after either reset
test-four-state:
	bash scripts/four_state.sh

test-bench: test-bench-tdl_path test-bench-moose_tdl

test-bench-tdl_path test-bench-moose_tdl:
	signoff run signoff/$(@:test-bench-%=%).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$(@:test-bench-%=%)-function

# The partition through placement, its views, then the top through placement
test-flow:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path THREADS=$(CI_THREADS) scan abstract
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl THREADS=$(CI_THREADS) PARTITION_STAGE=abstract scan

test-early:
	signoff run signoff/tdl_path.toml --early build/flow/tdl_path/5_scan.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/tdl_path-early
	signoff run signoff/moose_tdl.toml --early build/flow/moose_tdl/5_scan.odb -D partition_views=5_abstract -j $(SIGNOFF_JOBS) --out $(CI_OUT)/moose_tdl-early

# The top's bench with the four paths at TAPS 2 and at TAPS 3, the accepted
# lengths other than the design's, and the same with the filter's width fault
# built in, which a run must catch
test-taps: test-taps-2 test-taps-3 test-taps-fault-2 test-taps-fault-3

test-taps-2 test-taps-3:
	$(PYTHON) scripts/taps_bench.py --taps $(@:test-taps-%=%) --threads 2 --out build/taps_bench/$(@:test-taps-%=%)

test-taps-fault-2 test-taps-fault-3:
	$(PYTHON) scripts/taps_bench.py --taps $(@:test-taps-fault-%=%) --fault fir_width --threads 2 --out build/taps_bench/fault-$(@:test-taps-fault-%=%)

# Every chain of both levels shifts its patterns through unchanged
test-scan:
	$(LEVEL_MAKE) --no-print-directory LEVEL=tdl_path THREADS=4 scan-sim
	$(LEVEL_MAKE) --no-print-directory LEVEL=moose_tdl THREADS=4 PARTITION_STAGE=abstract scan-sim

# The pins of each stitched level must match its pin table, and a table with
# one pin moved, one pin left out or one order swapped must fail
test-pins:
	for level in $(LEVELS); do \
	  table=pins/$$level.pins; db=build/flow/$$level/5_scan.odb; work=build/flow/$$level/pins_damaged; \
	  $(OPENROAD) -python -exit scripts/pin_table.py $$db --check $$table || exit 1; \
	  first=$$(awk '!/^#/ && NF == 7 { print $$1; exit }' $$table); \
	  awk -v pin=$$first '$$1 == pin { $$5 = $$5 + 1 } { print }' $$table > $$work.moved; \
	  awk -v pin=$$first '$$1 != pin' $$table > $$work.missing; \
	  awk -v pin=$$first '$$1 == pin { $$4 = $$4 + 1 } { print }' $$table > $$work.order; \
	  for case in moved missing order; do \
	    if $(OPENROAD) -python -exit scripts/pin_table.py $$db --check $$work.$$case > $$work.$$case.log; then \
	      echo "pin_table.py passed the $$case table of $$level"; exit 1; fi; \
	  done; \
	done
	@echo "pin tables matched both levels and every damaged table failed"

# Each level must pass, every damaged copy must fail and the partition's
# lean and full copies must pass. The check must also fail without a halo
# setting and agree with scripts/utilization.py, whose own verdict is against
# the routed target and is not used. The 10 um halos overlap between the banks.
test-floorplan:
	for level in $(LEVELS); do \
	  case $$level in \
	    tdl_path) bad="orientation sparse dense"; good="lean full" ;; \
	    *) bad=keepout; good= ;; \
	  esac; \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py $$level build/flow/$$level/5_scan.odb flow/$$level.mk || exit 1; \
	  for case in $$bad $$good; do \
	    copy=build/flow/$$level/floorplan_$$case.odb; \
	    $(OPENROAD) -python -exit tests/damage_floorplan.py $$level $$case build/flow/$$level/5_scan.odb $$copy flow/$$level.mk || exit 1; \
	    if $(OPENROAD) -python -exit scripts/check_floorplan.py $$level $$copy flow/$$level.mk; then verdict=PASS; else verdict=FAIL; fi; \
	    case " $$good " in *" $$case "*) want=PASS ;; *) want=FAIL ;; esac; \
	    [ $$verdict = $$want ] || { echo "check_floorplan.py gave $$verdict on the $$case copy of $$level"; exit 1; }; \
	  done; \
	done
	grep -v MACRO_HALO flow/tdl_path.mk > build/flow/tdl_path/halo_unset.mk
	! $(OPENROAD) -python -exit scripts/check_floorplan.py tdl_path build/flow/tdl_path/5_scan.odb build/flow/tdl_path/halo_unset.mk
	sed 's/^\(export *MACRO_HALO *=\).*/\1 10/' flow/tdl_path.mk > build/flow/tdl_path/halo_10.mk
	for settings in flow/tdl_path.mk build/flow/tdl_path/halo_10.mk; do \
	  rm -f build/flow/tdl_path/placed_utilization.txt; \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py tdl_path build/flow/tdl_path/5_scan.odb $$settings \
	    > build/flow/tdl_path/floorplan_check.txt || true; \
	  $(OPENROAD) -python -exit scripts/utilization.py build/flow/tdl_path/5_scan.odb $$settings \
	    build/flow/tdl_path/placed_utilization.txt > /dev/null || true; \
	  figure=$$(sed -n '1s/^[A-Z]*  utilization \([0-9.]*%\).*/\1/p' build/flow/tdl_path/placed_utilization.txt 2> /dev/null || true); \
	  grep "^[A-Z]*  utilization  *$$figure of" build/flow/tdl_path/floorplan_check.txt \
	    || { echo "check_floorplan.py and utilization.py disagree with $$settings ($${figure:-no figure})"; exit 1; }; \
	done
	@echo "floorplan checks passed both levels and every lean or full copy, and failed every damaged copy"

include flow/handoff.mk
