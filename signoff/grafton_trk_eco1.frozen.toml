[frozen]
start = "build/grafton_trk/eco/grafton_trk.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
