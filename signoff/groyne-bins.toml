# Unread inputs of the bins revision
[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]"]
reason = "the bins thresholds use bytes 1 and 2, and no field lies in byte 3"
