# Antenna case for the strict antenna check: three inverters' inputs on long wires
#
# Run by KLayout: klayout -b -r make_case.py -rd cell_gds=KIT_STDCELL_GDS -rd output=CASE_GDS
# The kit's standard cells are read from the kit at run time and referenced, not copied here.
#
# Cell load_bare: an inverter whose input runs on 100 um of 1 um wide Metal2 and is joined to its
#   driver only through Metal5. Its Metal2 ratio is about 100 / 0.24, over 400 against 200, and
#   the strict deck counts no driver for it; the kit's own deck counts the driver and passes it.
# Cell load_diode: the same, with an sg13g2_antennanp joined to the wire on Metal2 beside the gate.
#   The strict deck must pass it.
# Cell load_short: the same inverter on 5 um of wire and no diode. The strict deck must pass it.
# A check on the whole case must so report exactly one violation, on load_bare's gate.
import pya

cell_gds = globals().get("cell_gds")
output = globals().get("output")
if not cell_gds or not output:
    raise RuntimeError("make_case: cell_gds and output must be given with -rd")

layout = pya.Layout()
layout.dbu = 0.001
layout.read(cell_gds)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise RuntimeError("make_case: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")

top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
           "Metal4": 50, "Via4": 66, "Metal5": 67}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(pya.DBox(x1, y1, x2, y2))


def via_stack(x, y, low, high):
    """Vias and landing pads from Metal{low} up to Metal{high} at a point"""
    for level in range(low, high):
        box("Via%d" % level, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box("Metal%d" % (level + 1), x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def load(y0, wire_length, with_diode):
    """A driver and a load inverter in a row at height y0, joined as the cells' header says"""
    driver_x, load_x = 0.0, 30.0
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(pya.DVector(driver_x, y0))))
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(pya.DVector(load_x, y0))))
    # Load's input pin A (Metal1 0.31-0.625 by 1.52-1.85 in the cell): a via to Metal2 and the wire
    pin_x, pin_y = load_x + 0.47, y0 + 1.685
    via_stack(pin_x, pin_y, 1, 2)
    box("Metal2", pin_x - 0.5, pin_y - 0.5, pin_x + 0.5, pin_y - 0.5 + wire_length)
    wire_end = pin_y - 0.5 + wire_length - 0.3
    if with_diode:
        # The diode stands beside the load; its pin A is joined on Metal2
        diode_x = load_x + 3.0
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(pya.DVector(diode_x, y0))))
        # Its pin A includes Metal1 0.38-0.98 by 2.08-2.68 in the cell: a via there
        dx, dy = diode_x + 0.68, y0 + 2.38
        via_stack(dx, dy, 1, 2)
        box("Metal2", pin_x - 0.1, dy - 0.1, dx + 0.2, dy + 0.1)
    # The wire's far end climbs to Metal5, which runs back over the driver's output pin Y
    via_stack(pin_x, wire_end, 2, 5)
    out_x, out_y = driver_x + 0.97, y0 + 1.9
    box("Metal5", out_x - 0.2, min(out_y, wire_end) - 0.2, out_x + 0.2, max(out_y, wire_end) + 0.2)
    box("Metal5", out_x - 0.2, wire_end - 0.2, pin_x + 0.2, wire_end + 0.2)
    via_stack(out_x, out_y, 1, 5)


load(0.0, 100.0, False)
load(200.0, 100.0, True)
load(400.0, 5.0, False)
layout.write(output)
print("make_case: wrote %s" % output)
