# ==============================================================================
# checks.mk : flat timing, clock tree and utilization checks
# ==============================================================================

STA ?= sta

# Netlists and parasitics are those that the sign-off runs of both levels
# wrote, so the flat checks time exactly what was signed off.
CHECKS_OUT       ?= build/flow/checks
CHECKS_TOP_RUN   ?= build/signoff/moose_tdl
CHECKS_BLOCK_RUN ?= build/signoff/tdl_path
CHECKS_BLOCK_ODB ?= build/flow/tdl_path/9_final.odb
CHECKS_TOP_ODB   ?= build/flow/moose_tdl/9_final.odb
# The top's clock ports, as its level file names them
CHECKS_TOP_PORTS  = $(shell sed -n -E 's/^export[[:space:]]+CLOCK_PORTS[[:space:]]*=[[:space:]]*//p' flow/moose_tdl.mk)
CHECKS_JOBS      ?= 2

FLAT_DIR          = $(CHECKS_OUT)/flat
FLAT_TOP_NETLIST  = $(CHECKS_TOP_RUN)/layout/final.v
FLAT_BLOCK_NETLIST = $(CHECKS_BLOCK_RUN)/layout/final.v
FLAT_INSTANCES    = u_path0 u_path1 u_path2 u_path3
FLAT_SRAM_MASTER  = RM_IHPSG13_2P_512x32_c2_bm_bist
FLAT_SRAM_PINS    = 32
# Set to none only to time a netlist that has no SPEF yet
FLAT_PARASITICS  ?= spef

FLAT_LIBS_slow_1p08V_125C_aged = $(STD_LIB_SLOW) $(SRAM_LIB_SLOW)
FLAT_LIBS_fast_1p32V_m40C      = $(STD_LIB_FAST) $(SRAM_LIB_FAST)

# Limits from the specification
CLOCK_SKEW_MAX_NS      = 0.7
CLOCK_INSERTION_MAX_NS = 5.1
UTILIZATION_TARGET     = 52

# The partition outline is sized from the measured cell area at this target,
# so a figure more than this many points off it means the outline was not
# resized after a change of area.
UTILIZATION_TOLERANCE  = 2

.PHONY: flat-timing flat-clock utilization test-checks trunk-report

# ------------------------------------------------------------------------------
# Clock trunks of the level's routed database: every tree of CLOCK_PORTS
# ------------------------------------------------------------------------------

TRUNK_REPORT = $(OPENROAD) -python -exit scripts/trunk_report.py
TRUNK_PORTS  = $(addprefix --port ,$(CLOCK_PORTS))

trunk-report:
	test -n "$(CLOCK_PORTS)" || { echo "trunk-report: the level names no clock port"; exit 1; }
	$(TRUNK_REPORT) $(OUT)/9_final.odb $(TRUNK_PORTS) --route-log $(LOGS)/7_global_route.log \
	  | tee $(REPORTS)/9_final_trunks.rpt

# ------------------------------------------------------------------------------
# Flat sessions: one per mode and corner
# ------------------------------------------------------------------------------

flat_spefs = $(if $(filter none,$(FLAT_PARASITICS)),,$(CHECKS_TOP_RUN)/parasitics/$(1).spef $(CHECKS_BLOCK_RUN)/parasitics/$(1).spef)

# Settings of one session: mode, corner, analysis, output name, top SPEF,
# partition SPEF and, for the bad-input cases, another partition netlist
flat_env = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ANALYSIS=$(3) \
  FLAT_TOP=moose_tdl FLAT_BLOCK=tdl_path FLAT_BLOCK_INSTANCES="$(FLAT_INSTANCES)" \
  FLAT_SRAM_MASTER=$(FLAT_SRAM_MASTER) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(or $(7),$(FLAT_BLOCK_NETLIST)) \
  FLAT_TOP_SPEF=$(5) FLAT_BLOCK_SPEF=$(6) FLAT_PARASITICS=$(if $(5),spef,none) \
  FLAT_SDC=constraints/moose_tdl.$(1).sdc FLAT_TOP_REFERENCE_SDC=$(CHECKS_TOP_RUN)/timing/$(1)/$(2)/effective.sdc \
  FLAT_REPORT=$(4).rpt FLAT_FIGURES=$(4).figures

flat_run = $(call flat_env,$(1),$(2),$(3),$(4),$(5),$(6)) $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl > $(4).log 2>&1

define flat_session
$(FLAT_DIR)/$(1)_$(2)_$(3).figures: $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(call flat_spefs,$(2)) \
    $(FLAT_LIBS_$(2)) scripts/flat_sta.tcl constraints/moose_tdl.$(1).sdc
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/$(1)_$(2)_$(3).rpt
	@$$(call flat_run,$(1),$(2),$(3),$(FLAT_DIR)/$(1)_$(2)_$(3),$$(word 1,$$(call flat_spefs,$(2))),$$(word 2,$$(call flat_spefs,$(2)))) \
	  || { grep -v '^Warning' $(FLAT_DIR)/$(1)_$(2)_$(3).log | tail -n 5; exit 1; }
	@tail -n 1 $(FLAT_DIR)/$(1)_$(2)_$(3).log
endef

FLAT_SESSIONS = func_slow_1p08V_125C_aged_setup shift_slow_1p08V_125C_aged_setup \
                func_fast_1p32V_m40C_hold shift_fast_1p32V_m40C_hold

$(eval $(call flat_session,func,slow_1p08V_125C_aged,setup))
$(eval $(call flat_session,shift,slow_1p08V_125C_aged,setup))
$(eval $(call flat_session,func,fast_1p32V_m40C,hold))
$(eval $(call flat_session,shift,fast_1p32V_m40C,hold))

FLAT_TIMING_FIGURES = $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.figures)
FLAT_CLOCK_FIGURES  = $(FLAT_DIR)/func_slow_1p08V_125C_aged_setup.figures $(FLAT_DIR)/func_fast_1p32V_m40C_hold.figures

# ------------------------------------------------------------------------------
# Flat timing, clock skew and insertion
# ------------------------------------------------------------------------------

flat-timing:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(CHECKS_JOBS) $(FLAT_TIMING_FIGURES)
	$(PYTHON) scripts/flat_report.py timing $(FLAT_TIMING_FIGURES) --summary $(CHECKS_OUT)/flat_timing.txt

FLAT_CLOCK_JUDGE = $(PYTHON) scripts/flat_report.py clock --clock clk --information pclk \
  --instances $(FLAT_INSTANCES) --sram-pins $(FLAT_SRAM_PINS) \
  --skew-max $(CLOCK_SKEW_MAX_NS) --insertion-max $(CLOCK_INSERTION_MAX_NS)

flat-clock:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(CHECKS_JOBS) $(FLAT_CLOCK_FIGURES)
	$(FLAT_CLOCK_JUDGE) $(FLAT_CLOCK_FIGURES) --summary $(CHECKS_OUT)/flat_clock.txt

# ------------------------------------------------------------------------------
# Partition utilization
# ------------------------------------------------------------------------------

UTILIZATION_ARGS = --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

utilization:
	mkdir -p $(CHECKS_OUT)
	$(OPENROAD) -python -exit scripts/utilization.py $(CHECKS_BLOCK_ODB) flow/tdl_path.mk \
	  $(CHECKS_OUT)/utilization.txt $(UTILIZATION_ARGS) 2>&1 | grep -v 'swig/python detected a memory leak'

# ------------------------------------------------------------------------------
# Bad inputs: each case must fail
# ------------------------------------------------------------------------------

CHECKS_TESTS = $(CHECKS_OUT)/tests
TEST_CORNER  = slow_1p08V_125C_aged
TEST_SPEFS   = $(call flat_spefs,$(TEST_CORNER))

# Runs the command in $(2) and fails unless it fails with a line matching $(3)
expect_failure = if $(2) > $(CHECKS_TESTS)/$(1).log 2>&1; then \
    echo "$(1): passed a bad input"; exit 1; \
  elif ! grep -q -E '$(3)' $(CHECKS_TESTS)/$(1).log; then \
    echo "$(1): failed without the expected message"; tail -n 5 $(CHECKS_TESTS)/$(1).log; exit 1; \
  else \
    echo "$(1): failed as it must ($$(grep -m 1 -E '$(3)' $(CHECKS_TESTS)/$(1).log))"; \
  fi

# The judges must pass the clean figures first, or a judge that fails
# everything would pass this target.
# The inputs are checked here rather than named as prerequisites, so that
# this target never starts a stage of the flow.
test-checks:
	for file in $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(TEST_SPEFS) $(CHECKS_BLOCK_ODB) $(CHECKS_TOP_ODB); do \
	  test -s $$file || { echo "test-checks: missing $$file"; exit 1; }; \
	done
	rm -rf $(CHECKS_TESTS)
	mkdir -p $(CHECKS_TESTS)
	sed -E 's/^module tdl_path /module tdl_path_renamed /' $(FLAT_BLOCK_NETLIST) > $(CHECKS_TESTS)/unlinked.v
	@$(call expect_failure,unlinked_partition,\
	  $(call flat_env,func,$(TEST_CORNER),setup,$(CHECKS_TESTS)/unlinked_partition,$(word 1,$(TEST_SPEFS)),$(word 2,$(TEST_SPEFS)),$(CHECKS_TESTS)/unlinked.v) \
	  $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl,unlinked instances)
	@$(call expect_failure,missing_spef,\
	  $(call flat_env,func,$(TEST_CORNER),setup,$(CHECKS_TESTS)/missing_spef,$(CHECKS_TESTS)/absent.spef,$(word 2,$(TEST_SPEFS))) \
	  $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl,missing or empty file)
	$(PYTHON) tests/flat/drop_spef_nets.py $(word 2,$(TEST_SPEFS)) $(CHECKS_TESTS)/clock_dropped.spef --nets 'clknet_'
	@$(call expect_failure,partial_spef,\
	  $(call flat_env,func,$(TEST_CORNER),setup,$(CHECKS_TESTS)/partial_spef,$(word 1,$(TEST_SPEFS)),$(CHECKS_TESTS)/clock_dropped.spef) \
	  $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl,drivers without full parasitics)
	$(FLAT_CLOCK_JUDGE) tests/cases/flat/clean/func_slow_1p08V_125C_aged_setup.figures --summary $(CHECKS_TESTS)/clean_clock.txt
	$(PYTHON) scripts/flat_report.py timing tests/cases/flat/clean/func_slow_1p08V_125C_aged_setup.figures \
	  --summary $(CHECKS_TESTS)/clean_timing.txt
	@$(call expect_failure,empty_clock_pins,\
	  $(FLAT_CLOCK_JUDGE) tests/cases/flat/empty_clock/func_slow_1p08V_125C_aged_setup.figures \
	    --summary $(CHECKS_TESTS)/empty_clock_pins.txt,empty pin list)
	@$(call expect_failure,late_clock,\
	  $(FLAT_CLOCK_JUDGE) tests/cases/flat/late_clock/func_slow_1p08V_125C_aged_setup.figures \
	    --summary $(CHECKS_TESTS)/late_clock.txt,^FAIL  flat clock clk)
	@$(call expect_failure,wide_skew,\
	  $(FLAT_CLOCK_JUDGE) tests/cases/flat/wide_skew/func_slow_1p08V_125C_aged_setup.figures \
	    --summary $(CHECKS_TESTS)/wide_skew.txt,^FAIL  flat clock clk)
	@$(call expect_failure,negative_slack,\
	  $(PYTHON) scripts/flat_report.py timing tests/cases/flat/negative_slack/func_slow_1p08V_125C_aged_setup.figures \
	    --summary $(CHECKS_TESTS)/negative_slack.txt,^FAIL  flat setup)
	@$(call expect_failure,not_a_number,\
	  $(PYTHON) scripts/flat_report.py timing tests/cases/flat/not_a_number/func_fast_1p32V_m40C_hold.figures \
	    --summary $(CHECKS_TESTS)/not_a_number.txt,is not a number|: nan)
	@$(call expect_failure,utilization_missed,\
	  $(OPENROAD) -python -exit scripts/utilization.py $(CHECKS_BLOCK_ODB) flow/tdl_path.mk \
	    $(CHECKS_TESTS)/utilization_missed.txt --target 20 --tolerance 1,^FAIL  utilization)
	@$(call expect_failure,utilization_no_database,\
	  $(OPENROAD) -python -exit scripts/utilization.py $(CHECKS_TESTS)/absent.odb flow/tdl_path.mk \
	    $(CHECKS_TESTS)/utilization_no_database.txt $(UTILIZATION_ARGS),no database)
	test "$(CHECKS_TOP_PORTS)" = "clk pclk" || { echo "test-checks: the top's clock ports read as '$(CHECKS_TOP_PORTS)'"; exit 1; }
	$(TRUNK_REPORT) $(CHECKS_TOP_ODB) $(addprefix --port ,$(CHECKS_TOP_PORTS)) > $(CHECKS_TESTS)/trunks_clean.log 2>&1 || true
	grep -E '^port (clk|pclk): ' $(CHECKS_TESTS)/trunks_clean.log > $(CHECKS_TESTS)/trunks_clean.counts \
	  || { tail -n 5 $(CHECKS_TESTS)/trunks_clean.log; echo "test-checks: the trunk check gave no count on the routed top"; exit 1; }
	grep -q -E '^port pclk: [1-9][0-9]* trunk nets, 0 with exceptions' $(CHECKS_TESTS)/trunks_clean.counts \
	  || { cat $(CHECKS_TESTS)/trunks_clean.counts; echo "test-checks: the routed top's pclk tree must be clean to be damaged"; exit 1; }
	for damage in metal3 width; do \
	  $(OPENROAD) -python -exit tests/trunks/damage_trunk.py $(CHECKS_TOP_ODB) $(CHECKS_TESTS)/pclk_$$damage.odb \
	    --port pclk --damage $$damage | tee $(CHECKS_TESTS)/pclk_$$damage.damage; \
	  grep -q '^damaged ' $(CHECKS_TESTS)/pclk_$$damage.damage; \
	done
	@$(call expect_failure,pclk_trunk_metal3,\
	  $(TRUNK_REPORT) $(CHECKS_TESTS)/pclk_metal3.odb $(addprefix --port ,$(CHECKS_TOP_PORTS)),um on Metal3 away from its pins)
	@$(call expect_failure,pclk_trunk_width,\
	  $(TRUNK_REPORT) $(CHECKS_TESTS)/pclk_width.odb $(addprefix --port ,$(CHECKS_TOP_PORTS)),Metal[45] wire 0.[0-9]+ um wide)
	clean_clk=$$(grep '^port clk: ' $(CHECKS_TESTS)/trunks_clean.counts); \
	clean_pclk=$$(grep '^port pclk: ' $(CHECKS_TESTS)/trunks_clean.counts); \
	for damage in metal3 width; do \
	  grep -q -x -F "$$clean_clk" $(CHECKS_TESTS)/pclk_trunk_$$damage.log \
	    || { echo "pclk_trunk_$$damage: the clk tree's count changed"; exit 1; }; \
	  grep -q -x -F "$${clean_pclk%, 0 with exceptions}, 1 with exceptions" $(CHECKS_TESTS)/pclk_trunk_$$damage.log \
	    || { echo "pclk_trunk_$$damage: the exception is not in the pclk tree"; exit 1; }; \
	  net=$$(sed -n -E 's/^damaged (\S+) below pclk:.*/\1/p' $(CHECKS_TESTS)/pclk_$$damage.damage); \
	  case $$damage in metal3) verdict='um on Metal3 away from its pins' ;; width) verdict='Metal[45] wire 0\.[0-9]+ um wide' ;; esac; \
	  grep -E "^ *[0-9]+  $$net .*$$verdict" $(CHECKS_TESTS)/pclk_trunk_$$damage.log \
	    || { echo "pclk_trunk_$$damage: the damaged net $$net is not flagged"; exit 1; }; \
	done
	rm -f $(CHECKS_TESTS)/pclk_*.odb
	@echo "every bad input to the flat, utilization and trunk checks failed"

# ------------------------------------------------------------------------------
# Antenna ratios counted layer by layer on the GDS
# ------------------------------------------------------------------------------

# A stricter run-time copy of the kit's antenna deck (scripts/antenna_strict.py
# says how it differs) on the level's GDS, partitions and SRAMs included at
# the top. make signoff runs it at both levels beside the sign-off runs.
ANTENNA_STRICT  = $(PYTHON) scripts/antenna_strict.py
ANTENNA_THREADS ?= 4
ANTENNA_TESTS   = $(CHECKS_OUT)/antenna_strict/tests

.PHONY: antenna-strict test-antenna-strict
antenna-strict:
	$(ANTENNA_STRICT) --gds $(OUT)/9_final.gds --top $(LEVEL) --work $(CHECKS_OUT)/antenna_strict/$(LEVEL) \
	  --threads $(ANTENNA_THREADS)

# One gate under 300 um of Metal3 must fail bare and with its diffusion
# joined only through Metal4, and pass with the diffusion joined on Metal1
# or under 5 um of Metal3. The antenna stage's reader of the count must then
# read the bare and joined reports and fail on each damaged copy of the bare
# one.
test-antenna-strict:
	rm -rf $(ANTENNA_TESTS)
	mkdir -p $(ANTENNA_TESTS)
	for case in bare:300:none bridged:300:metal4 joined:300:metal1 short:5:none; do \
	  IFS=: read name length join <<< "$$case"; \
	  $(PYTHON_EXE) tests/antenna/gate_gds.py $(ANTENNA_TESTS)/$$name.gds --metal3-length $$length --diode-join $$join \
	    > /dev/null || exit 1; \
	  if $(ANTENNA_STRICT) --gds $(ANTENNA_TESTS)/$$name.gds --top antenna_case --work $(ANTENNA_TESTS)/$$name \
	    --threads 2 > $(ANTENNA_TESTS)/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  case $$name in joined|short) want=PASS ;; *) want=FAIL ;; esac; \
	  grep -q "^$$want  antenna-strict" $(ANTENNA_TESTS)/$$name.log \
	    || { echo "antenna check gave $$verdict on the $$name case"; tail -n 3 $(ANTENNA_TESTS)/$$name.log; exit 1; }; \
	  echo "antenna check: $$want on the $$name case, as it must"; \
	done
	for case in bare joined; do \
	  $(PYTHON_EXE) scripts/antenna_gates.py --work $(ANTENNA_TESTS)/$$case > $(ANTENNA_TESTS)/$$case.gates.log 2>&1 \
	    || { echo "antenna report reader failed the $$case report"; tail -n 3 $(ANTENNA_TESTS)/$$case.gates.log; exit 1; }; \
	done
	for damage in shape ratio category count truncated; do \
	  $(PYTHON) tests/antenna/damage_report.py $$damage $(ANTENNA_TESTS)/bare $(ANTENNA_TESTS)/damaged_$$damage || exit 1; \
	  if $(PYTHON_EXE) scripts/antenna_gates.py --work $(ANTENNA_TESTS)/damaged_$$damage \
	    > $(ANTENNA_TESTS)/damaged_$$damage.log 2>&1; then \
	    echo "antenna report reader passed the $$damage damage"; exit 1; \
	  fi; \
	  grep -q '^ANTENNA-GATES-ERROR' $(ANTENNA_TESTS)/damaged_$$damage.log \
	    || { echo "antenna report reader failed the $$damage damage without its message"; exit 1; }; \
	  echo "antenna report reader: fails the $$damage damage, as it must ($$(cut -c 1-100 $(ANTENNA_TESTS)/damaged_$$damage.log | tail -n 1))"; \
	done
