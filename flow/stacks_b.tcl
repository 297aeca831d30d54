# Macro stacks, candidate B: posterior and Q banks east of the centre.

# Columns run west to east, as in candidate A.
set stacks {
    {R0 pin {fakeram7_256x256 *u_inbuf*inbuf2*} {fakeram7_64x256 *u_min*min0*} {fakeram7_64x256 *u_min*min1*} {fakeram_256x64 *u_code*}}
    {MY pin {fakeram7_256x256 *u_inbuf*inbuf0*} {fakeram7_256x256 *u_inbuf*inbuf1*} {fakeram7_64x256 *u_min*min2*}}
    {R0 pin {fakeram7_2048x39 *u_sign*sign0_lo*}}
    {MY pin {fakeram7_2048x39 *u_sign*sign0_hi*} {fakeram7_64x256 *u_min*min3*}}
    {R0 pin {fakeram7_256x256 *u_post*bank0_lo*} {fakeram7_256x256 *u_post*bank0_hi*} {fakeram7_64x256 *u_q*q0_lo*}}
    {MY pin {fakeram7_256x256 *u_post*bank1_lo*} {fakeram7_256x256 *u_post*bank1_hi*} {fakeram7_64x256 *u_q*q0_hi*}}
    {R0 pin {fakeram7_256x256 *u_post*bank2_lo*} {fakeram7_256x256 *u_post*bank2_hi*} {fakeram7_64x256 *u_q*q1_lo*}}
    {MY back {fakeram7_2048x39 *u_sign*sign1_lo*} {fakeram7_64x256 *u_q*q1_hi*}}
    {R0 pin {fakeram7_2048x39 *u_sign*sign1_hi*}}
}

# west edge, input buffer, signs, main, east
set channel_weights {1.0 1.0 1.0 2.2 1.4}
