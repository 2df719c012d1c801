import sys
import pya

# An inverter whose input alone carries a 200 um2 Metal1 plate, far over the kit's ratio without a diode.
layout = pya.Layout()
layout.read(cells)
top = layout.create_cell("antenna_bad")
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("FAIL: no sg13g2_inv_1 in " + cells)
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(-40.0, -5.0, -20.0, 5.0))
top.shapes(metal1).insert(pya.DBox(-20.0, 1.6, 0.45, 1.77))
for index in [cell.cell_index() for cell in layout.each_cell() if cell.name not in ("antenna_bad", "sg13g2_inv_1")]:
    if not layout.cell(index).is_top() or index == top.cell_index():
        continue
    layout.delete_cell(index)
layout.write(output)
