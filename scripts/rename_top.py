#!/usr/bin/env python3
import sys

import klayout.db

source, target, name = sys.argv[1:4]
layout = klayout.db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"{source} has {len(tops)} top cells")
    sys.exit(1)
tops[0].name = name
layout.write(target)
