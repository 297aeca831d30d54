# Smoke test of the top level: make -f tests/unit/groyne_smoke.mk [REV=bins] from the repository root
REV ?= base
SMOKE_DIR := build/rtl/smoke-$(REV)
SMOKE_DEFINES := $(if $(filter bins,$(REV)),+define+GROYNE_BINS,)
SMOKE_SOURCES := $(shell cat rtl/files.f) $(wildcard tb/models/*.v)

.PHONY: smoke
smoke: $(SMOKE_DIR)/obj/groyne_smoke_tb
	$(SMOKE_DIR)/obj/groyne_smoke_tb | tee $(SMOKE_DIR)/run.log
	grep -q "^SMOKE PASS" $(SMOKE_DIR)/run.log

$(SMOKE_DIR)/obj/groyne_smoke_tb: tests/unit/groyne_smoke_tb.sv $(SMOKE_SOURCES) rtl/files.f
	mkdir -p $(SMOKE_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert $(SMOKE_DEFINES) \
		--top-module groyne_smoke_tb -Mdir $(SMOKE_DIR)/obj -o groyne_smoke_tb $(SMOKE_SOURCES) \
		tests/unit/groyne_smoke_tb.sv
