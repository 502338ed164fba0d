# Antenna test layouts: one gate on a long Metal1 wire, with and without a diode

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def write_case(output, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))

    # Gate of 0.13 x 0.5 um, its poly taken up to a contact
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.45, -0.3, 0.58, 0.95)
    box(CONT, 0.435, 0.72, 0.595, 0.88)

    # 100 um of Metal1, 26 um2 against 0.065 um2 of gate: a ratio of 400
    box(METAL1, 0.4, 0.67, 100.4, 0.93)

    # An n+ diode of 1 um2, joined on Metal1 or only through Metal2
    if diode:
        box(ACTIV, 50.0, 2.0, 51.0, 3.0)
        box(CONT, 50.42, 2.42, 50.58, 2.58)
    if diode == "metal1":
        box(METAL1, 50.3, 0.67, 50.7, 2.7)
    elif diode == "metal2":
        box(METAL1, 50.3, 2.3, 50.7, 2.7)
        box(VIA1, 50.4, 2.4, 50.6, 2.6)
        box(VIA1, 50.4, 0.7, 50.6, 0.9)
        box(METAL2, 50.3, 0.6, 50.7, 2.7)

    layout.write(output)
    joined = {None: "without a diode", "metal1": "with a diode on that Metal1",
              "metal2": "with a diode joined only through Metal2"}[diode]
    print(f"antenna_case: {output} holds a gate on 100 um of Metal1 {joined}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("late")
    args = parser.parse_args()
    write_case(args.good, "metal1")
    write_case(args.bad, None)
    write_case(args.late, "metal2")


if __name__ == "__main__":
    main()
