# Unread inputs of the base revision
[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "every writable field of the base revision lies in byte 0"
