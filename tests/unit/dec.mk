# Unit test of the decoder core: make -f tests/unit/dec.mk from the repository root
UNIT_DIR := build/dec/unit
DEC_SOURCES := $(wildcard rtl/dec/*.v) $(wildcard rtl/lib/*.v) $(wildcard tb/models/*.v)

.PHONY: dec-unit
dec-unit: $(UNIT_DIR)/obj/dec_tb $(UNIT_DIR)/results.hex
	$(UNIT_DIR)/obj/dec_tb | tee $(UNIT_DIR)/run.log
	grep -q "^UNIT PASS" $(UNIT_DIR)/run.log

$(UNIT_DIR)/results.hex: tests/unit/dec_ref.py
	python3 tests/unit/dec_ref.py $(UNIT_DIR)

$(UNIT_DIR)/obj/dec_tb: tests/unit/dec_tb.sv $(DEC_SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert -sv \
		--top-module dec_tb -Mdir $(UNIT_DIR)/obj -o dec_tb tests/unit/dec_tb.sv $(DEC_SOURCES)
