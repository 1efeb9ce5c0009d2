# SCAN SHIFT AT THE TOP
# Shifts a pattern through the ten chains of the top netlist with the tile netlist linked under it, then through a
# copy in which two chains cross between tiles, which must fail with mismatches. The chain lengths are traced in
# the good netlists and reused for the copy.
SCAN_TOP_NETLIST ?= $(BUILD)/npu_top/final.v
SCAN_TILE_NETLIST ?= $(BUILD)/npu_tile/final.v
SCAN_TOP_BUILD ?= $(BUILD)/checks/scan_top
SCAN_TOP_JOBS ?= 2
SCAN_TOP_ARGS = --top npu_top --clock scan_clk --chains 10 --block npu_tile --unoptimized --jobs $(SCAN_TOP_JOBS) \
  $(foreach port,test_mode scan_en rst_n s_axi_aresetn,--hold $(port)=1) \
  $(foreach model,fakeram7_64x28 fakeram_256x64 fakeregfile_128x64 npu_pll,--model tb/models/$(model).sv) \
  --netlist $(SCAN_TILE_NETLIST)

.PHONY: scan-shift-top
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	rm -rf $(SCAN_TOP_BUILD)
	mkdir -p $(SCAN_TOP_BUILD)
	python3 scripts/scan_shift.py $(SCAN_TOP_ARGS) --netlist $(SCAN_TOP_NETLIST) --out $(SCAN_TOP_BUILD)/good
	python3 tests/cases/scan/break_chain.py --between-blocks $(SCAN_TOP_NETLIST) $(SCAN_TOP_BUILD)/top_broken.v
	if python3 scripts/scan_shift.py $(SCAN_TOP_ARGS) --netlist $(SCAN_TOP_BUILD)/top_broken.v \
	  --chains-from $(SCAN_TOP_BUILD)/good/chains.txt --out $(SCAN_TOP_BUILD)/broken > $(SCAN_TOP_BUILD)/broken.log 2>&1; then \
	  echo "scan shift passed two chains crossed between tiles"; exit 1; fi
	cat $(SCAN_TOP_BUILD)/broken.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_TOP_BUILD)/broken.log || { echo "the broken run did not reach its shift"; exit 1; }
	@echo "scan shift passes on the top and fails on a broken chain"
