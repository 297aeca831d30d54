# Macro stacks, candidate A: posterior banks round the main channel.

# Columns run west to east. Each gives its orientation, the edge that its
# macros line up on (pin or back), and its macros from the bottom up as master
# and instance pattern. A wider macro above a narrow one overhangs on the other
# side.
set stacks {
    {R0 pin {fakeram7_256x256 *u_inbuf*inbuf2*} {fakeram7_64x256 *u_min*min0*} {fakeram7_64x256 *u_min*min1*} {fakeram_256x64 *u_code*}}
    {MY pin {fakeram7_256x256 *u_inbuf*inbuf0*} {fakeram7_256x256 *u_inbuf*inbuf1*} {fakeram7_64x256 *u_min*min2*}}
    {R0 pin {fakeram7_256x256 *u_post*bank0_lo*} {fakeram7_256x256 *u_post*bank0_hi*} {fakeram7_64x256 *u_min*min3*}}
    {MY pin {fakeram7_256x256 *u_post*bank1_lo*} {fakeram7_256x256 *u_post*bank1_hi*} {fakeram7_64x256 *u_q*q0_lo*}}
    {R0 pin {fakeram7_256x256 *u_post*bank2_lo*} {fakeram7_256x256 *u_post*bank2_hi*} {fakeram7_64x256 *u_q*q0_hi*}}
    {MY pin {fakeram7_2048x39 *u_sign*sign0_lo*}}
    {R0 pin {fakeram7_2048x39 *u_sign*sign0_hi*} {fakeram7_64x256 *u_q*q1_lo*}}
    {MY pin {fakeram7_2048x39 *u_sign*sign1_lo*}}
    {R0 back {fakeram7_2048x39 *u_sign*sign1_hi*} {fakeram7_64x256 *u_q*q1_hi*}}
}

# west edge, input buffer, main, signs, east
set channel_weights {1.0 1.0 2.2 1.0 1.4}
