import sys

import klayout.db as kdb

# a TopMetal2 strap over the block, which belongs to the chip
source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(134, 0)).insert(kdb.DBox(100.0, 100.0, 3000.0, 110.0))
layout.write(target)
