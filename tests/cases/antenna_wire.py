"""Write the bad inputs of the strict antenna check.

usage: antenna_wire.py STDCELL_GDS WIRE_GDS WELL_GDS
"""

import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
NWELL = (31, 0)

# Pin centres in each cell, from the kit's LEF (um)
INVERTER_A = (0.4675, 1.685)
INVERTER_Y = (0.97, 2.5)
DIODE_A = (0.505, 2.38)

WIRE_LENGTH = 400.0
WIRE_WIDTH = 0.3
VIA = 0.19
PAD = 0.31
NET_PITCH = 20.0


def box(layout, cell, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def via(layout, cell, layer, x, y):
    box(layout, cell, layer, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def pad(layout, cell, layer, x, y):
    box(layout, cell, layer, x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)


def place(top, master, x, y):
    top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(x, y)))


def net(layout, top, inverter, diode, y):
    # Driver on the west, gate 400 um east
    place(top, inverter, 0.0, y)
    gate_x = WIRE_LENGTH
    place(top, inverter, gate_x, y)
    drive = (INVERTER_Y[0], y + INVERTER_Y[1])
    gate = (gate_x + INVERTER_A[0], y + INVERTER_A[1])

    # Driver up to a short Metal2 stub and on to Metal3
    via(layout, top, VIA1, *drive)
    stub_x = drive[0] + 3.0
    box(layout, top, METAL2, drive[0] - PAD / 2, drive[1] - WIRE_WIDTH / 2, stub_x + PAD / 2, drive[1] + WIRE_WIDTH / 2)
    via(layout, top, VIA2, stub_x, drive[1])
    pad(layout, top, METAL3, stub_x, drive[1])

    # Metal3 jumper onto the long Metal2 wire, which alone reaches the gate
    jump_x = stub_x + 2.0
    box(layout, top, METAL3, stub_x - PAD / 2, drive[1] - WIRE_WIDTH / 2, jump_x + PAD / 2, drive[1] + WIRE_WIDTH / 2)
    via(layout, top, VIA2, jump_x, drive[1])
    box(layout, top, METAL2, jump_x - PAD / 2, drive[1] - WIRE_WIDTH / 2, gate[0] + PAD / 2, drive[1] + WIRE_WIDTH / 2)
    box(layout, top, METAL2, gate[0] - WIRE_WIDTH / 2, gate[1] - PAD / 2, gate[0] + WIRE_WIDTH / 2, drive[1] + WIRE_WIDTH / 2)
    via(layout, top, VIA1, *gate)

    # Diode beside the gate, joined on Metal2
    if diode is not None:
        diode_x = gate_x + 3.0
        place(top, diode, diode_x, y)
        anode = (diode_x + DIODE_A[0], y + DIODE_A[1])
        via(layout, top, VIA1, *anode)
        box(layout, top, METAL2, gate[0] - WIRE_WIDTH / 2, anode[1] - WIRE_WIDTH / 2, anode[0] + PAD / 2,
            anode[1] + WIRE_WIDTH / 2)


def only(layout, top):
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    layout = db.Layout()
    layout.read(sys.argv[1])
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit(f"antenna_wire: no sg13g2_inv_1 or sg13g2_antennanp in {sys.argv[1]}")

    # Two nets
    # An inverter drives another 400 um away over Metal2, which meets the driver only through a
    # Metal3 jumper, so the gate has no diode on Metal1 and Metal2 (a ratio of about 490). The kit's
    # deck sees the driver's diffusion on the net and passes it. The second net has an
    # sg13g2_antennanp on the Metal2 wire beside the gate, and must pass.
    wire = layout.dup()
    top = wire.create_cell("antenna_wire")
    net(wire, top, wire.cell("sg13g2_inv_1"), None, 0.0)
    net(wire, top, wire.cell("sg13g2_inv_1"), wire.cell("sg13g2_antennanp"), NET_PITCH)
    only(wire, top)
    wire.write(sys.argv[2])

    # Diode without its well
    # Its p+ diode then stands in the substrate, which Ant.i forbids.
    well = layout.dup()
    top = well.create_cell("antenna_well")
    top.copy_shapes(well.cell("sg13g2_antennanp"))
    top.shapes(well.layer(*NWELL)).clear()
    only(well, top)
    well.write(sys.argv[3])


if __name__ == "__main__":
    main()
