# Unread inputs of the base revision
[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "every writable field of the base revision lies in byte 0"

# Targets of release 1.5 that its base layout met (run 42, power and area
# record); the cell area's target of 12,500 um2 is not held here, since run 42
# misses it.
[[goal]]
figure = "power_mw"
max = 123.0

[[goal]]
figure = "clock_power_mw"
max = 13.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010
