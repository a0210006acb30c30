# ==============================================================================
# gate_gds.py : a one-transistor layout for the antenna check's own tests
# ==============================================================================
#
# $PYTHON_EXE tests/antenna/gate_gds.py OUT.gds --metal3-length UM
#
# One gate (poly over active, 0.13 x 1.0 um) whose poly is contacted on the
# field and carried up through Metal1, Via1, Metal2 and Via2 to a Metal3
# wire 0.2 um wide and UM long. No diffusion is joined to that net, so the
# cumulative ratio up to Metal3 is about (Metal3 area) / 0.13 and the check
# must fail above 200 (26 um2, 130 um) and pass well below it.
#
# --diode-join adds a diffusion of 1 um2 on the net: joined to the gate's
# Metal1 (the net is protected on every layer), or only through a Metal4
# bridge (the Metal3 wire and the gate stand alone while Metal3 is etched,
# which the kit's own deck credits and this project's check must not).
# Layer numbers are those that the kit's antenna deck reads.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--metal3-length", type=float, required=True)
parser.add_argument("--diode-join", choices=["none", "metal1", "metal4"], default="none")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, datatype, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
VIA3, METAL4 = (49, 0), (50, 0)

box(*ACTIV, 0.0, 0.0, 1.0, 1.0)            # active; the poly splits it in two
box(*GATPOLY, 0.435, -0.3, 0.565, 1.8)     # gate 0.13 x 1.0 um, poly runs on to the field
box(*GATPOLY, 0.35, 1.5, 0.65, 1.8)        # landing for the contact
box(*CONT, 0.41, 1.57, 0.57, 1.73)
box(*METAL1, 0.33, 1.5, 0.67, 1.8)
box(*VIA1, 0.405, 1.555, 0.595, 1.745)
box(*METAL2, 0.3, 1.5, 0.7, 1.8)
box(*VIA2, 0.405, 1.555, 0.595, 1.745)
box(*METAL3, 0.3, 1.55, 0.7 + arguments.metal3_length, 1.75)

if arguments.diode_join != "none":
    box(*ACTIV, -3.0, 1.15, -2.0, 2.15)    # n diffusion, 1 um2
    box(*CONT, -2.58, 1.57, -2.42, 1.73)
    if arguments.diode_join == "metal1":
        box(*METAL1, -2.7, 1.5, 0.67, 1.8)
    else:
        box(*METAL1, -2.7, 1.5, -2.3, 1.8)
        box(*VIA1, -2.595, 1.555, -2.405, 1.745)
        box(*METAL2, -2.7, 1.5, -2.3, 1.8)
        box(*VIA2, -2.595, 1.555, -2.405, 1.745)
        box(*METAL3, -2.7, 1.55, -2.3, 1.75)
        box(*VIA3, -2.595, 1.555, -2.405, 1.745)
        box(*VIA3, 0.405, 1.555, 0.595, 1.745)
        box(*METAL4, -2.7, 1.5, 0.7, 1.8)

layout.write(arguments.out)
print(f"wrote {arguments.out}: one gate of 0.13 um2 under {arguments.metal3_length} um of Metal3, "
      f"diffusion joined: {arguments.diode_join}")
