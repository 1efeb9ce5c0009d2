# Project checks run by CI and by make signoff

FLOORPLAN_CASES := $(BUILD)/checks/floorplan_cases

# FLOORPLAN CHECK SELF-TEST
# The good dump must pass, and each faulty copy must fail on exactly its own item.
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	python3 tests/cases/floorplan/make_dumps.py $(FLOORPLAN_CASES)
	python3 scripts/check_floorplan.py --block npu_tile --dump $(FLOORPLAN_CASES)/tile_good.dump --config $(FLOORPLAN_CASES)/tile.config.mk
	for fault in sram_orientation:sram_orientation clock_side:pin_side scan_chain:scan_chains; do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  if python3 scripts/check_floorplan.py --block npu_tile --dump $(FLOORPLAN_CASES)/tile_$$case.dump \
	       --config $(FLOORPLAN_CASES)/tile.config.mk > $(FLOORPLAN_CASES)/$$case.out; then \
	    echo "floorplan check passed the $$case fault"; exit 1; fi; \
	  grep -q "^FAIL $$item" $(FLOORPLAN_CASES)/$$case.out || { echo "no $$item failure for $$case"; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(FLOORPLAN_CASES)/$$case.out)" = 1 || { echo "$$case failed more than its item"; exit 1; }; \
	done
	@echo "floorplan check self-test: 4 cases as expected"

# FLOORPLAN TARGETS ON THE PLACED TILE
.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(BUILD)/npu_tile/placed.odb
	LAYOUT_ODB=$< LAYOUT_DUMP=$(BUILD)/checks/tile_placed.dump openroad -no_init -exit scripts/dump_layout.tcl
	python3 scripts/check_floorplan.py --block npu_tile --dump $(BUILD)/checks/tile_placed.dump \
	  --config flow/npu_tile/config.mk --stage placed

check-floorplan-top: $(BUILD)/npu_top/placed.odb
	LAYOUT_ODB=$< LAYOUT_DUMP=$(BUILD)/checks/top_placed.dump openroad -no_init -exit scripts/dump_layout.tcl
	python3 scripts/check_floorplan.py --block npu_top --dump $(BUILD)/checks/top_placed.dump \
	  --config flow/npu_top/config.mk --stage placed

# SIGNOFF: LOCK, DESIGN, BENCH
.PHONY: ci-bench-top ci-bench-tile ci-early-tile ci-early-top
ci-bench-top:
	signoff run signoff/npu_top.toml -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_ci/top_bench

ci-bench-tile:
	signoff run signoff/npu_tile.toml -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_ci/tile_bench

ci-early-tile: $(BUILD)/npu_tile/placed.odb
	signoff run signoff/npu_tile.toml --early $< --out $(BUILD)/signoff_ci/tile_early

ci-early-top: $(BUILD)/npu_top/synth.v
	signoff run signoff/npu_top.toml --early $< --out $(BUILD)/signoff_ci/top_early

BENCH_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8

# UNIT BENCHES
.PHONY: unit
unit:
	bash tests/unit/run.sh all
	bash tests/unit/run_router.sh
	bash tests/unit/run_tile.sh
	bash tests/unit/run_top.sh

# BROADCAST LATENCY
# The white-box run must pass at the specification's 8 cycles and fail at a limit below the measured count.
.PHONY: whitebox
whitebox:
	mkdir -p $(BUILD)/checks
	bash tests/whitebox/run_bcast.sh --limit 8
	if bash tests/whitebox/run_bcast.sh --limit 6 > $(BUILD)/checks/bcast_limit6.log 2>&1; then \
	  echo "broadcast check passed with a limit below the measured latency"; exit 1; fi
	@echo "broadcast check fails at limit 6 as it must"

# FOUR-STATE RESET
# Icarus from power-up through both resets; the forced unknown of the --fault run must be reported.
.PHONY: fourstate
fourstate:
	mkdir -p $(BUILD)/checks
	bash tests/fourstate/run.sh
	if bash tests/fourstate/run.sh --fault > $(BUILD)/checks/fourstate_fault.log 2>&1; then \
	  echo "four-state check passed an unknown output"; exit 1; fi
	@echo "four-state check fails on a forced unknown as it must"

# SLVT SHARE
# The small netlist in tests/cases/vt is over the limit, so the check must fail on it.
.PHONY: vt-share-selftest
vt-share-selftest:
	if python3 scripts/vt_share.py --level case=tests/cases/vt/over_limit.v; then \
	  echo "SLVT check passed a netlist over the limit"; exit 1; fi
	@echo "SLVT check fails over the limit as it must"

# SCAN SHIFT
# Shifts a pattern through the four chains of the tile's latest stitched database, then through a copy with two SI
# nets swapped, which must fail. SCAN_ODB picks the database (the placed one by default, the final one once routed).
SCAN_ODB ?= $(BUILD)/npu_tile/placed.odb
SCAN_BUILD := $(BUILD)/checks/scan_tile
SCAN_MODELS := $(foreach macro,fakeram7_64x28 fakeram_256x64 fakeregfile_128x64,--model tb/models/$(macro).sv)

.PHONY: scan-shift-tile
scan-shift-tile: $(SCAN_ODB)
	mkdir -p $(SCAN_BUILD)
	echo "read_db $(SCAN_ODB)" > $(SCAN_BUILD)/netlist.tcl
	echo "write_verilog $(SCAN_BUILD)/tile.v" >> $(SCAN_BUILD)/netlist.tcl
	openroad -no_init -exit $(SCAN_BUILD)/netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1
	LAYOUT_ODB=$(SCAN_ODB) LAYOUT_DUMP=$(SCAN_BUILD)/layout.dump openroad -no_init -exit scripts/dump_layout.tcl \
	  > $(SCAN_BUILD)/dump.log 2>&1
	lengths=$$(awk '/^CHAIN/ {print $$3}' $(SCAN_BUILD)/layout.dump | paste -sd,); \
	python3 scripts/scan_shift.py --netlist $(SCAN_BUILD)/tile.v --top npu_tile --clock clk --chains 4 \
	  --lengths $$lengths --hold scan_en=1 --hold test_mode=1 $(SCAN_MODELS) --out $(SCAN_BUILD)/good && \
	python3 tests/cases/scan/break_chain.py $(SCAN_BUILD)/tile.v $(SCAN_BUILD)/tile_broken.v && \
	if python3 scripts/scan_shift.py --netlist $(SCAN_BUILD)/tile_broken.v --top npu_tile --clock clk --chains 4 \
	  --lengths $$lengths --hold scan_en=1 --hold test_mode=1 $(SCAN_MODELS) --out $(SCAN_BUILD)/broken; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	@echo "scan shift passes on the tile and fails on a broken chain"

# ROUTED DESIGN TARGETS
# The floorplan and scan targets again on each level's final database, with the routed utilization
# target, and the SLVT share of each level and of the whole die from the final netlists.
.PHONY: check-floorplan-tile-final check-floorplan-top-final vt-share
check-floorplan-tile-final: $(BUILD)/npu_tile/final.odb
	mkdir -p $(BUILD)/checks
	LAYOUT_ODB=$< LAYOUT_DUMP=$(BUILD)/checks/tile_final.dump openroad -no_init -exit scripts/dump_layout.tcl
	python3 scripts/check_floorplan.py --block npu_tile --dump $(BUILD)/checks/tile_final.dump \
	  --config flow/npu_tile/config.mk --stage routed

check-floorplan-top-final: $(BUILD)/npu_top/final.odb
	mkdir -p $(BUILD)/checks
	LAYOUT_ODB=$< LAYOUT_DUMP=$(BUILD)/checks/top_final.dump openroad -no_init -exit scripts/dump_layout.tcl
	python3 scripts/check_floorplan.py --block npu_top --dump $(BUILD)/checks/top_final.dump \
	  --config flow/npu_top/config.mk --stage routed

vt-share: $(BUILD)/npu_tile/final.odb $(BUILD)/npu_top/final.odb
	python3 scripts/vt_share.py --level npu_tile=$(BUILD)/npu_tile/final.v:8 --level npu_top=$(BUILD)/npu_top/final.v

# TOP CLOCK REPORT
# Insertion and skew at the eight tile clock pins and at the port registers, at SS and at FF, on the routed
# top with its extracted parasitics, one corner a session.
CLOCK_REPORT := $(BUILD)/checks/clock_report
.PHONY: clock-report-top
clock-report-top: $(BUILD)/npu_top/final.odb
	mkdir -p $(CLOCK_REPORT)
	set -o pipefail; for corner in SS:WC_NLDM_LIB_FILES:slow:ss FF:BC_NLDM_LIB_FILES:fast:ff; do \
	  IFS=: read name list tile pll <<< "$$corner"; \
	  libs=$$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) print-$$list | sed "s/^$$list *= *//; s/^$$list: *//"); \
	  CLOCK_ODB=$(BUILD)/npu_top/final.odb CLOCK_SPEF=$(BUILD)/npu_top/final.spef CLOCK_SDC=constraints/npu_top.func.sdc \
	  CLOCK_LIBS="$$libs $(TOP_FINAL_VIEWS)/npu_tile_$$tile.lib views/npu_pll_$$pll.lib" CLOCK_CORNER=$$name \
	    openroad -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT)/$$name.log | grep -v "^\[\|^read_\|^OpenROAD\|^Features\|license" ; \
	done

# The report must fail on a copy of the routed top whose tile r0c0 has no clock.
.PHONY: clock-report-selftest
clock-report-selftest: $(BUILD)/npu_top/final.odb
	mkdir -p $(CLOCK_REPORT)
	CLOCK_GOOD_ODB=$< CLOCK_BAD_ODB=$(CLOCK_REPORT)/cut_tile_clock.odb openroad -no_init -exit \
	  tests/cases/clock_report/cut_tile_clock.tcl > $(CLOCK_REPORT)/cut_tile_clock.log 2>&1
	libs=$$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) print-WC_NLDM_LIB_FILES | sed "s/^WC_NLDM_LIB_FILES: *//"); \
	if CLOCK_ODB=$(CLOCK_REPORT)/cut_tile_clock.odb CLOCK_SPEF=$(BUILD)/npu_top/final.spef CLOCK_SDC=constraints/npu_top.func.sdc \
	  CLOCK_LIBS="$$libs $(TOP_FINAL_VIEWS)/npu_tile_slow.lib views/npu_pll_ss.lib" CLOCK_CORNER=SS \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CLOCK_REPORT)/cut_tile_clock.out 2>&1; then \
	  echo "clock report passed a tile without clock"; exit 1; fi
	grep -q "^FAIL tile clock pins" $(CLOCK_REPORT)/cut_tile_clock.out || { echo "no tile clock failure"; tail $(CLOCK_REPORT)/cut_tile_clock.out; exit 1; }
	@echo "clock report fails on a tile without clock as it must"
