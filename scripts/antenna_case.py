# Antenna test layouts: one gate on a long Metal1 wire, without and with a diode

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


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

    # An n+ diode of 1 um2 joined by the same Metal1
    if diode:
        box(ACTIV, 50.0, 2.0, 51.0, 3.0)
        box(CONT, 50.42, 2.42, 50.58, 2.58)
        box(METAL1, 50.3, 0.67, 50.7, 2.7)

    layout.write(output)
    print(f"antenna_case: {output} holds a gate on 100 um of Metal1 {'with' if diode else 'without'} a diode")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()
    write_case(args.good, True)
    write_case(args.bad, False)


if __name__ == "__main__":
    main()
