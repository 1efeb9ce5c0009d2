# COVERAGE
# Line and branch coverage of the bench runs at each level, judged by the sign-off command, whose exit status
# fails the target.
COVERAGE_JOBS ?= 3

.PHONY: coverage-tile coverage-top
coverage-tile:
	signoff run signoff/npu_tile.toml --only coverage -j $(COVERAGE_JOBS) --out $(BUILD)/coverage/tile

coverage-top:
	signoff run signoff/npu_top.toml --only coverage -j $(COVERAGE_JOBS) --out $(BUILD)/coverage/top
