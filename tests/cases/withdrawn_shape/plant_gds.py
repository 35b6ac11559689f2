import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gaillardia_trg")
bank = layout.create_cell("RM_IHPSG13_1P_1024x64_c2_bm_bist")
bank.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100000, 100000))
top.insert(db.CellInstArray(bank.cell_index(), db.Trans()))
layout.write(sys.argv[1])
