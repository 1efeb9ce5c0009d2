# HAND-OFF VIEW LOAD CHECK
# The top's abstract and Liberty with the PLL's views, linked under a wrapper made from the RTL's port
# list, one corner a session. VIEWS_TOP picks another folder of views.
VIEWS_TOP ?= $(BUILD)/handoff/npu_top
VIEWS_PLL ?= views
VIEWS_CORNERS ?= SS TT FF
VIEWS_WORK := $(BUILD)/handoff_check
VIEWS_WRAPPER := $(VIEWS_WORK)/npu_top_wrapper.v
VIEWS_LINES := '^(PASS|FAIL|NOTE|VIEWS|rtl|views)|^\[(WARNING|ERROR)'

# A session passes only with its closing PASS line, so a crash or a missing tool fails.
check_views = FLOW_HOME=$(FLOW_HOME) CHECK_VIEWS=$(1) CHECK_PLL_VIEWS=$(2) CHECK_CORNER=$(3) CHECK_WRAPPER=$(4) \
  openroad -no_init -threads 1 -exit scripts/check_views.tcl > $(5) 2>&1 && grep -q '^VIEWS PASS' $(5)

.PHONY: check-views check-views-selftest

$(VIEWS_WRAPPER): rtl/npu_pkg.sv rtl/npu_top.sv tests/cases/handoff/make_wrapper.py
	python3 tests/cases/handoff/make_wrapper.py rtl/npu_pkg.sv rtl/npu_top.sv $@

check-views: $(VIEWS_WRAPPER)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call check_views,$(VIEWS_TOP),$(VIEWS_PLL),$$corner,$(VIEWS_WRAPPER),$(VIEWS_WORK)/$$corner.log) || status=1; \
	  grep -E $(VIEWS_LINES) $(VIEWS_WORK)/$$corner.log; \
	done; \
	exit $$status

# SELF-TEST
# Each broken copy must fail with its own line, and the good copy must pass.
VIEWS_CASES := $(VIEWS_WORK)/cases

check-views-selftest: $(VIEWS_WRAPPER)
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)/good/npu_top $(VIEWS_CASES)/good/npu_pll
	cp $(VIEWS_TOP)/npu_top.lef $(VIEWS_TOP)/npu_top_slow.lib $(VIEWS_CASES)/good/npu_top/
	cp $(VIEWS_PLL)/npu_pll.lef $(VIEWS_PLL)/npu_pll_ss.lib $(VIEWS_CASES)/good/npu_pll/
	for case in truncated_lib truncated_lef missing_lef missing_pll_lib dropped_port dropped_pin renamed_pin no_arcs; do \
	  cp -r $(VIEWS_CASES)/good $(VIEWS_CASES)/$$case; \
	done
	head -c 20000 $(VIEWS_TOP)/npu_top_slow.lib > $(VIEWS_CASES)/truncated_lib/npu_top/npu_top_slow.lib
	head -c 300000 $(VIEWS_TOP)/npu_top.lef > $(VIEWS_CASES)/truncated_lef/npu_top/npu_top.lef
	rm $(VIEWS_CASES)/missing_lef/npu_top/npu_top.lef
	rm $(VIEWS_CASES)/missing_pll_lib/npu_pll/npu_pll_ss.lib
	sed -i '/pin("irq") {/,/}/d' $(VIEWS_CASES)/dropped_port/npu_top/npu_top_slow.lib
	sed -i '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_CASES)/dropped_pin/npu_top/npu_top.lef
	sed -i 's/^  PIN irq$$/  PIN irq_out/; s/^  END irq$$/  END irq_out/' $(VIEWS_CASES)/renamed_pin/npu_top/npu_top.lef
	awk '/timing\(\) *\{/ {skip = 1; depth = 0} skip {depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); \
	  if (depth == 0) skip = 0; next} {print}' $(VIEWS_TOP)/npu_top_slow.lib \
	  > $(VIEWS_CASES)/no_arcs/npu_top/npu_top_slow.lib
	sed 's/^\(  input  \)logic\(        rst_n,\)/\1wire \2/' rtl/npu_top.sv > $(VIEWS_CASES)/unparsed_port.sv
	$(call check_views,$(VIEWS_CASES)/good/npu_top,$(VIEWS_CASES)/good/npu_pll,SS,$(VIEWS_WRAPPER),\
	  $(VIEWS_CASES)/good.log) || { cat $(VIEWS_CASES)/good.log; exit 1; }
	grep -E $(VIEWS_LINES) $(VIEWS_CASES)/good.log
	for fault in 'truncated_lib:^FAIL read .*npu_top_slow.lib' 'truncated_lef:^FAIL read .*npu_top.lef' \
	             'missing_lef:^FAIL missing .*npu_top.lef' 'missing_pll_lib:^FAIL missing .*npu_pll_ss.lib' \
	             'dropped_port:^FAIL liberty ports: 219 in, 120 out' 'dropped_pin:^FAIL lef pins: 219 in, 120 out' \
	             'renamed_pin:^FAIL connections: 1 wrapper' 'no_arcs:^FAIL arcs: none'; do \
	  case=$${fault%%:*}; expected=$${fault#*:}; log=$(VIEWS_CASES)/$$case.log; \
	  if $(call check_views,$(VIEWS_CASES)/$$case/npu_top,$(VIEWS_CASES)/$$case/npu_pll,SS,$(VIEWS_WRAPPER),$$log); then \
	    echo "view check passed the $$case case"; exit 1; fi; \
	  grep -q "$$expected" $$log || { echo "no '$$expected' for $$case"; cat $$log; exit 1; }; \
	  echo "$$case: $$(grep -m1 "$$expected" $$log)"; \
	done
	if python3 tests/cases/handoff/make_wrapper.py rtl/npu_pkg.sv $(VIEWS_CASES)/unparsed_port.sv \
	     $(VIEWS_CASES)/unparsed_wrapper.v > $(VIEWS_CASES)/unparsed_port.log; then \
	  echo "wrapper writer passed an unparsed port line"; exit 1; fi
	grep -q '^FAIL wrapper: .* line [0-9]* is not a port: input  wire' $(VIEWS_CASES)/unparsed_port.log \
	  || { cat $(VIEWS_CASES)/unparsed_port.log; exit 1; }
	@echo "unparsed_port: $$(cat $(VIEWS_CASES)/unparsed_port.log)"
	@echo "view check self-test: the good copy passed and 9 broken ones failed, as expected"
