# Idle power, IR drop per net and the PLL keep-out, which signoff does not judge

POWER_CHECKS := $(BUILD)/power_checks
POWER_CHECKS_JOBS ?= 3
TILE_COPIES := 8

# IDLE POWER
# Each window of the workload is one signoff power run on the routed database. The idle run waits for the
# load run, so that the two never share the cores.
.PHONY: idle-power-tile idle-power-top idle-power-selftest

$(POWER_CHECKS)/npu_tile-%.done: $(BUILD)/npu_tile/final.odb signoff/npu_tile.idle.toml
	mkdir -p $(POWER_CHECKS)
	rm -f $@
	signoff run signoff/npu_tile.idle.toml --only power -D window=$* -j $(POWER_CHECKS_JOBS) \
	  --out $(POWER_CHECKS)/npu_tile-$* > $(POWER_CHECKS)/npu_tile-$*.log 2>&1 || { tail -20 $(POWER_CHECKS)/npu_tile-$*.log; exit 1; }
	touch $@

$(POWER_CHECKS)/npu_top-%.done: $(BUILD)/npu_top/final.odb signoff/npu_top.idle.toml
	mkdir -p $(POWER_CHECKS)
	rm -f $@
	signoff run signoff/npu_top.idle.toml --only power -D window=$* -D tile_views=$(BUILD)/npu_tile/views/routed -j $(POWER_CHECKS_JOBS) \
	  --out $(POWER_CHECKS)/npu_top-$* > $(POWER_CHECKS)/npu_top-$*.log 2>&1 || { tail -20 $(POWER_CHECKS)/npu_top-$*.log; exit 1; }
	touch $@

$(POWER_CHECKS)/npu_tile-idle.done: | $(POWER_CHECKS)/npu_tile-load.done
$(POWER_CHECKS)/npu_top-load.done: | $(POWER_CHECKS)/npu_tile-idle.done
$(POWER_CHECKS)/npu_top-idle.done: | $(POWER_CHECKS)/npu_top-load.done

idle-power-tile: $(POWER_CHECKS)/npu_tile-load.done $(POWER_CHECKS)/npu_tile-idle.done
	set -o pipefail; python3 scripts/idle_power.py $(POWER_CHECKS)/npu_tile-load $(POWER_CHECKS)/npu_tile-idle \
	  | tee $(POWER_CHECKS)/idle_power_tile.txt

# The top counts its tiles as macros, so their standard cells come from the tile's own runs, one copy
# measured and taken for all eight.
idle-power-top: $(POWER_CHECKS)/npu_top-load.done $(POWER_CHECKS)/npu_top-idle.done \
                $(POWER_CHECKS)/npu_tile-load.done $(POWER_CHECKS)/npu_tile-idle.done
	set -o pipefail; python3 scripts/idle_power.py $(POWER_CHECKS)/npu_top-load $(POWER_CHECKS)/npu_top-idle \
	  --block $(POWER_CHECKS)/npu_tile-load $(POWER_CHECKS)/npu_tile-idle $(TILE_COPIES) \
	  | tee $(POWER_CHECKS)/idle_power_top.txt

IDLE_CASES := $(POWER_CHECKS)/idle_cases

idle-power-selftest:
	python3 tests/cases/idle/make_cases.py $(IDLE_CASES)
	python3 scripts/idle_power.py $(IDLE_CASES)/load_good.json $(IDLE_CASES)/idle_good.json \
	  --block $(IDLE_CASES)/load_good.json $(IDLE_CASES)/idle_good.json $(TILE_COPIES)
	for fault in 'over:^FAIL idle: .* 16.00%' 'missing:macro_power_mw is missing' 'unparsable:pad_power_mw is missing or not a number' \
	             'whole_run:names no window' 'other_layout:different inputs' 'power_failed:did not pass' 'truncated:idle_truncated.json: '; do \
	  case=$${fault%%:*}; expected=$${fault#*:}; \
	  if python3 scripts/idle_power.py $(IDLE_CASES)/load_good.json $(IDLE_CASES)/idle_$$case.json > $(IDLE_CASES)/$$case.out; then \
	    echo "idle power check passed the $$case case"; exit 1; fi; \
	  grep -q "$$expected" $(IDLE_CASES)/$$case.out || { echo "no '$$expected' for $$case"; cat $(IDLE_CASES)/$$case.out; exit 1; }; \
	done
	@echo "idle power self-test: 8 cases as expected"

# IR DROP PER NET
# These read the ir folder of a signoff run that has already been made, by default the full sign-off run.
# The PLL supply takes the specification's 2% at the top alone, since no tile carries it.
.PHONY: ir-report-tile ir-report-top ir-report-selftest

IR_TILE_RUN ?= $(BUILD)/signoff/npu_tile
IR_TOP_RUN ?= $(BUILD)/signoff/npu_top
PLL_IR_DROP_PCT := 2.0

ir-report-tile:
	mkdir -p $(POWER_CHECKS)
	set -o pipefail; python3 scripts/ir_report.py $(IR_TILE_RUN) --net VDD --net VSS --lock signoff/npu_tile.limits.toml \
	  --summary $(POWER_CHECKS)/ir_tile.csv | tee $(POWER_CHECKS)/ir_tile.txt

ir-report-top:
	mkdir -p $(POWER_CHECKS)
	set -o pipefail; python3 scripts/ir_report.py $(IR_TOP_RUN) --net VDD --net VSS --net VDDPLL=$(PLL_IR_DROP_PCT) \
	  --lock signoff/npu_top.limits.toml --summary $(POWER_CHECKS)/ir_top.csv | tee $(POWER_CHECKS)/ir_top.txt

IR_CASES := $(POWER_CHECKS)/ir_cases

ir-report-selftest:
	python3 tests/cases/ir/make_cases.py $(IR_CASES)
	python3 scripts/ir_report.py $(IR_CASES)/good --net VDD --net VSS --net VDDPLL=$(PLL_IR_DROP_PCT) --lock signoff/npu_top.limits.toml
	for fault in 'over:^FAIL VDDPLL: 14.50 mV' 'missing:^FAIL VDDPLL: .* is missing' 'empty:^FAIL VSS: .* holds no voltages' \
	             'garbled:^FAIL VDD: .* line 4: .* is not a number'; do \
	  case=$${fault%%:*}; expected=$${fault#*:}; \
	  if python3 scripts/ir_report.py $(IR_CASES)/$$case --net VDD --net VSS --net VDDPLL=$(PLL_IR_DROP_PCT) \
	       --lock signoff/npu_top.limits.toml > $(IR_CASES)/$$case.out; then \
	    echo "IR report passed the $$case case"; exit 1; fi; \
	  grep -q "$$expected" $(IR_CASES)/$$case.out || { echo "no '$$expected' for $$case"; cat $(IR_CASES)/$$case.out; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(IR_CASES)/$$case.out)" = 1 || { echo "$$case failed more than its net"; exit 1; }; \
	done
	@echo "IR report self-test: 5 cases as expected"

# PLL KEEP-OUT
.PHONY: check-keepout-top check-keepout-selftest

KEEPOUT_TOP_ODB ?= $(BUILD)/npu_top/final.odb

check-keepout-top: $(KEEPOUT_TOP_ODB)
	mkdir -p $(POWER_CHECKS)
	set -o pipefail; KEEPOUT_ODB=$< openroad -no_init -exit scripts/check_keepout.tcl 2>&1 | tee $(POWER_CHECKS)/keepout_top.txt

# The faults are made on the placed top, after its PLL port buffers are taken out.
KEEPOUT_CASES := $(POWER_CHECKS)/keepout_cases

check-keepout-selftest: $(BUILD)/npu_top/placed.odb
	mkdir -p $(KEEPOUT_CASES)
	KEEPOUT_BASE=$< KEEPOUT_CASES=$(KEEPOUT_CASES) openroad -no_init -exit tests/cases/keepout/make_cases.tcl \
	  > $(KEEPOUT_CASES)/make_cases.log 2>&1 || { cat $(KEEPOUT_CASES)/make_cases.log; exit 1; }
	KEEPOUT_ODB=$(KEEPOUT_CASES)/clean.odb openroad -no_init -exit scripts/check_keepout.tcl > $(KEEPOUT_CASES)/clean.out 2>&1 \
	  || { cat $(KEEPOUT_CASES)/clean.out; exit 1; }
	for fault in cell_inside:cells wire_inside:wires; do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  if KEEPOUT_ODB=$(KEEPOUT_CASES)/$$case.odb openroad -no_init -exit scripts/check_keepout.tcl > $(KEEPOUT_CASES)/$$case.out 2>&1; then \
	    echo "keep-out check passed the $$case case"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $(KEEPOUT_CASES)/$$case.out || { echo "no $$item failure for $$case"; cat $(KEEPOUT_CASES)/$$case.out; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(KEEPOUT_CASES)/$$case.out)" = 1 || { echo "$$case failed more than its item"; exit 1; }; \
	done
	@echo "keep-out check self-test: 3 cases as expected"
