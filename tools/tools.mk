# Tools of the groyne flow and the recipes that call them.

SYNTHESIS   := gatesyn
ROUTER      := laypnr
EQUIVALENCE := eqcheck
VIEWER      := openroad
EXTRACTOR   := openroad
SCALER      := convert
SIGNOFF     := signoff
STREAM      := klayout
SIMULATOR   := poppy

# The four-state check runs the netlist with the kit's cell models, without their timing.
XCHECK_SIM := $(SIMULATOR) sim --top xcheck_bench -nospecify

# Hooks hold the steps that only laypnr offers; the layout scripts source them by name.
FLOW_HOOKS := tools/hooks

# laypnr's own options. The tree builder spends skew on timing unless
# -max_skew bounds it. Copies of clock gates let each gate sit at its leaves,
# which took three levels off the gated branches. The builder aims at four
# fifths of -max_slew at the sinks: 45 ps took the insertion delay at SS from
# 374 to 352 ps before the trunk, but with the taps it built a fourth and
# fifth level under some taps for no gain in delay, and 50 ps leaves them out
# (115 tree buffers fewer on the base). The double-width rule on every level
# but the leaves took 12 ps off the latest register on global routes.
CTS_ARGS := -max_skew 40 -clone_clock_gates -max_slew 50 -apply_ndr full
ROUTE_ARGS :=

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

# An extraction of a routed DEF made as the sign-off makes its own, in
# OpenROAD: $(call run_extraction,script,log[,environment])
define run_extraction
	@mkdir -p $(FLOW_DIR)/logs
	$(3) $(EXTRACTOR) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { grep -h "FLOW-ERROR\|ERROR" $(2) | tail -5; tail -5 $(2); exit 1; }
endef

# A picture of a DEF: $(call draw,def,png[,1 to show signal wires]). Cells
# show only at a fine resolution, so the picture is drawn large and then
# scaled down.
define draw
	IMAGE_DEF=$(1) IMAGE_PNG=$(basename $(2))_full.png IMAGE_WIRES=$(if $(3),1,0) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit flow/image.tcl \
	    > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
	$(SCALER) $(basename $(2))_full.png -resize 640x -colors 64 $(2)
endef

# Equivalence of the placed netlist with the RTL. The scan outputs come off
# both sides and scan_en is held low, so that the check sees the function.
# The netlist and the synthesis that gave the reference are set by the target.
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence

define run_equivalence
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(EQUIVALENCE_SYNTH)/reference.v $(EQUIVALENCE_DIR)/in/ref.v
	perl -0777 -pe 's/(module\s+groyne\s*\()([^;]*?)\);/my ($$h, $$p) = ($$1, $$2); $$p =~ s{,\s*scan_out\b|\bscan_out\s*,}{}; "$$h$$p);"/e; \
	    s/^\s*output\s+\[15:0\]\s+scan_out\s*;/ wire [15:0] scan_out;/m' \
	    $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/layout.v
	cp -r $(EQUIVALENCE_SYNTH)/stages $(EQUIVALENCE_DIR)/in/stages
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

# GDS of a routed DEF with the kit's cell layouts; the fakerams have none.
define stream_gds
	GDS_TOP=groyne GDS_TECH=$(LAYER_MAP) GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" GDS_CELLS="$(CELL_GDS)" \
	    GDS_ALLOW_EMPTY='^fakeram' GDS_DEF=$(1) GDS_OUT=$(2) $(STREAM) -zz -r flow/stream_gds.py \
	    > $(basename $(2))_gds.log 2>&1 || { tail -5 $(basename $(2))_gds.log; exit 1; }
	@tail -1 $(basename $(2))_gds.log
endef

# One run of the testbench: $(call run_bench,top,sources,plusargs,log). The RTL
# of $(REV) comes from $(FILES_F); the run fails unless the testbench passes.
define run_bench
	$(SIMULATOR) sim --threads $(THREADS) --top $(1) $(if $(filter bins,$(REV)),-D GROYNE_BINS) \
	    -f $(FILES_F) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@grep -q "^BENCH PASS" $(4) || { tail -20 $(4); exit 1; }
endef

# signoff's early check of the placed DEF
define run_early
	$(SIGNOFF) run signoff/groyne.toml -D variant=$(REV) --early $(1)
endef

# The whole sign-off of $(REV), SIGNOFF_JOBS tools at once. Four kept a whole
# run under 12 GB of memory; more need the cores to themselves. RECORD=1
# writes its main figures to runs/signoff.csv, and RELEASE=1 holds the run to
# the release bars as well.
SIGNOFF_JOBS ?= 4

define run_signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(REV) $(if $(ECO),-D eco=$(ECO)) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)
endef

# The release bars of $(REV): the whole sign-off again, with nothing left open.
define run_release
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(REV) $(if $(ECO),-D eco=$(ECO)) -j $(SIGNOFF_JOBS) --release
endef

define run_signoff_ci
	$(SIGNOFF) run signoff/groyne.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-base
	$(SIGNOFF) run signoff/groyne.toml -D variant=bins --only design,bench,coverage,mutants --out build/signoff/ci-bins
endef

comma := ,
empty :=
space := $(empty) $(empty)
