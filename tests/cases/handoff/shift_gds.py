#!/usr/bin/env python3
# Usage: shift_gds.py IN.gds OUT.gds DX_UM
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().transform(db.DTrans(float(sys.argv[3]), 0.0))
layout.write(sys.argv[2])
