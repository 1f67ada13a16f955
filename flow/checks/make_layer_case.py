# Small layouts for the layer check

import argparse

import klayout.db as db

DIE_UM = (1.0, 0.5, 21.0, 10.5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--fault", choices=["none", "reserved_track", "wide_strap", "removed_layer", "near_reserved",
                                            "lef_reserved_track", "lef_open_track", "lef_polygon"], default="none")
    parser.add_argument("--lef")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("pcr_engine")
    cell = layout.create_cell("strap_cell")
    die = db.DBox(*DIE_UM)
    top.shapes(layout.layer(235, 0)).insert(die)

    # Draw M7 wires on the free tracks of a placed sub-cell, with pins and labels
    m7 = layout.layer(70, 0)
    m7_pin = layout.layer(70, 251)
    m7_label = layout.layer(70, 2)
    pins = []
    for track in range(0, 300):
        x = die.left + 0.016 + 0.064 * track
        if x + 0.016 > die.right:
            break
        if track % 3 == 0:
            top.shapes(m7_label).insert(db.DText("top_track", db.DTrans(x, die.top - 0.2)))
            continue
        if track % 7 == 1:
            cell.shapes(m7).insert(db.DBox(x - 0.016 - die.left, 0, x + 0.016 - die.left, die.height()))
            top.shapes(m7_pin).insert(db.DBox(x - 0.016, die.bottom, x + 0.016, die.bottom + 0.1))
            pins.append((x - 0.016 - die.left, 0.0, x + 0.016 - die.left, 0.1))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(die.left, die.bottom)))
    top.shapes(layout.layer(60, 0)).insert(db.DBox(die.left, 2.0, die.right, 2.5))

    # Add the fault
    if args.fault == "reserved_track":
        x = die.left + 0.016 + 0.064 * 9
        top.shapes(m7).insert(db.DBox(x - 0.016, 3.0, x + 0.016, 4.0))
    elif args.fault == "wide_strap":
        x = die.left + 0.016 + 0.064 * 13
        top.shapes(m7).insert(db.DBox(x - 0.060, 5.0, x + 0.016, 6.0))
    elif args.fault == "removed_layer":
        top.shapes(layout.layer(80, 0)).insert(db.DBox(2.0, 2.0, 3.0, 3.0))
        cell.shapes(layout.layer(75, 0)).insert(db.DBox(0.5, 0.5, 0.532, 0.532))
    elif args.fault == "near_reserved":
        # Clear of the reserved wire, but inside its spacing, so only the abstract shows it
        x = die.left + 0.016 + 0.064 * 12
        top.shapes(m7).insert(db.DBox(x + 0.020, 6.5, x + 0.044, 7.5))

    layout.write(args.out)
    print(f"make_layer_case: wrote {args.out} with fault {args.fault}")

    # Write its abstract, with both free tracks of each group obstructed and the supply pins at the south ends
    if args.lef:
        obstructions = []
        x = 0.016
        while x + 0.080 <= die.width():
            right = x + 0.144 if x + 0.144 <= die.width() else x + 0.080
            obstructions.append([x + 0.048, 0.0, right, die.height()])
            x += 0.192
        if args.fault == "lef_reserved_track":
            x = 0.016 + 0.064 * 9
            obstructions.append([x - 0.016, 3.0, x + 0.016, 4.0])
        elif args.fault == "lef_open_track":
            obstructions[4][3] = 5.0
            obstructions.append([obstructions[4][0], 6.0, obstructions[4][2], die.height()])
        lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
                 "END UNITS", "", "MACRO pcr_engine", "  CLASS BLOCK ;", "  FOREIGN pcr_engine 0 0 ;",
                 f"  SIZE {die.width():.3f} BY {die.height():.3f} ;", "  PIN VDD", "    DIRECTION INOUT ;",
                 "    USE POWER ;"]
        for box in pins:
            lines += ["    PORT", "      LAYER M7 ;", "        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box), "    END"]
        lines += ["  END VDD", "  OBS", "    LAYER M6 ;", f"     RECT  0.000 0.000 {die.width():.3f} {die.height():.3f} ;",
                  "    LAYER M7 ;"]
        lines += ["     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box) for box in obstructions]
        if args.fault == "lef_polygon":
            lines += ["     POLYGON  1.000 1.000 1.100 1.000 1.100 1.200 1.000 1.200 ;"]
        lines += ["  END", "END pcr_engine", "END LIBRARY", ""]
        with open(args.lef, "w") as lef:
            lef.write("\n".join(lines))
        print(f"make_layer_case: wrote {args.lef} with fault {args.fault}")


if __name__ == "__main__":
    main()
