# ==============================================================================
# handoff.mk : integration views of the routed level and their check
# ==============================================================================

HANDOFF_DIR      = build/handoff/$(LEVEL)
HANDOFF_WORK     = build/handoff/work/$(LEVEL)
HANDOFF_CORNERS  = slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES    = func shift
HANDOFF_THREADS ?= 4
HANDOFF_INPUTS   = $(OUT)/9_final.odb $(OUT)/9_final.gds $(OUT)/9_final.v \
                   $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN_NAME).$(mode).sdc)

.PHONY: handoff abstract-check test-abstract-check

handoff abstract-check test-abstract-check: THREADS = $(HANDOFF_THREADS)

# The top is timed on the routed partition's views, as at sign-off
handoff: PARTITION_STAGE = views

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The inputs are checked here rather than named as prerequisites, so that
# this target never starts a stage of the flow. Each corner is written in a
# session of its own, because a session with several corners gives every
# model the slow corner's delays.
handoff:
	for file in $(HANDOFF_INPUTS) $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_TYP) $(BLOCK_LIBS_FAST); do \
	  test -s $$file || { echo "handoff: missing $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	for corner in $(HANDOFF_CORNERS); do \
	  env CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(OPENROAD) -no_init -exit flow/handoff.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
	  tail -n 1 $(HANDOFF_WORK)/$$corner.log; \
	done

# Antenna figures of each signal pin, counted on the routed database. At the
# top they include the partition pins' own figures from the partition LEF.
	$(OPENROAD) -python -exit scripts/lef_antenna.py $(OUT)/9_final.odb --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --macro-lefs "$(MACRO_LEFS) $(BLOCK_LEFS)" > $(HANDOFF_WORK)/antenna.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/antenna.log; exit 1; }
	grep '^lef_antenna' $(HANDOFF_WORK)/antenna.log
	cp $(OUT)/9_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	for mode in $(HANDOFF_MODES); do \
	  cp constraints/$(DESIGN_NAME).$$mode.sdc $(HANDOFF_DIR)/$(DESIGN_NAME).$$mode.sdc; \
	done

# The pin order: the level's pin table, checked against the final database
# and copied, marked as generated
	$(OPENROAD) -python -exit scripts/pin_table.py $(OUT)/9_final.odb --check $(PIN_TABLE) \
	  --copy $(HANDOFF_DIR)/$(DESIGN_NAME).pins

# The clock trunk report: every trunk of every tree of CLOCK_PORTS with its
# rule and routed layers (flow/checks.mk, trunk-report, is the same check)
	$(TRUNK_REPORT) $(OUT)/9_final.odb $(TRUNK_PORTS) --route-log $(LOGS)/7_global_route.log \
	  > $(HANDOFF_DIR)/$(DESIGN_NAME)_trunks.rpt \
	  || { tail -n 5 $(HANDOFF_DIR)/$(DESIGN_NAME)_trunks.rpt; echo "handoff: a clock trunk breaks the trunk rule"; exit 1; }
	grep -E '^port |trunk nets' $(HANDOFF_DIR)/$(DESIGN_NAME)_trunks.rpt

# The netlist written from the database must be the flow's own, or the
# database and the netlist come from different runs.
	cmp -s $(HANDOFF_DIR)/$(DESIGN_NAME).v $(OUT)/9_final.v \
	  || { echo "handoff: the netlist of $(OUT)/9_final.odb differs from $(OUT)/9_final.v"; exit 1; }

# Manifest: every file with its corner or mode and the commit of the sources.
# A tree with changes against that commit is marked dirty.
	commit=$$(git rev-parse --short HEAD); \
	[ -z "$$(git status --porcelain)" ] || commit=$$commit-dirty; \
	row() { echo "$$1,$$2,$$3,$$4,$$(sha256sum $(HANDOFF_DIR)/$$1 | cut -d ' ' -f 1),$$commit"; }; \
	{ echo "file,view,corner,mode,sha256,commit"; \
	  row $(DESIGN_NAME).gds "layout with fill" - -; \
	  row $(DESIGN_NAME).lef abstract - -; \
	  row $(DESIGN_NAME).v "netlist" - -; \
	  row $(DESIGN_NAME)_pg.v "netlist with supply pins" - -; \
	  row $(DESIGN_NAME).pins "pin order" - -; \
	  row $(DESIGN_NAME)_trunks.rpt "clock trunk report" - -; \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow*) rc="max RC" ;; fast*) rc="min RC" ;; *) rc="typical RC" ;; esac; \
	    row $(DESIGN_NAME)_$$corner.lib "timing model" $$corner func; \
	    row $(DESIGN_NAME)_$$corner.spef "parasitics $$rc" $$corner -; \
	  done; \
	  for mode in $(HANDOFF_MODES); do row $(DESIGN_NAME).$$mode.sdc constraints - $$mode; done; \
	} > $(HANDOFF_DIR)/manifest.csv
	listed=$$(($$(wc -l < $(HANDOFF_DIR)/manifest.csv) - 1)); \
	present=$$(ls $(HANDOFF_DIR) | grep -v -x manifest.csv | wc -l); \
	[ $$listed -eq $$present ] || { echo "handoff: $$present files, $$listed listed"; exit 1; }
	cat $(HANDOFF_DIR)/manifest.csv

# ------------------------------------------------------------------------------
# Abstract check of the partition
# ------------------------------------------------------------------------------

ABSTRACT_ODB   = build/flow/tdl_path/9_final.odb
ABSTRACT_VIEWS = build/handoff/tdl_path
ABSTRACT_WORK  = build/handoff/work/tdl_path
ABSTRACT_TESTS = $(ABSTRACT_WORK)/tests
ABSTRACT_CHECK = $(PYTHON) scripts/abstract_check.py --design tdl_path --odb $(ABSTRACT_ODB) \
  --model-sdc $(ABSTRACT_WORK)/tdl_path_model.sdc --macro-lefs "$(MACRO_LEFS)" --openroad $(OPENROAD) --sta $(STA)

abstract-check:
	test $(LEVEL) = tdl_path || { echo "abstract-check: the check covers the partition (LEVEL=tdl_path)"; exit 1; }
	$(ABSTRACT_CHECK) --views $(ABSTRACT_VIEWS) --work $(ABSTRACT_WORK)/check | tee $(ABSTRACT_WORK)/abstract_check.txt

# The clean views must pass at the slow corner first, or a check that fails
# everything would pass this target. Each damaged copy must then fail on the
# item that was damaged.
test-abstract-check:
	test $(LEVEL) = tdl_path || { echo "test-abstract-check: the check covers the partition (LEVEL=tdl_path)"; exit 1; }
	rm -rf $(ABSTRACT_TESTS)
	mkdir -p $(ABSTRACT_TESTS)
	$(ABSTRACT_CHECK) --views $(ABSTRACT_VIEWS) --work $(ABSTRACT_TESTS)/clean \
	  --corners slow_1p08V_125C_aged > $(ABSTRACT_TESTS)/clean.log 2>&1 \
	  || { tail -n 5 $(ABSTRACT_TESTS)/clean.log; echo "test-abstract-check: the clean views failed"; exit 1; }
	for case in arc setup latency pin antenna; do \
	  case $$case in \
	    arc)     item="clock-to-output"     only=timing ;; \
	    setup)   item="setup at inputs"     only=timing ;; \
	    latency) item="clock latency"       only=timing ;; \
	    pin)     item="lef pin layers"      only=lef ;; \
	    antenna) item="lef antenna figures" only=lef ;; \
	  esac; \
	  $(PYTHON) tests/damage_abstract.py $$case $(ABSTRACT_VIEWS) $(ABSTRACT_TESTS)/$$case || exit 1; \
	  if $(ABSTRACT_CHECK) --views $(ABSTRACT_TESTS)/$$case --work $(ABSTRACT_TESTS)/$$case.work \
	      --corners slow_1p08V_125C_aged --only $$only > $(ABSTRACT_TESTS)/$$case.log 2>&1; then \
	    echo "test-abstract-check: the $$case copy passed"; exit 1; \
	  fi; \
	  grep -E "^FAIL  (slow_1p08V_125C_aged )?$$item" $(ABSTRACT_TESTS)/$$case.log \
	    || { echo "test-abstract-check: the $$case copy failed without a FAIL on $$item"; \
	         tail -n 5 $(ABSTRACT_TESTS)/$$case.log; exit 1; }; \
	done
	@echo "abstract check passed the clean views and failed every damaged copy"
