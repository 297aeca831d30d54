# Flow settings of groyne, by stage. Lengths in um.

# cells
# Placement and repair keep to the cells that synthesis may use, with the scan
# flops added, so that no repair brings in x1p or xp sizes or a flop without
# a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
# The core is 7.5 sites wide for every row, which makes it exactly 3:2. Its
# 884 rows (238.7 um) are fixed at RTL freeze: the frozen base netlist places at
# 44.1% of the core less the macros and their keep-outs.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_rows 884
set core_sites [expr {$core_rows * 15 / 2}]
set core_margin_x 3.24
set core_margin_y 2.16

# Macros sit on the M4 track pitch so that their pins line up with tracks.
# Stacked macros keep a gap, because wires into the pins at a macro's lower
# corner otherwise touch the supply pins and obstructions of the one below.
set macro_grid 0.048
set macro_gap 1.0

# Keep-out round every macro. Rows stop 4 um from its sides, which leaves the
# pin edge room to fan out on M4, and 1.5 um from its top and bottom.
set halo_x 4.0
set halo_y 1.5

set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# tap cells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set strap_m7 {width 0.544 spacing 0.128 pitch 21.6 offset 5.4}
# M8 and M9 carry no signals, so they are as dense as M7. At twice this pitch
# the lateral resistance of M8 and M7 between the M9 pins gave 5.2% of static
# drop, against 3% allowed. M5 at half the pitch of M6 halves the run of the
# M1 and M2 rails to a via stack; at 10.8 um the rows above the edge-sign
# macros still dropped 3.5%.
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 10.8}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 10.8}

# scan
set scan_chains 16
set scan_clock_chains {core_clk 15 pclk 1}
set asynchronous_inputs {core_rst_n presetn}
set scan_masters {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.60
# Rows taken by cells: 44% for the base netlist, which sets the outline, and
# about 48% for the bins drop in the same outline.
set utilization_target {base 44.0 bins 48.0}
set utilization_tolerance 2.0

# spare cells
# Clusters of spare gates for metal-only fixes (spare_cells.tcl), placed once
# the scan chains are stitched. Every register lies within spare_reach of a
# cluster's centre, which leaves 4 um of the 30 um allowed for the block's own
# spread. The mix follows the gates that the netlist uses most, with the
# AO and OAI gates that a change to a read mux or a decoder needs. At 2.7 um2
# a cluster the 68 clusters of the base take about 1.5% of its cell area of
# release 1.5, inside the 1 to 2% that the spare check holds; the 4.1 um2 of
# release 1.4 would pass 2% there.
set spare_reach 26
set spare_grid 2.7
set spare_row_margin 1.0
set spare_block_rows 3
set spare_tie_loads 24
set spare_mix {
    inv    INVx2_ASAP7_75t_L     3
    nand2  NAND2x1_ASAP7_75t_L   2
    nor2   NOR2x1_ASAP7_75t_L    2
    nand3  NAND3x1_ASAP7_75t_L   1
    nor3   NOR3x1_ASAP7_75t_L    1
    aoi21  AOI21x1_ASAP7_75t_L   1
    oai21  OAI21x1_ASAP7_75t_L   1
    aoi22  AOI22x1_ASAP7_75t_L   1
    oai22  OAI22x1_ASAP7_75t_L   1
    and2   AND2x2_ASAP7_75t_L    1
    or2    OR2x2_ASAP7_75t_L     1
    ao21   AO21x1_ASAP7_75t_L    2
    oa21   OA21x2_ASAP7_75t_L    1
    xor2   XOR2x2_ASAP7_75t_L    1
    xnor2  XNOR2x2_ASAP7_75t_L   1
    buf    BUFx4f_ASAP7_75t_L    1
    dff    DFFHQNx1_ASAP7_75t_L  1
    tiehi  TIEHIx1_ASAP7_75t_L   1
    tielo  TIELOx1_ASAP7_75t_L   3
}
# Clusters keep spare_clearance from the registers of the clock gates whose
# branches came latest in the layouts of release 1.3 (make clock-branches), so
# that no block pushes those registers further from their tap.
set spare_clearance 4.0
set spare_keep_off {
    u_dec.u_array.g_kind[5].g_group[0].u_gate.u_icg
    u_dec.u_array.g_kind[5].g_group[2].u_gate.u_icg
    u_dec.u_array.g_kind[2].g_group[5].u_gate.u_icg
    u_dec.u_array.g_kind[4].g_group[3].u_gate.u_icg
    u_dec.u_min.g_part[3].u_word_gate.u_icg
    u_dec.u_q.g_bank[0].g_half[1].u_data_gate.u_icg
    u_dec.u_reader.u_data_gate.u_icg
    u_dec.u_write_rotator.g_group[6].u_gate.u_icg
    u_grader.u_worst.u_snapshot_gate.u_icg
    u_grader.u_worst.g_entry[2].u_entry_gate.u_icg
    u_grader.u_worst.g_entry[4].u_entry_gate.u_icg
    u_grader.u_worst.g_entry[5].u_entry_gate.u_icg
    u_grader.u_worst.g_entry[6].u_entry_gate.u_icg
    u_inbuf.u_data_gate.u_icg
    u_stream.u_lba_gate.u_icg
}

# global route
set route_adjustment 0.25

# clock tree
# The tree's nets are estimated with values fitted to the extraction
# (price_wires in common.tcl). The style is trunk (three trunk buffers to the
# middle of the main channel and the tree builder below) or taps (root
# buffers feeding a tap in each register cluster, clock_taps.tcl); make's
# CLOCK_TREE overrides it for a trial. Lengths in um, times in ps.
set clock_tree_style taps
set tap_count 10
set root_buffers 4
set root_feeds 2
set tap_repeater_distance 120
set tap_window 30

# Each clock gate is copied for every part of its registers that spans more
# than gate_span or holds more than gate_registers, so that it drives its part
# directly. Each gate and copy then takes the first cell listed for at least
# its number of registers, and keeps it while the trees are built: left free,
# the tree builder gave 1,034 of 1,237 gates the ICGx8DC (0.70 um2). The
# single-height ICGx5 (0.32 um2) drives up to 8 registers; above that it came
# too slow on the latest branch of the bins.
set gate_span 40
set gate_registers 24
set clock_gate_cells {
    8       ICGx5_ASAP7_75t_SL
    1000000 ICGx8DC_ASAP7_75t_SL
}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_layers {M6 M7}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set sram_branch_buffer BUFx12f_ASAP7_75t_SL
# The SRAM branch takes the two strongest buffers alone. With the whole list,
# a BUFx6f on a long net of the branch put one macro 40 ps behind the others on
# the sign-off extraction, and the SRAM clock gates leave it less to spare.
set sram_clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# A gate drives one macro clock pin of 25 fF.
set sram_gate_cell ICGx4_ASAP7_75t_SL
set sram_delay_buffer BUFx4f_ASAP7_75t_SL
set sram_clock_offset 25
set sram_offset_tolerance 6

# repair behind the tree
set setup_margin 10
# Hold is repaired for ends that miss it, not padded, ahead of routing, and
# repaired once more on the routed wires in the ECO stage, on the sign-off's
# reading of the clock trunk (trunk_delta.tcl). A margin just under 0 ends the
# padding of ends that meet hold narrowly.
set hold_margin -0.5
# On the trunk as the sign-off reads it, the flow's hold at FF came within 2.3
# ps of the sign-off's on the base of release 1.4 (7.6 against 5.4 ps, where the
# flow's own extraction read 15.0 ps).
set routed_hold_margin 6
# An input port's budget counts from the mean clock arrival, which the trunk's
# reading moves too.
set port_hold_margin 2
# Slew is repaired at SS with room to spare, because sign-off also holds the
# typical corner to Liberty's limit, which some pins reached there first.
set slew_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# Global route counts real capacity before detailed routing, with no
# adjustment, so that its overflow is the router's own.
set final_route_adjustment 0.0
set route_iterations 30

# fill
# Each flavour fills the gaps beside its own cells.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
