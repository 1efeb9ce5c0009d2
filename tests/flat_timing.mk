# FLAT TIMING
# Both levels' routed netlists and SPEF in one OpenSTA session per mode and corner, four at a time.
FLAT_TOP_NETLIST ?= $(BUILD)/npu_top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/npu_top/final.spef
FLAT_TILE_NETLIST ?= $(BUILD)/npu_tile/final.v
FLAT_TILE_SPEF ?= $(BUILD)/npu_tile/final.spef
FLAT_OUT ?= $(BUILD)/flat_timing/run
FLAT_JOBS ?= 4
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF
# Set to 1 to time a top that has no SPEF yet; its figures are then an estimate.
FLAT_TOP_ESTIMATE ?= 0

.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py --out $(FLAT_OUT) --jobs $(FLAT_JOBS) --sessions $(FLAT_SESSIONS) \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
	  $(if $(filter 1,$(FLAT_TOP_ESTIMATE)),--top-estimate)

# FLAT TIMING SELF-TEST
# A two-level toy design in kit cells. The good case must pass and every faulty one must fail with
# its own message. make -j4 runs four cases at a time.
FLAT_CASES := $(BUILD)/flat_timing/selftest
FLAT_CASE_FILES := tests/cases/flat_timing
FLAT_TOY = python3 scripts/flat_timing.py --top toy_top --tile toy_tile \
  --sdc $(FLAT_CASE_FILES)/toy_top.sdc --top-netlist $(FLAT_CASES)/toy_top.v --top-spef $(FLAT_CASES)/toy_top.spef \
  --tile-netlist $(FLAT_CASES)/toy_tile.v --tile-spef $(FLAT_CASES)/toy_tile.spef

# Each case has its arguments and the line that its log must hold, and runs the functional mode unless
# it names a session.
flat_args_good :=
flat_expect_good := ^PASS hold
flat_args_estimate := --top-estimate
flat_expect_estimate := ^NOTE top without parasitics
flat_args_miss :=
flat_expect_miss := ^FAIL setup
flat_period_miss := 150
flat_args_tile_cut := --tile-spef $(FLAT_CASES)/tile_cut.spef
flat_expect_tile_cut := ^FAIL parasitics annotate less
flat_args_tile_port_cut := --tile-spef $(FLAT_CASES)/tile_port_cut.spef
flat_expect_tile_port_cut := ^FAIL parasitics annotate less
flat_args_top_cut := --top-spef $(FLAT_CASES)/top_cut.spef
flat_expect_top_cut := ^FAIL parasitics annotate less
flat_args_estimate_tile_cut := --top-estimate --tile-spef $(FLAT_CASES)/tile_cut.spef
flat_expect_estimate_tile_cut := ^FAIL parasitics annotate less
flat_args_top_missing := --top-spef $(FLAT_CASES)/none.spef
flat_expect_top_missing := ^FAIL missing file
flat_args_spef_renamed := --tile-spef $(FLAT_CASES)/tile_renamed.spef
flat_expect_spef_renamed := ^FAIL SPEF.*not found
flat_args_unlinked := --top-netlist $(FLAT_CASES)/toy_top_renamed.v
flat_expect_unlinked := ^FAIL link
flat_args_sdc_error := --sdc $(FLAT_CASES)/toy_top_bad.sdc
flat_expect_sdc_error := ^FAIL SDC
flat_args_unconstrained := --sdc $(FLAT_CASES)/toy_top_open.sdc
flat_expect_unconstrained := ^FAIL 1 unconstrained endpoints
flat_args_gate_stopped := --sdc $(FLAT_CASES)/toy_top_shift.sdc
flat_expect_gate_stopped := ^FAIL [0-9]* unconstrained endpoints, 4 of them in tiles
flat_args_top_reference := --sdc $(FLAT_CASES)/toy_top_reference.sdc
flat_expect_top_reference := ^port reference clk,\(input\|output\)_stage
flat_gated := --top-netlist $(FLAT_CASES)/toy_top_gated.v --top-spef $(FLAT_CASES)/toy_top_gated.spef \
  --tile-netlist $(FLAT_CASES)/toy_tile_gated.v --tile-spef $(FLAT_CASES)/toy_tile_gated.spef
flat_args_scan_shift := $(flat_gated) --sdc $(FLAT_CASES)/toy_top_scan.sdc
flat_session_scan_shift := shift:SS
flat_expect_scan_shift := ^PASS hold shift SS
flat_args_scan_gate_tied := $(flat_gated) --sdc $(FLAT_CASES)/toy_top_scan.sdc \
  --tile-netlist $(FLAT_CASES)/toy_tile_gate_tied.v --tile-spef $(FLAT_CASES)/toy_tile_gate_tied.spef
flat_session_scan_gate_tied := shift:SS
flat_expect_scan_gate_tied := ^FAIL [0-9]* unconstrained endpoints, 2 of them in tiles
flat_args_scan_enable_tied := $(flat_gated) --sdc $(FLAT_CASES)/toy_top_scan.sdc \
  --tile-netlist $(FLAT_CASES)/toy_tile_enable_tied.v --tile-spef $(FLAT_CASES)/toy_tile_enable_tied.spef
flat_session_scan_enable_tied := shift:SS
flat_expect_scan_enable_tied := ^ENA set to don.t care at 2 of 3 clock gates, 3 of them opened by SE
flat_args_func_enable_tied := $(flat_gated) --sdc $(FLAT_CASES)/toy_top_gated_func.sdc --tile-netlist $(FLAT_CASES)/toy_tile_enable_tied.v \
  --tile-spef $(FLAT_CASES)/toy_tile_enable_tied.spef
flat_expect_func_enable_tied := ^ENA set to don.t care at 2 of 3 clock gates, 0 of them opened by SE
flat_args_scan_unheld := $(flat_gated) --sdc $(FLAT_CASES)/toy_top_scan_unheld.sdc
flat_session_scan_unheld := shift:SS
flat_expect_scan_unheld := ^FAIL .* has no single line .set_case_analysis 1 .get_ports scan_en
FLAT_PASSING := good estimate top_reference scan_shift scan_enable_tied func_enable_tied
FLAT_FAILING := miss tile_cut tile_port_cut top_cut estimate_tile_cut top_missing spef_renamed unlinked sdc_error \
  unconstrained gate_stopped scan_gate_tied scan_unheld

.PHONY: flat-timing-selftest
flat-timing-selftest: $(addprefix flat-timing-case-,$(FLAT_PASSING) $(FLAT_FAILING))
	@echo "flat timing self-test: $(words $(FLAT_PASSING)) cases passed and $(words $(FLAT_FAILING)) failed, as expected"

$(FLAT_CASES)/toy_top.v: $(FLAT_CASE_FILES)/make_case.py $(FLAT_CASE_FILES)/toy_top.sdc
	python3 $< $(FLAT_CASES)

flat-timing-case-%: $(FLAT_CASES)/toy_top.v
	@TOY_PERIOD=$(or $(flat_period_$*),909) $(FLAT_TOY) --sessions $(or $(flat_session_$*),func:SS) $(flat_args_$*) \
	  --out $(FLAT_CASES)/$* > $(FLAT_CASES)/$*.out; \
	  code=$$?; log=$(FLAT_CASES)/$*/$(subst :,.,$(or $(flat_session_$*),func:SS))/sta.log; \
	  if [ -n "$(filter $*,$(FLAT_PASSING))" ] && [ $$code != 0 ]; then echo "case $* failed"; exit 1; fi; \
	  if [ -n "$(filter $*,$(FLAT_FAILING))" ] && [ $$code = 0 ]; then echo "case $* passed"; exit 1; fi; \
	  grep -q '$(flat_expect_$*)' $$log || { echo "case $*: no line '$(flat_expect_$*)' in $$log"; exit 1; }; \
	  echo "case $*: exit $$code, $$(grep -m1 '$(flat_expect_$*)' $$log)"
