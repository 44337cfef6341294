[frozen]
start = "build/engines4/grafton_trk_128/eco/grafton_trk_128.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
