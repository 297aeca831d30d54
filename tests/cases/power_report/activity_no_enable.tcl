set "::so::activity(u_dec.u_code.u_ram.clk)" {2e+09 0.5}
set "::so::activity(u_dec.u_code.u_ram.addr_in\[0\])" {5e+07 0.5}
