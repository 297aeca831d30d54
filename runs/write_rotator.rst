======================
Write rotator's shift
======================

Up to run 20 the worst setup path at SS of both revisions ran from the scheduler's copies of the rotation amount
(``u_dec.u_sched.u3_shift``) through the write rotator into the posterior write word
(``u_dec.u_post.word_inverted``). The global route priced it at -96 ps (base) and -199 ps (bins) after its repair,
the detailed route left -281 ps and -403 ps, and the result hung on how the last rounds of the routed repair fell
(+4.7 ps and -1.3 ps at sign-off).

Cause
=====

The rotator has six levels of 2:1 multiplexers, one per step of 1 to 32 lanes, and the scheduler held each step
once per group of eight output lanes, 48 registers in all. A lane's multiplexers at the six levels are placed
along the data that they move, so the 64 to 193 select pins of one copy were spread over the rotator, and the
placer left the register at one end of them. In the routed bins of run 20 one copy had its farthest load 148 um
away, and half of the copies more than 51 um. The worst path of run 20 spent 450 ps between the register's clock
pin and the first multiplexer, in seven buffers on the one select net::

    Startpoint: u_dec.u_sched.u3_shift[24]$_DFF_P_
     49.1  410.4 v u_dec.u_sched.u3_shift[24]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     22.2  432.5 v load_slew32358/Y (BUFx12f_ASAP7_75t_SL)
     90.0  522.5 v wire32618/Y (BUFx12f_ASAP7_75t_SL)
     ...
    111.8  753.9 v load_slew32382/Y (BUFx12f_ASAP7_75t_SL)
     18.5  772.5 ^ _071189_/Y (INVx13_ASAP7_75t_SL)
     85.9  858.4 v _072017_/Y (OAI22x1_ASAP7_75t_SL)

These long, many-pin nets were routed far slower than the global route had priced them, which is where most of
the gap between global and detailed routing came from.

Fix
===

The steps are now held once per lane at u+3: 384 registers, each fed by its group's copy at u+2 and driving only
the multiplexers of its own lane at one level (``rtl/dec/scheduler.v``, ``rtl/dec/lane_rotate.v``). Synthesis
keeps every register, so the copies stay apart, and the placer puts each beside its lane. The function and the
latency are unchanged (bench and equivalence check). The base netlist grew from 51,012 to 52,025 cells and places
at 44.38% against 44.33%.

Measured on the routed databases with the probe of the copies' loads (buffers and inverters followed to the
gates):

=============================  =================  =================  =================
routed layout                  copies, most       farthest load,     farthest load,
                               loads              median (um)        largest (um)
=============================  =================  =================  =================
base, run 18                   48, 193            38.2               117.4
bins, run 20                   48, 193            50.9               148.3
base, per-lane copies          384, 25            4.9                83.5
=============================  =================  =================  =================

Setup at SS by the flow's own timing, before and after (stage reports; after extraction on the SPEF):

===================================  ==========  ==========  ==========  ==========
stage                                base,       base,       bins,       bins,
                                     run 18      new         run 20      new
===================================  ==========  ==========  ==========  ==========
global route, after its repair       -95.7 ps    -98.3 ps    -199.0 ps   -44.0 ps
detailed route, before repair        -281.2 ps   -85.0 ps    -403.0 ps   -125.6 ps
after the first routed repair        +10.4 ps    +11.9 ps    -4.7 ps     +10.5 ps
===================================  ==========  ==========  ==========  ==========

On the base the detailed route now comes out within 13 ps of the global route, and better. On the bins the gap
shrank from 204 ps to 82 ps, which is still more than the 30 ps aimed at, and the first repair makes it up in
its second round. The worst global-route ends of the new bins were in the lanes (``message`` into
``q_word_inverted``, -44.0 ps); the shift into the posterior word followed at -29.7 ps.

After the change the worst path of the base at global route runs through the data of the six levels, not the
select::

    Startpoint: u_dec.u_sched.u3_shift[330]$_DFF_P_
    147.0  507.8 ^ u_dec.u_sched.u3_shift[330]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    140.6  648.4 v _065213_/Y (INVx1_ASAP7_75t_L)
     39.7  688.0 ^ _065570_/Y (OAI22x1_ASAP7_75t_L)
     81.0  769.0 ^ _065571_/Y (AO32x2_ASAP7_75t_SL)
    169.8  938.8 ^ _065575_/Y (AO32x1_ASAP7_75t_SL)
    118.7 1057.5 ^ _067149_/Y (AO32x1_ASAP7_75t_L)

Wire estimate against the extraction
====================================

The global route prices wires with the platform's per-layer values. ``scripts/compare_layer_rc.py`` fits each
layer's resistance and capacitance per um to the SPEF of a routed layout by least squares over its signal nets.
On the routed base of run 18 (17,163 nets of at least 20 um) the extraction gives more than the estimate on every
layer:

======  ===========  ===========  ==========  ==========
layer   capacitance  capacitance  resistance  resistance
        estimate     extracted    estimate    extracted
        (fF/um)      (fF/um)      (ohm/um)    (ohm/um)
======  ===========  ===========  ==========  ==========
M2      0.185        0.224        46.2        46.3
M3      0.154        0.211        36.3        49.8
M4      0.189        0.228        20.3        28.0
M5      0.172        0.203        19.3        21.1
M6      0.176        0.202        11.9        13.0
M7      0.147        0.218        12.5        16.4
======  ===========  ===========  ==========  ==========

The fitted resistance carries the vias of each net, which the estimate counts apart. With the shift fixed, the
detailed route of the base came out no worse than its global route, so the estimate was left as the platform
gives it. Not checked: whether values fitted to one layout hold for the other revision, and whether the bins gap
of 82 ps would close with them.
