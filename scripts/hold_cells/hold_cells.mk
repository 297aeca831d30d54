# Hold cells and hold ends of built layouts

# The build folder of a release (flow-base, flow-bins and signoff below it),
# and of an earlier one to set beside it.
HOLD_BUILD ?=
HOLD_OLD ?=
HOLD_REVS ?= base bins
HOLD_STAGES ?= 09_cts_repair 10_global_route 11_detailed_route
HOLD_PORT ?= det_llr[*]
HOLD_WORK = $(BUILD)/hold-cells
HOLD_SCRIPTS = scripts/hold_cells
HOLD_STAGE_DBS = 07_repair 08_cts 09_cts_repair 10_global_route 11_detailed_route 12_eco 13_finish

.PHONY: hold-cells hold-batches hold-cost hold-estimate hold-ports hold-cells-test hold-build

# Every layout is named by its release folder and revision, as in
# build/hold-cells/<folder>-base.
hold_layouts = $(foreach build,$(HOLD_BUILD) $(HOLD_OLD),$(foreach rev,$(HOLD_REVS),$(build):$(rev)))

hold-build:
	@test -n "$(HOLD_BUILD)" || { echo "HOLD_BUILD must name the build folder of a release"; exit 1; }
	@for build in $(HOLD_BUILD) $(HOLD_OLD); do for rev in $(HOLD_REVS); do \
	    test -d $$build/flow-$$rev || { echo "no layout $$build/flow-$$rev"; exit 1; }; done; done

# A stage's table is written again only when its database is newer.
hold-cells: hold-build
	@mkdir -p $(HOLD_WORK)
	@for layout in $(hold_layouts); do \
	    build=$${layout%:*}; rev=$${layout##*:}; tables=$(HOLD_WORK)/$$(basename $$build)-$$rev; \
	    for stage in $(HOLD_STAGE_DBS); do \
	        [ $$tables/$$stage.tsv -nt $$build/flow-$$rev/$$stage.odb ] && continue; \
	        mkdir -p $$tables/logs; \
	        ROUTER=$(ROUTER) THREADS=$(THREADS) $(HOLD_SCRIPTS)/hold_cells.tcl --design $$build/flow-$$rev/$$stage.odb \
	            --out $$tables/$$stage.tsv > $$tables/logs/$$stage.log 2>&1 \
	            || { tail -3 $$tables/logs/$$stage.log; exit 1; }; \
	        grep -h "^hold_cells:" $$tables/logs/$$stage.log; \
	    done; \
	    report=$$tables/logs/cell_report.log; \
	    if [ ! $$report -nt $$build/flow-$$rev/13_finish.odb ]; then \
	        FLOW_DIR=$$build/flow-$$rev REPORT_STAGE=13_finish $(ROUTER) -threads $(THREADS) -exit flow/cell_report.tcl \
	            > $$report.new 2>&1 || { tail -3 $$report.new; exit 1; }; \
	        mv $$report.new $$report; \
	    fi; \
	    held=$$(awk '$$1 == "total" && NF == 8 {print $$6}' $$report); \
	    listed=$$(($$(wc -l < $$tables/13_finish.tsv) - 1)); \
	    [ "$$held" = "$$listed" ] \
	        || { echo "$$tables: the cell report counts $$held hold cells, the table $$listed"; exit 1; }; \
	    echo "flow/cell_report.tcl on $$build/flow-$$rev/13_finish.odb:"; \
	    awk '($$1 == "unit" || $$1 == "total") && NF == 8' $$report; \
	done
	python3 $(HOLD_SCRIPTS)/hold_summary.py $(foreach layout,$(hold_layouts),\
	    $(HOLD_WORK)/$(notdir $(firstword $(subst :, ,$(layout))))-$(lastword $(subst :, ,$(layout))))

# The hold buffers that each stage added, cut into the calls of the repair
# that its log reports.
hold-batches: hold-cells
	@status=0; for layout in $(hold_layouts); do \
	    build=$${layout%:*}; rev=$${layout##*:}; tables=$(HOLD_WORK)/$$(basename $$build)-$$rev; \
	    for stage in $(HOLD_STAGES); do \
	        python3 $(HOLD_SCRIPTS)/hold_batches.py --tables $$tables --stage $$stage \
	            --log $$build/flow-$$rev/logs/$$stage.log || status=1; \
	    done; done; exit $$status

# Area and leakage from the kit's Liberty at SS, and leakage and power from
# the sign-off's power report on the workload; hold at the fakeram inputs in
# the sign-off's functional timing at FF.
hold-cost: hold-cells
	@status=0; for layout in $(hold_layouts); do \
	    build=$${layout%:*}; rev=$${layout##*:}; tables=$(HOLD_WORK)/$$(basename $$build)-$$rev; \
	    python3 $(HOLD_SCRIPTS)/hold_cost.py --tables $$tables --power $$build/signoff/groyne-$$rev/power/instances.tsv \
	        --liberty $(LIB_SS) || status=1; \
	    python3 $(HOLD_SCRIPTS)/fakeram_hold.py --timing $$build/signoff/groyne-$$rev/timing/func/FF/sta.tsv \
	        --instances $$build/signoff/groyne-$$rev/power/instances.tsv || status=1; \
	    done; exit $$status

# The hold ends that the repairs behind the tree and on the global route
# faced, with either wire pricing, and the clock arrivals at FF on the routed
# layout's own extraction. One session each.
hold_estimates := 08_cts:platform:placement 08_cts:fitted:placement \
    09_cts_repair:platform:global_routing 09_cts_repair:fitted:global_routing 11_detailed_route:fitted:spef

hold-estimate: hold-build
	@for layout in $(hold_layouts); do \
	    build=$${layout%:*}; rev=$${layout##*:}; work=$(HOLD_WORK)/$$(basename $$build)-$$rev/estimate; \
	    mkdir -p $$work; \
	    for session in $(hold_estimates); do \
	        stage=$${session%%:*}; estimate=$${session##*:}; pricing=$${session#*:}; pricing=$${pricing%:*}; \
	        name=$$stage-$$pricing-$$estimate; \
	        FLOW_DIR=$$build/flow-$$rev REV=$$rev HOLD_STAGE=$$stage HOLD_PRICING=$$pricing HOLD_ESTIMATE=$$estimate \
	            HOLD_SPEF=$$build/flow-$$rev/$$stage.spef HOLD_MARGIN=5 HOLD_REPORT=$$work/$$name.txt \
	            $(ROUTER) -threads $(THREADS) -exit $(HOLD_SCRIPTS)/hold_estimate.tcl > $$work/$$name.log 2>&1 \
	            || { grep -h "FLOW-ERROR\|ERROR" $$work/$$name.log | tail -5; exit 1; }; \
	        echo "== $$(basename $$build)-$$rev"; cat $$work/$$name.txt; \
	    done; done

# Hold from the detector inputs of the base of HOLD_BUILD at FF, one session
# each: the flow's routed stage, then the finished layout on the flow's and
# the sign-off's extraction, with the hand-off SDC and with the SDC read
# before the parasitics.
hold_port_sessions := \
    flow-stage:11_detailed_route.odb:11_detailed_route.spef:func: \
    flow-extraction:13_finish.odb:final/groyne.spef:func: \
    signoff-extraction:13_finish.odb:signoff:func: \
    signoff-extraction-handoff-sdc:13_finish.odb:signoff:views/groyne_func.sdc: \
    signoff-extraction-sdc-first:13_finish.odb:signoff:func:--sdc-first \
    flow-extraction-sdc-first:13_finish.odb:final/groyne.spef:func:--sdc-first

hold-ports: hold-build
	@mkdir -p $(HOLD_WORK)/ports
	@flow=$(HOLD_BUILD)/flow-base; signoff_spef=$(HOLD_BUILD)/signoff/groyne-base/parasitics/FF.spef; \
	for session in $(hold_port_sessions); do \
	    set -- $$(echo "$$session" | tr : ' '); name=$$1; design=$$2; spef=$$3; sdc=$$4; first=$${5:-}; \
	    [ $$spef = signoff ] && spef=$$signoff_spef || spef=$$flow/$$spef; \
	    [ $$sdc = func ] && sdc=$(SDC_FUNC) || sdc=$$flow/$$sdc; \
	    ROUTER=$(ROUTER) THREADS=$(THREADS) $(HOLD_SCRIPTS)/port_hold.tcl --design $$flow/$$design \
	        --liberty $(LIB_FF) --sdc $$sdc --spef $$spef --port '$(HOLD_PORT)' --clock core_clk $$first \
	        > $(HOLD_WORK)/ports/$$name.txt 2>&1 || { grep -h "^FAIL" $(HOLD_WORK)/ports/$$name.txt; exit 1; }; \
	    echo "== $$name: $$design, $$spef, $$sdc $$first"; tail -3 $(HOLD_WORK)/ports/$$name.txt; \
	done
	python3 $(HOLD_SCRIPTS)/spef_totals.py $(HOLD_BUILD)/flow-base/final/groyne.spef \
	    $(HOLD_BUILD)/signoff/groyne-base/parasitics/FF.spef

# Each script must fail on its bad input in tests/cases/hold_cells.
hold-cells-test:
	ROUTER=$(ROUTER) THREADS=$(THREADS) sh $(HOLD_SCRIPTS)/selftest.sh
