# Tools of the groyne flow and the recipes that call them.

SYNTHESIS   := gatesyn
ROUTER      := laypnr
EQUIVALENCE := eqcheck
VIEWER      := openroad
SCALER      := convert
SIGNOFF     := signoff

# Synthesis of $(REV) into $(SYNTH_DIR). The RTL is copied first, so that the
# netlist and the reference for the equivalence check come from one text.
define run_synthesis
	@rm -rf $(SYNTH_DIR)/source && mkdir -p $(SYNTH_DIR)/source
	cp --parents $(FILES_F) $(RTL_FILES) $(SYNTH_DIR)/source/
	SOURCE_ROOT=$(SYNTH_DIR)/source $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cd $(SYNTH_DIR)/source && $(SYNTHESIS) ref --top groyne $(foreach lib,$(LIB_SS),--lib $(lib)) --remove-port scan_out \
	    $(if $(filter bins,$(REV)),-D GROYNE_BINS) --findings ../reference.findings \
	    -o ../reference.v $(RTL_FILES) > ../reference.log 2>&1 || { tail -5 ../reference.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
endef

# one layout stage: $(call run_stage,script,log[,environment])
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(3) $(ROUTER) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { grep -h "FLOW-ERROR\|ERROR" $(2) | tail -5; tail -5 $(2); exit 1; }
endef

# A picture of a DEF: $(call draw,def,png). Cells show only at a fine
# resolution, so the picture is drawn large and then scaled down.
define draw
	IMAGE_DEF=$(1) IMAGE_PNG=$(basename $(2))_full.png QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/image.tcl \
	    > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
	$(SCALER) $(basename $(2))_full.png -resize 640x -colors 64 $(2)
endef

# Equivalence of the placed netlist with the RTL. The scan outputs come off
# both sides and scan_en is held low, so that the check sees the function.
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence

define run_equivalence
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(EQUIVALENCE_DIR)/in/ref.v
	perl -0777 -pe 's/(module\s+groyne\s*\()([^;]*?)\);/my ($$h, $$p) = ($$1, $$2); $$p =~ s{,\s*scan_out\b|\bscan_out\s*,}{}; "$$h$$p);"/e; \
	    s/^\s*output\s+\[15:0\]\s+scan_out\s*;/ wire [15:0] scan_out;/m' \
	    $(FLOW_DIR)/07_repair.v > $(EQUIVALENCE_DIR)/in/layout.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - 'in/ref.v'"; \
	  echo "  - 'in/layout.v'"; \
	  echo "verilog_design1_top: 'groyne'"; \
	  echo "verilog_design2_top: 'groyne'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_SS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/run.log
endef

# signoff's early check of the placed DEF
define run_early
	$(SIGNOFF) run signoff/groyne.toml -D variant=$(REV) --early $(1)
endef

define run_signoff_ci
	$(SIGNOFF) run signoff/groyne.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-base
	$(SIGNOFF) run signoff/groyne.toml -D variant=bins --only design,bench,coverage --out build/signoff/ci-bins
endef

comma := ,
empty :=
space := $(empty) $(empty)
