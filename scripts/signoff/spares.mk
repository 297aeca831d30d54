# Spare cells: distance from the registers to the clusters on the final DEF,
# and the self-tests of the spare checks.

.PHONY: spare-distance spare-distance-test check-floorplan-spares-test

SPARE_DISTANCE = python3 scripts/signoff/spare_distance.py --def $(FINAL_DEF) \
    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --max-distance 30 --min-share 1 --max-share 2

spare-distance: $(FINAL_DEF)
	$(SPARE_DISTANCE)

# The good block must pass and every bad one fail, each for its own reason.
spare-distance-test:
	WORK=$(BUILD)/scripts/spare_distance_selftest sh scripts/signoff/spare_distance_selftest.sh

# The placed design with one faulty spare cluster in place of its own spares:
# the spare check must fail on each fault, while the scan checks pass over
# the spare scan flop.
SPARE_FAULTS_LOG = $(FLOW_DIR)/logs/check_floorplan_spares_test.log
check-floorplan-spares-test: $(FLOW_DIR)/07_repair.odb
	@mkdir -p $(FLOW_DIR)/logs
	@if CHECK_FLOORPLAN_EDIT=tests/cases/spares/floorplan_faults.tcl $(ROUTER) -threads $(THREADS) \
	    -exit scripts/check_floorplan.tcl > $(SPARE_FAULTS_LOG) 2>&1; then \
	    echo "check_floorplan passed faulty spares"; exit 1; fi
	@for line in "FAIL spare cells" "PASS scan chains" "PASS scan enable"; do \
	    grep -q "^$$line" $(SPARE_FAULTS_LOG) || { echo "check_floorplan: no '$$line' line"; exit 1; }; done
	@for fault in "spare_c99_dff_1 is a scan flop" "spare_c99_nand2_1/Y drives spare_c99_inv_1" \
	    "spare_c99_inv_1/A is driven by spare_c99_nand2_1" "spare_c99_nor2_1 is PLACED, not fixed" \
	    "spare_c99_buf_1 is not dont_touch" "spare_c99_dff_2 is dont_touch" \
	    "spare_c99_xor2_1 is a NOR2x1_ASAP7_75t_L, not a xor2" "spare_c99_nand2 does not follow" \
	    "c99 holds 2 dff, spare_mix plans 1"; do \
	    grep -qF "spare fault: $$fault" $(SPARE_FAULTS_LOG) \
	        || { echo "check_floorplan missed the spare fault: $$fault"; exit 1; }; done
	@echo "check_floorplan fails the faulty spares on each of their nine faults and passes them over in the scan checks"
