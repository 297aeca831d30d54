# Unread inputs of the bins revision
[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]"]
reason = "the bins thresholds use bytes 1 and 2, and no field lies in byte 3"

# Targets of release 1.5 that its bins layout met (run 43, power and area record)
[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "clock_power_mw"
max = 14.0

[[goal]]
figure = "cell_area_um2"
max = 13400.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010
