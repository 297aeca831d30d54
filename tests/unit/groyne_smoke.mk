# Unit tests of the top level and the eight-worst table, from the repository root:
# make -f tests/unit/groyne_smoke.mk [REV=bins] smoke, or worst-table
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

# Eight-worst table alone: make -f tests/unit/groyne_smoke.mk worst-table
TABLE_DIR := build/rtl/worst-table
TABLE_SOURCES := rtl/lib/clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v rtl/worst_table.v

.PHONY: worst-table
worst-table: $(TABLE_DIR)/obj/worst_table_tb
	$(TABLE_DIR)/obj/worst_table_tb | tee $(TABLE_DIR)/run.log
	grep -q "^UNIT PASS" $(TABLE_DIR)/run.log

$(TABLE_DIR)/obj/worst_table_tb: tests/unit/worst_table_tb.sv $(TABLE_SOURCES)
	mkdir -p $(TABLE_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module worst_table_tb \
		-Mdir $(TABLE_DIR)/obj -o worst_table_tb $(TABLE_SOURCES) tests/unit/worst_table_tb.sv
