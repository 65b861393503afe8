BUILD ?= build
THREADS ?= 8

.PHONY: all synth place signoff model bench clean
all: place

include tools/tools.mk
-include flow/member.mk
-include flow/eco.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/scan_shift/scan.mk
-include scripts/bumps.mk

clean:
	rm -rf $(BUILD)/*
