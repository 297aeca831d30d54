# groyne: synthesis, the layout flow to GDS, and sign-off

include tools/tools.mk

# make signoff or make release without REV takes the all-layer layouts of
# both revisions, one after the other.
ifeq ($(origin REV),undefined)
BOTH_REVISIONS := 1
endif
REV ?= base
FLOORPLAN ?= a
THREADS ?= 8

BUILD := build
SYNTH_DIR := $(BUILD)/flow-$(REV)/synth
# CLOCK_TREE=taps builds the tap tree in place of the flow's own (the clock
# tree stage, flow/settings.tcl), in a folder of its own.
CLOCK_TREE ?=
BASE_FLOW_DIR := $(BUILD)/flow-$(REV)$(if $(filter-out a,$(FLOORPLAN)),-$(FLOORPLAN))$(if $(CLOCK_TREE),-$(CLOCK_TREE))
# ECO=NAME takes the metal-only change of eco/NAME.tcl on the routed base
# layers, in a folder of its own. Views, timing reports, sign-off and release
# then take the changed layout.
ECO ?=
FLOW_DIR := $(BASE_FLOW_DIR)$(if $(ECO),-$(ECO))
NETLIST := $(SYNTH_DIR)/groyne.v
PLACED_DEF := $(BASE_FLOW_DIR)/07_repair.def

FILES_F := rtl/files.f
RTL_FILES = $(shell grep -v '^[[:space:]]*\(#\|//\|+\|$$\)' $(FILES_F))
SDC_FUNC := constraints/groyne_func.sdc
SDC_SHIFT := constraints/groyne_scan_shift.sdc

# ASAP7: LVT is the base flavour, SLVT is allowed, SRAM-flavour cells are not.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT SLVT
LIB_SS := $(foreach vt,$(FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeram7_256x256 fakeram7_64x256 fakeram7_2048x39 fakeram_256x64
LIB_SS += $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FF := $(subst _SS_,_FF_,$(LIB_SS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Only flops with a scan twin, no latches, no x1p and xp sizes, which crowd
# the pins of M1.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

export REV FLOORPLAN CLOCK_TREE ECO THREADS FLOW_DIR SYNTH_DIR NETLIST FILES_F SDC_FUNC SDC_SHIFT
export PLATFORM_DIR LIB_SS LIB_FF TECH_LEF SC_LEF MACRO_LEF DONT_USE
export FLOW_HOOKS CTS_ARGS ROUTE_ARGS
export SIGNOFF_SDC_DIR := /opt/signoff

.PHONY: synth floorplan tapcell pdn scan-swap global-place scan-stitch place congestion image \
        cts cts-repair global-route route eco eco-reports finish final gds metal-eco eco-compare layout-image timing-reports signoff signoff-scripts \
        check-floorplan check-floorplan-test check-modes equivalence early ci-flow candidates ci clean-flow \
        views update-views fit-rc check-rc fit-rc-test clock-bound clock-bound-test clock-branches compare-layouts compare-layouts-test compare-routing-test signoff-scripts-test cell-report release unit-image FORCE
.DELETE_ON_ERROR:

# Content hashes of each step's inputs. A hash file is rewritten only when its
# content changes, so a step runs again only when an input really differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(REV) $(FLOORPLAN) $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(FILES_F) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# layout stages
STAGES := 01_floorplan 02_tapcell 03_pdn 04_scan_swap 05_global_place 06_scan_stitch 07_repair \
          08_cts 09_cts_repair 10_global_route 11_detailed_route 12_eco 13_finish
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/fitted_rc.tcl $(SDC_FUNC)

$(FLOW_DIR)/01_floorplan.sha256: $(NETLIST) flow/stacks_$(FLOORPLAN).tcl
$(FLOW_DIR)/02_tapcell.sha256: $(FLOW_DIR)/01_floorplan.odb
$(FLOW_DIR)/03_pdn.sha256: $(FLOW_DIR)/02_tapcell.odb
$(FLOW_DIR)/04_scan_swap.sha256: $(FLOW_DIR)/03_pdn.odb
$(FLOW_DIR)/05_global_place.sha256: $(FLOW_DIR)/04_scan_swap.odb
$(FLOW_DIR)/06_scan_stitch.sha256: $(FLOW_DIR)/05_global_place.odb flow/tap_regions.tcl
$(FLOW_DIR)/07_repair.sha256: $(FLOW_DIR)/06_scan_stitch.odb flow/spare_cells.tcl flow/spare_plan.py
$(FLOW_DIR)/08_cts.sha256: $(FLOW_DIR)/07_repair.odb flow/clock_taps.tcl flow/tap_regions.tcl $(FLOW_HOOKS)/trunk_layers.tcl $(FLOW_DIR)/cts_args.txt
$(FLOW_DIR)/09_cts_repair.sha256: $(FLOW_DIR)/08_cts.odb
$(FLOW_DIR)/10_global_route.sha256: $(FLOW_DIR)/09_cts_repair.odb flow/congestion_map.tcl
$(FLOW_DIR)/11_detailed_route.sha256: $(FLOW_DIR)/10_global_route.odb $(FLOW_HOOKS)/clear_markers.tcl \
    $(FLOW_HOOKS)/routed_repair.tcl $(FLOW_HOOKS)/finish_route.tcl $(FLOW_DIR)/route_args.txt
$(FLOW_DIR)/12_eco.sha256: $(FLOW_DIR)/11_detailed_route.odb $(FLOW_HOOKS)/eco_repair.tcl \
    $(FLOW_HOOKS)/finish_route.tcl $(FLOW_HOOKS)/route_check.tcl $(FLOW_DIR)/11_trunk_SS.tcl $(FLOW_DIR)/11_trunk_FF.tcl

# The tools' own options of a stage, rewritten only when they change.
$(FLOW_DIR)/cts_args.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(strip $(CTS_ARGS) $(CLOCK_TREE))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/route_args.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ROUTE_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_DIR)/13_finish.sha256: $(FLOW_DIR)/12_eco.odb

$(FLOW_DIR)/%.sha256: flow/%.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha256
	$(call run_stage,flow/$*.tcl,$(FLOW_DIR)/logs/$*.log)

# The ECO starts from the timing of each corner in a session of its own.
$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_eco.sha256
	$(call corner_reports,11_detailed_route,$(FLOW_DIR)/11_detailed_route.spef,before_eco)
	$(call run_stage,flow/12_eco.tcl,$(FLOW_DIR)/logs/12_eco.log)

$(PLACED_DEF) $(FLOW_DIR)/07_repair.v: $(FLOW_DIR)/07_repair.odb
$(FLOW_DIR)/11_detailed_route.def $(FLOW_DIR)/11_detailed_route.spef: $(FLOW_DIR)/11_detailed_route.odb

# The clock trunk as the sign-off's extraction reads it, and the delays of its
# last arcs at each corner on that reading, for the ECO stage's hold repair.
$(FLOW_DIR)/11_trunk.spef: $(FLOW_DIR)/11_detailed_route.def flow/trunk_parasitics.tcl
	$(call run_extraction,flow/trunk_parasitics.tcl,$(FLOW_DIR)/logs/11_trunk.log,TRUNK_DEF=$< TRUNK_SPEF=$@)

$(FLOW_DIR)/11_trunk_%.tcl: $(FLOW_DIR)/11_trunk.spef $(FLOW_DIR)/11_detailed_route.spef flow/trunk_delta.tcl
	$(call run_stage,flow/trunk_delta.tcl,$(FLOW_DIR)/logs/11_trunk_$*.log,CORNER=$* TRUNK_STAGE=11_detailed_route \
	    STAGE_SPEF=$(FLOW_DIR)/11_detailed_route.spef TRUNK_SPEF=$< TRUNK_DELTA=$@)

FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/groyne.def
FINAL_GDS := $(FINAL_DIR)/groyne.gds
FINAL_SPEF := $(FINAL_DIR)/groyne.spef
# The finish stage writes these beside its database. Whatever is made from
# them also names the database, so that a rebuilt stage brings them along.
ifndef ECO
$(FINAL_DEF) $(FINAL_DIR)/groyne.v $(FINAL_DIR)/groyne.spef: $(FLOW_DIR)/13_finish.odb
else
$(FINAL_DIR)/groyne.v $(FINAL_DIR)/groyne.spef: $(FLOW_DIR)/13_finish.odb
endif

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/13_finish.odb flow/stream_gds.py
	$(call stream_gds,$(FINAL_DEF),$@)

# metal-only change
# eco/$(ECO).tcl rewires spare cells on the routed base layers and lists the
# nets that gain or lose a pin. Those nets alone are routed, in a session in
# which every other net is held as it is (flow/eco_route.tcl), and their
# wiring is spliced into the DEF of the start, so that no other wire moves.
# The database, netlist and parasitics of the change come from that DEF.
SIGNOFF_CONFIG := signoff/groyne$(if $(ECO),-eco).toml
ECO_START := $(BASE_FLOW_DIR)/13_finish.odb
ECO_LAYERS ?=

ifdef ECO
$(ECO_START): FORCE
	$(MAKE) final REV=$(REV) ECO=

$(FLOW_DIR)/change.sha256: $(ECO_START) eco/$(ECO).tcl flow/eco_spares.tcl flow/common.tcl flow/settings.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/connected.def: $(FLOW_DIR)/change.sha256
	$(call run_stage,eco/$(ECO).tcl,$(FLOW_DIR)/logs/change.log,ECO_START=$(ECO_START))

$(FLOW_DIR)/eco_layers.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_LAYERS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/connected.def $(FLOW_DIR)/eco_layers.txt flow/eco_route.tcl \
    $(FLOW_HOOKS)/eco_detailed_route.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/routed_changes.def: $(FLOW_DIR)/route.sha256
	$(call run_stage,flow/eco_route.tcl,$(FLOW_DIR)/logs/route.log,ECO_DEF=$(FLOW_DIR)/connected.def \
	    ECO_NETS=$(FLOW_DIR)/changed_nets.txt ECO_ROUTED_DEF=$@ ECO_FREED=$(FLOW_DIR)/freed_nets.txt \
	    ECO_LAYERS=$(ECO_LAYERS))

$(FINAL_DEF): $(FLOW_DIR)/routed_changes.def scripts/def_splice.py
	@mkdir -p $(@D)
	python3 scripts/def_splice.py --connectivity $(FLOW_DIR)/connected.def --routed $< \
	    --nets $(FLOW_DIR)/changed_nets.txt --freed $(FLOW_DIR)/freed_nets.txt --output $@

$(FLOW_DIR)/13_finish.odb: $(FINAL_DEF) flow/eco_finish.tcl
	$(call run_stage,flow/eco_finish.tcl,$(FLOW_DIR)/logs/finish.log)
endif

metal-eco: $(FLOW_DIR)/13_finish.odb

# What the change did to the layout of its start: cells, nets and masks.
eco-compare: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/reports
	cat $(FLOW_DIR)/changed_nets.txt $(FLOW_DIR)/freed_nets.txt > $(FLOW_DIR)/rerouted_nets.txt
	python3 scripts/compare_routing.py --start $(BASE_FLOW_DIR)/final/groyne.def --other $(FINAL_DEF) \
	    --lef $(TECH_LEF) --allow $(FLOW_DIR)/rerouted_nets.txt > $(FLOW_DIR)/reports/compare_routing.txt \
	    || { tail -5 $(FLOW_DIR)/reports/compare_routing.txt; exit 1; }
	@tail -3 $(FLOW_DIR)/reports/compare_routing.txt

floorplan: $(FLOW_DIR)/01_floorplan.odb
tapcell: $(FLOW_DIR)/02_tapcell.odb
pdn: $(FLOW_DIR)/03_pdn.odb
scan-swap: $(FLOW_DIR)/04_scan_swap.odb
global-place: $(FLOW_DIR)/05_global_place.odb
scan-stitch: $(FLOW_DIR)/06_scan_stitch.odb
place: $(FLOW_DIR)/07_repair.odb
cts: $(FLOW_DIR)/08_cts.odb
cts-repair: $(FLOW_DIR)/09_cts_repair.odb
global-route: $(FLOW_DIR)/10_global_route.odb
route: $(FLOW_DIR)/11_detailed_route.odb
eco: $(FLOW_DIR)/12_eco.odb
finish final: $(FLOW_DIR)/13_finish.odb
gds: $(FINAL_GDS)

# hand-off views
# LEF and Liberty are committed under views/REV; netlist, GDS and SPEF are
# only built. The kit has one set of extraction rules, so the SPEF of both
# corners is one extraction.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_FILES := groyne.lef groyne_ss.lib groyne_ff.lib groyne_func.sdc groyne_scan_shift.sdc \
              groyne.v groyne.gds groyne_ss.spef groyne_ff.spef
COMMITTED_VIEWS := groyne.lef groyne_ss.lib groyne_ff.lib

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@ls -l $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# Timing models come from the functional constraints without port drivers.
$(VIEWS_DIR)/func_no_drivers.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/groyne.lef: $(FLOW_DIR)/13_finish.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/lef.log,VIEW=lef VIEW_FILE=$@)

$(VIEWS_DIR)/groyne_%.lib: $(FLOW_DIR)/13_finish.odb $(VIEWS_DIR)/func_no_drivers.sdc flow/views.tcl
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/liberty_$*.log,VIEW=liberty CORNER=$(shell echo $* | tr a-z A-Z) \
	    VIEW_SDC=$(VIEWS_DIR)/func_no_drivers.sdc VIEW_FILE=$@)

$(VIEWS_DIR)/groyne_func.sdc: $(FLOW_DIR)/13_finish.odb $(SDC_FUNC) flow/views.tcl
	@mkdir -p $(@D)
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/sdc_func.log,VIEW=sdc VIEW_SDC=$(SDC_FUNC) VIEW_FILE=$@)

$(VIEWS_DIR)/groyne_scan_shift.sdc: $(FLOW_DIR)/13_finish.odb $(SDC_SHIFT) flow/views.tcl
	@mkdir -p $(@D)
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/sdc_scan_shift.log,VIEW=sdc VIEW_SDC=$(SDC_SHIFT) VIEW_FILE=$@)

$(VIEWS_DIR)/groyne.v: $(FINAL_DIR)/groyne.v $(FLOW_DIR)/13_finish.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/groyne.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/groyne_ss.spef $(VIEWS_DIR)/groyne_ff.spef: $(FINAL_SPEF) $(FLOW_DIR)/13_finish.odb
	@mkdir -p $(@D)
	cp $< $@

# The committed LEF and Liberty of $(REV), which sign-off compares with the
# ones just built.
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views/$(REV)$(if $(ECO),-$(ECO))
	cp $^ views/$(REV)$(if $(ECO),-$(ECO))/

# congestion probe of the placement, before the clock tree
congestion: $(FLOW_DIR)/07_repair.odb
	$(call run_stage,flow/congestion.tcl,$(FLOW_DIR)/logs/congestion.log)
	@cat $(FLOW_DIR)/reports/congestion.txt

# pictures
image: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(PLACED_DEF) flow/image.tcl
	$(call draw,$(PLACED_DEF),$@)

layout-image: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FINAL_DEF) flow/image.tcl
	$(call draw,$(FINAL_DEF),$@,1)

# The README's picture: macros, the main units' registers, other cells and
# pins of the routed layout, with a legend.
unit-image: $(FLOW_DIR)/units.png

$(FLOW_DIR)/units.png: $(FINAL_DEF) flow/unit_picture.py
	python3 flow/unit_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	    --out $(FLOW_DIR)/units.ppm --legend $(FLOW_DIR)/units.mvg
	$(SCALER) $(FLOW_DIR)/units.ppm -resize 640x -background black -extent 640x484 -font DejaVu-Sans \
	    -draw "$$(cat $(FLOW_DIR)/units.mvg)" -colors 64 $@

# timing of the routed design, one corner and mode a session; REPORT_ENDS
# names register pins whose paths are reported too (a metal-only change
# writes changed_ends.txt)
REPORT_ENDS ?= $(if $(ECO),$(FLOW_DIR)/changed_ends.txt)
timing-reports: $(FLOW_DIR)/13_finish.odb
	$(call corner_reports,13_finish,$(FINAL_DIR)/groyne.spef,final)

# The same on the routed database ahead of the ECO.
eco-reports: $(FLOW_DIR)/11_detailed_route.odb
	$(call corner_reports,11_detailed_route,$(FLOW_DIR)/11_detailed_route.spef,before_eco)

# checks
check-floorplan: $(FLOW_DIR)/07_repair.odb
	$(call run_stage,scripts/check_floorplan.tcl,$(FLOW_DIR)/logs/check_floorplan.log)
	@tail -4 $(FLOW_DIR)/logs/check_floorplan.log

# The broken layout of tests/cases must fail the check, on each of its faults.
check-floorplan-test: $(FLOW_DIR)/07_repair.odb
	@mkdir -p $(FLOW_DIR)/logs
	@if CHECK_FLOORPLAN_EDIT=tests/cases/check_floorplan/broken_layout.tcl $(ROUTER) -threads $(THREADS) \
	    -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_test.log 2>&1; then \
	    echo "check_floorplan passed a broken layout"; exit 1; fi
	@for check in utilization "macro orientation" "macro keep-outs" "pin sides" "scan chains" signals; do \
	    grep -q "^FAIL $$check" $(FLOW_DIR)/logs/check_floorplan_test.log \
	        || { echo "check_floorplan missed the broken $$check"; exit 1; }; done
	@echo "check_floorplan fails the broken layout on each of its six faults"

check-modes: $(FLOW_DIR)/07_repair.odb
	$(call run_stage,flow/check_modes.tcl,$(FLOW_DIR)/logs/check_func.log,MODE_SDC=$(SDC_FUNC))
	$(call run_stage,flow/check_modes.tcl,$(FLOW_DIR)/logs/check_scan_shift.log,MODE_SDC=$(SDC_SHIFT))
	@grep -h "^mode" $(FLOW_DIR)/logs/check_func.log $(FLOW_DIR)/logs/check_scan_shift.log

equivalence: EQUIVALENCE_SYNTH = $(SYNTH_DIR)
equivalence: EQUIVALENCE_NETLIST = $(FLOW_DIR)/07_repair.v
equivalence: $(FLOW_DIR)/07_repair.odb
	$(run_equivalence)

early: $(PLACED_DEF)
	$(call run_early,$(PLACED_DEF))

ci-flow:
	$(MAKE) synth REV=bins
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-test
	$(MAKE) check-floorplan-spares-test
	$(MAKE) check-modes
	$(MAKE) equivalence
	$(MAKE) early

# Both candidates route one netlist, even while the RTL moves on.
candidates: $(NETLIST)
	$(MAKE) -o $(NETLIST) -o $(SYNTH_DIR)/inputs.sha256 congestion image FLOORPLAN=a
	$(MAKE) -o $(NETLIST) -o $(SYNTH_DIR)/inputs.sha256 congestion image FLOORPLAN=b

ci:
	$(run_signoff_ci)
	$(MAKE) fit-rc-test
	$(MAKE) clock-bound-test
	$(MAKE) signoff-scripts-test
	$(MAKE) spare-distance-test
	$(MAKE) hold-cells-test
	$(MAKE) compare-routing-test
	$(MAKE) power-report-test
	$(MAKE) added-cells-test
	$(MAKE) workload-vcd-check-test
	$(MAKE) ci-flow

# The whole sign-off of one revision, on a layout built to GDS from this
# checkout: the command first, then the project's own scripts. Every part
# runs, and the target fails if any of them failed.
ROUTED_DB := $(FLOW_DIR)/13_finish.odb
UTILIZATION_TARGET := $(if $(filter bins,$(REV)),48,44)
SCRIPTS_DIR := $(BUILD)/scripts

ifdef BOTH_REVISIONS
signoff:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff.failed
	-$(MAKE) signoff REV=base || echo "base" >> $(BUILD)/signoff.failed
	-$(MAKE) signoff REV=bins || echo "bins" >> $(BUILD)/signoff.failed
	-$(MAKE) compare-layouts || echo "layout comparison" >> $(BUILD)/signoff.failed
	@if [ -s $(BUILD)/signoff.failed ]; then echo "failed:"; cat $(BUILD)/signoff.failed; exit 1; fi
else
signoff: $(FINAL_GDS) $(FINAL_DIR)/groyne.v $(FINAL_SPEF) $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@rm -f $(FLOW_DIR)/signoff.failed
	-$(run_signoff) || echo "sign-off command" >> $(FLOW_DIR)/signoff.failed
	-$(MAKE) signoff-scripts || echo "own scripts" >> $(FLOW_DIR)/signoff.failed
	@if [ -s $(FLOW_DIR)/signoff.failed ]; then echo "failed:"; cat $(FLOW_DIR)/signoff.failed; exit 1; fi
endif

# The release bars, on the all-layer layouts of both revisions, or on one
# revision with a metal-only change when REV and ECO are named.
ifdef BOTH_REVISIONS
release:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/release.failed
	-$(MAKE) release REV=base || echo "base" >> $(BUILD)/release.failed
	-$(MAKE) release REV=bins || echo "bins" >> $(BUILD)/release.failed
	@if [ -s $(BUILD)/release.failed ]; then echo "failed:"; cat $(BUILD)/release.failed; exit 1; fi
else
release: $(FINAL_GDS) $(FINAL_DIR)/groyne.v $(FINAL_SPEF) $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(run_release)
endif

# The clock tree is measured on the sign-off command's own extraction of this
# layout and on the flow's. The sign-off extraction prices the trunk's 0.16 um
# wires at the least width, which the GDS does not have, so the flow's
# extraction, which reads the drawn width, must pass too.
# SIGNOFF_OUT names the output folder of the sign-off run whose extraction the
# scripts read, for a run made with its own --out.
SIGNOFF_OUT ?= $(BUILD)/signoff/groyne-$(REV)$(if $(ECO),-$(ECO))
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
signoff-scripts: $(FINAL_GDS) $(FINAL_DIR)/groyne.v $(FINAL_SPEF)
	@mkdir -p $(SCRIPTS_DIR)
	@status=0; \
	ROUTER=$(ROUTER) THREADS=$(THREADS) scripts/signoff/clock_tree.tcl --design $(ROUTED_DB) \
	    --liberty-ss $(LIB_SS) --liberty-ff $(LIB_FF) \
	    --sdc-func $(SDC_FUNC) --sdc-scan_shift $(SDC_SHIFT) \
	    --spef-ss $(SIGNOFF_PARASITICS)/SS.spef --spef-ff $(SIGNOFF_PARASITICS)/FF.spef \
	    --clock core_clk --max-latency 350 --max-skew 80 || status=1; \
	ROUTER=$(ROUTER) THREADS=$(THREADS) scripts/signoff/clock_tree.tcl --design $(ROUTED_DB) \
	    --liberty-ss $(LIB_SS) --liberty-ff $(LIB_FF) --sdc-func $(SDC_FUNC) \
	    --spef-ss $(FINAL_SPEF) --spef-ff $(FINAL_SPEF) \
	    --clock core_clk --max-latency 350 --max-skew 80 || status=1; \
	ROUTER=$(ROUTER) THREADS=$(THREADS) scripts/signoff/utilization.tcl --design $(BASE_FLOW_DIR)/07_repair.odb \
	    --halo 4.0 1.5 --freeze --target $(UTILIZATION_TARGET) --band 2 || status=1; \
	ROUTER=$(ROUTER) THREADS=$(THREADS) scripts/signoff/vt_share.tcl --design $(ROUTED_DB) --max 32 || status=1; \
	ROUTER=$(ROUTER) THREADS=$(THREADS) python3 scripts/signoff/scan_shift.py --design $(ROUTED_DB) \
	    --liberty $(LIB_SS) --netlist $(FINAL_DIR)/groyne.v --top groyne \
	    --cells $(PLATFORM_DIR)/verilog/stdcell --models tb/models/fakeram*.v \
	    --hold scan_en=1 scan_mode=1 --work $(SCRIPTS_DIR)/scan_shift-$(REV) || status=1; \
	SIM="$(XCHECK_SIM)" python3 scripts/signoff/xcheck.py --netlist $(FINAL_DIR)/groyne.v \
	    --cells $(PLATFORM_DIR)/verilog/stdcell --models tb/models/fakeram*.v \
	    --work $(SCRIPTS_DIR)/xcheck-$(REV) || status=1; \
	$(SPARE_DISTANCE) || status=1; \
	$(if $(ECO),$(MAKE) eco-compare || status=1;) \
	$(if $(filter bins,$(REV)),python3 scripts/compare_layouts.py --reference $(BUILD)/flow-base/final/groyne.def \
	    --other $(FINAL_DEF) || status=1;) \
	exit $$status

# Timing of a routed stage at SS and FF and in each mode, one session each:
# $(call corner_reports,stage,spef,name)
define corner_reports
	@mkdir -p $(FLOW_DIR)/logs
	@for corner in SS FF; do for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    name=$(3)_$$(echo $$corner | tr A-Z a-z)_$$(basename $$sdc .sdc | sed 's/^groyne_//'); \
	    REPORT_STAGE=$(1) REPORT_SPEF=$(2) REPORT_NAME=$$name CORNER=$$corner MODE_SDC=$$sdc REPORT_ENDS=$(REPORT_ENDS) \
	        $(ROUTER) -threads $(THREADS) -exit flow/corner_report.tcl > $(FLOW_DIR)/logs/timing_$$name.log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/logs/timing_$$name.log; exit 1; }; done; done
	@grep -H "^worst slack\|^tns" $(FLOW_DIR)/reports/timing_$(3)_*.txt
endef

# One outline, pin placement and macro placement for both revisions.
# The estimate's wire values (flow/fitted_rc.tcl), fitted to a routed base and
# its sign-off extraction at SS; check-rc prices the routed $(REV) with them
# without a fit. Both need a whole sign-off of that revision first.
FIT_LABEL ?= the routed base
RC_FIT := python3 scripts/compare_layer_rc.py --rc $(PLATFORM_DIR)/setRC.tcl --lef $(TECH_LEF)

fit-rc:
	$(RC_FIT) --def $(BUILD)/flow-base/final/groyne.def --spef $(BUILD)/signoff/groyne-base/parasitics/SS.spef \
	    --label "$(FIT_LABEL)" --write flow/fitted_rc.tcl

check-rc:
	$(RC_FIT) --def $(FINAL_DEF) --spef $(BUILD)/signoff/groyne-$(REV)/parasitics/SS.spef --check flow/fitted_rc.tcl

# The fit must refuse a DEF without nets and a layout too small to fit.
fit-rc-test:
	@for case in no_nets one_net; do \
	    if $(RC_FIT) --def tests/cases/layer_rc/$$case.def --spef tests/cases/layer_rc/one_net.spef \
	        --write $(BUILD)/fit-rc-test.tcl > $(BUILD)/fit-rc-test.log 2>&1; then \
	        echo "FAIL fit-rc-test: $$case passed"; exit 1; fi; \
	    grep -q "could not run" $(BUILD)/fit-rc-test.log || { echo "FAIL fit-rc-test: $$case"; cat $(BUILD)/fit-rc-test.log; exit 1; }; \
	    echo "$$case: $$(tail -1 $(BUILD)/fit-rc-test.log)"; \
	done
	@echo "PASS fit-rc-test"

# The least insertion delay that the floorplan allows, against both routed
# revisions and their sign-off extraction.
clock-bound:
	ROUTER=$(ROUTER) THREADS=$(THREADS) python3 scripts/clock_bound.py \
	    --def $(BUILD)/flow-base/final/groyne.def --spef $(BUILD)/signoff/groyne-base/parasitics/SS.spef \
	    --rc $(PLATFORM_DIR)/setRC.tcl --fitted flow/fitted_rc.tcl --lef $(TECH_LEF) $(SC_LEF) \
	    --liberty-ss $(LIB_SS) --liberty-tt $(subst _SS_,_TT_,$(LIB_SS)) --sdc $(SDC_FUNC) \
	    --layout base $(BUILD)/flow-base/13_finish.odb $(BUILD)/signoff/groyne-base/parasitics/SS.spef \
	    --layout bins $(BUILD)/flow-bins/13_finish.odb $(BUILD)/signoff/groyne-bins/parasitics/SS.spef \
	    --work $(BUILD)/clock-bound

# The bound must refuse too few trunk nets and an unparsed extraction.
clock-bound-test:
	@mkdir -p $(BUILD)
	@for spef in trunk broken; do \
	    if python3 scripts/clock_bound.py --def tests/cases/clock_bound/trunk.def \
	        --spef tests/cases/clock_bound/$$spef.spef --rc $(PLATFORM_DIR)/setRC.tcl --fitted flow/fitted_rc.tcl \
	        --lef $(TECH_LEF) --liberty-ss $(LIB_SS) --liberty-tt $(LIB_SS) --sdc $(SDC_FUNC) \
	        --work $(BUILD)/clock-bound-test > $(BUILD)/clock-bound-test.log 2>&1; then \
	        echo "FAIL clock-bound-test: $$spef passed"; exit 1; fi; \
	    grep -q "could not run" $(BUILD)/clock-bound-test.log || \
	        { echo "FAIL clock-bound-test: $$spef"; cat $(BUILD)/clock-bound-test.log; exit 1; }; \
	done
	@echo "PASS clock-bound-test"

# Late core_clk sinks of the routed $(REV), grouped by the branch that they
# share, on the sign-off extraction at SS.
clock-branches:
	@mkdir -p $(FLOW_DIR)/reports
	ROUTER=$(ROUTER) THREADS=$(THREADS) scripts/clock_branches.tcl --design $(ROUTED_DB) --liberty $(LIB_SS) \
	    --sdc $(SDC_FUNC) --spef $(SIGNOFF_PARASITICS)/SS.spef --clock core_clk \
	    --above $(or $(ABOVE),330) > $(FLOW_DIR)/reports/clock_branches.txt
	@tail -1 $(FLOW_DIR)/reports/clock_branches.txt

compare-layouts:
	python3 scripts/compare_layouts.py --reference $(BUILD)/flow-base/final/groyne.def \
	    --other $(BUILD)/flow-bins/final/groyne.def

# The routing comparison of a metal-only change must fail a moved cell, an
# unlisted net and each bad splice.
# compare-routing-test ROUTED=1 adds three cases on the routed $(REV).
compare-routing-test:
	TECH_LEF=$(TECH_LEF) ROUTED_DEF=$(if $(ROUTED),$(FINAL_DEF)) sh scripts/compare_routing_selftest.sh

compare-layouts-test:
	PLACED_DEF=$(BUILD)/flow-base/07_repair.def sh scripts/compare_layouts_selftest.sh

# cells of the routed design by unit and kind
cell-report: $(FLOW_DIR)/13_finish.odb flow/cell_report.tcl
	$(call run_stage,flow/cell_report.tcl,$(FLOW_DIR)/logs/cell_report.log,REPORT_STAGE=13_finish)
	@sed -n '/^unit /,$$p' $(FLOW_DIR)/logs/cell_report.log | tee $(FLOW_DIR)/reports/cell_report.txt

# Power of a routed layout by the sign-off's groups, by kind and unit, and for
# each macro, from the power folder of a whole sign-off run; nothing is built.
# ACTIVITY names that run's activity file (activity/activity.tcl), which
# prices the macros' clock pins and gives their enable duty.
POWER_DIR ?= $(SIGNOFF_OUT)/power
REPORT_DB ?= $(ROUTED_DB)
ACTIVITY ?=
.PHONY: power-report power-report-test
power-report:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs && rm -f $(FLOW_DIR)/reports/power_report.txt
	POWER_DIR=$(POWER_DIR) REPORT_DB=$(REPORT_DB) ACTIVITY=$(ACTIVITY) POWER_REPORT=$(FLOW_DIR)/reports/power_report.txt \
	    $(ROUTER) -threads $(THREADS) -exit flow/power_report.tcl > $(FLOW_DIR)/logs/power_report.log 2>&1 \
	    || { grep -h "FLOW-ERROR" $(FLOW_DIR)/logs/power_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/power_report.txt

# The power report must give the expected tables on the good case of
# tests/cases/power_report and refuse each bad one (case:activity file).
POWER_CASES := tests/cases/power_report
POWER_BAD_CASES := unknown_instance:activity truncated:activity no_clocks:activity no_column:activity \
    unreconciled:activity good:activity_no_enable
POWER_TEST_DIR := $(BUILD)/power-report-test
power-report-test:
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)
	@POWER_DIR=$(POWER_CASES)/good/power REPORT_DB=$(POWER_CASES)/block.def ACTIVITY=$(POWER_CASES)/activity.tcl \
	    POWER_REPORT=$(POWER_TEST_DIR)/good.txt $(ROUTER) -threads $(THREADS) -exit flow/power_report.tcl \
	    > $(POWER_TEST_DIR)/good.log 2>&1 || { echo "FAIL power-report-test: good"; tail -3 $(POWER_TEST_DIR)/good.log; exit 1; }
	@tail -n +3 $(POWER_TEST_DIR)/good.txt | diff - $(POWER_CASES)/good/expected.txt \
	    || { echo "FAIL power-report-test: good gives other tables"; exit 1; }
	@echo "good: as expected"
	@for case in $(POWER_BAD_CASES); do \
	    folder=$(POWER_CASES)/$${case%%:*}; log=$(POWER_TEST_DIR)/$${case%%:*}-$${case##*:}.log; \
	    if POWER_DIR=$$folder/power REPORT_DB=$(POWER_CASES)/block.def ACTIVITY=$(POWER_CASES)/$${case##*:}.tcl \
	        POWER_REPORT=$(POWER_TEST_DIR)/bad.txt $(ROUTER) -threads $(THREADS) -exit flow/power_report.tcl \
	        > $$log 2>&1; then echo "FAIL power-report-test: $$case passed"; exit 1; fi; \
	    grep -q "could not run" $$log || { echo "FAIL power-report-test: $$case"; tail -3 $$log; exit 1; }; \
	    echo "$$case: $$(grep -h 'could not run' $$log | tail -1)"; \
	done
	@echo "PASS power-report-test"

# Cells that each layout step added or took out, by reason, from the stage
# databases of FLOW_DIR. They are read as plain files, so no stage is built.
.PHONY: added-cells added-cells-test
added-cells:
	@mkdir -p $(FLOW_DIR)/logs
	$(ROUTER) -threads $(THREADS) -exit flow/added_cells.tcl > $(FLOW_DIR)/logs/added_cells.log 2>&1 \
	    || { grep -h "^any \|FLOW-ERROR\|ERROR" $(FLOW_DIR)/logs/added_cells.log | tail -5; exit 1; }
	@cat $(FLOW_DIR)/reports/added_cells.txt

# The count must stop on a missing stage, stages out of order, a database
# that cannot be read and a cell of no known step.
added-cells-test:
	ROUTER=$(ROUTER) sh scripts/added_cells_selftest.sh

# Each own sign-off script must fail on its bad input.
signoff-scripts-test:
	ROUTER=$(ROUTER) SIM="$(XCHECK_SIM)" THREADS=$(THREADS) sh scripts/signoff/selftest.sh

# Port activity of the workload test for the router's power: a VCD of every
# port of groyne, from sim/port_dump.sv bound into the design under the
# testbench. It covers the whole run, unless DUMP_START_NS and DUMP_CYCLES cut
# a window of core_clk cycles from the first falling edge after that time.
# On base, DUMP_START_NS=38000 DUMP_CYCLES=2048 holds the end of the decode of
# sector 1 and its record, with sector 2 waiting in the buffer, and then the
# first 1,044 beats of sector 3 (576 on bins, whose record comes 415 ns later).
WORKLOAD_DIR := $(BUILD)/workload-$(REV)
WORKLOAD_SOURCES := tb/groyne_tb.sv $(wildcard tb/models/*.v) sim/port_dump.sv
WORKLOAD_PLUSARGS := +test=workload +cases=tests/cases +dump_file=$(WORKLOAD_DIR)/dump.vcd \
    $(if $(DUMP_START_NS),+dump_start_ns=$(DUMP_START_NS)) $(if $(DUMP_CYCLES),+dump_cycles=$(DUMP_CYCLES))
PORT_CHECK := python3 scripts/check_port_vcd.py --design designs/groyne-$(REV).json

.PHONY: workload-vcd workload-vcd-check workload-vcd-check-test

# A window ends in $dumpoff, which turns every port unknown, and the simulator
# stamps the end of the run behind it, so the dump is cut there.
workload-vcd:
	@mkdir -p $(WORKLOAD_DIR) && rm -f $(WORKLOAD_DIR)/ports.vcd
	$(call run_bench,groyne_tb,$(WORKLOAD_SOURCES),$(WORKLOAD_PLUSARGS),$(WORKLOAD_DIR)/bench.log)
	sed '/^\$$dumpoff/,$$d' $(WORKLOAD_DIR)/dump.vcd > $(WORKLOAD_DIR)/ports.vcd
	@rm $(WORKLOAD_DIR)/dump.vcd
	@grep -h "^port dump" $(WORKLOAD_DIR)/bench.log
	@ls -l $(WORKLOAD_DIR)/ports.vcd

workload-vcd-check:
	$(PORT_CHECK) --vcd $(WORKLOAD_DIR)/ports.vcd --handshake det_valid:det_ready \
	    --handshake grd_valid:grd_ready --busy

# The check must pass the short dump of every port and fail the one without a
# port and the one with a slow clock.
workload-vcd-check-test:
	@mkdir -p $(WORKLOAD_DIR)
	@$(PORT_CHECK) --vcd tests/cases/workload_vcd/ports.vcd > $(WORKLOAD_DIR)/check-test.log 2>&1 \
	    || { cat $(WORKLOAD_DIR)/check-test.log; echo "FAIL workload-vcd-check-test: ports.vcd failed"; exit 1; }
	@for case in missing_port:"port scan_out" slow_clock:"clock core_clk"; do \
	    if $(PORT_CHECK) --vcd tests/cases/workload_vcd/$${case%%:*}.vcd > $(WORKLOAD_DIR)/check-test.log 2>&1; then \
	        echo "FAIL workload-vcd-check-test: $${case%%:*} passed"; exit 1; fi; \
	    grep -q "^fault: $${case#*:}" $(WORKLOAD_DIR)/check-test.log \
	        || { cat $(WORKLOAD_DIR)/check-test.log; echo "FAIL workload-vcd-check-test: $${case%%:*}"; exit 1; }; \
	    grep "^fault:" $(WORKLOAD_DIR)/check-test.log; \
	done
	@echo "PASS workload-vcd-check-test"

include scripts/signoff/spares.mk
include scripts/hold_cells/hold_cells.mk

clean-flow:
	rm -rf $(BUILD)/flow-*

FORCE:
