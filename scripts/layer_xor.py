import argparse
import sys

import klayout.db as db

LAYERS = {
    "Metal5": (67, 0),
    "TopVia1": (125, 0),
    "TopMetal1": (126, 0),
    "TopVia2": (133, 0),
    "TopMetal2": (134, 0),
}


class CannotRun(Exception):
    pass


def layer_region(layout, cell, name):
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        raise CannotRun(f"{name} {LAYERS[name]} is not in the layout")
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CannotRun(f"{path} has no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(LAYERS))
    arguments = parser.parse_args()

    try:
        before = read(arguments.before, arguments.top)
        after = read(arguments.after, arguments.top)
        differ = 0
        for name in arguments.layers:
            old = layer_region(*before, name)
            new = layer_region(*after, name)
            if old.is_empty():
                raise CannotRun(f"{arguments.before} has no {name} shape")
            difference = old ^ new
            area = difference.area() * before[0].dbu ** 2
            print(f"{name}: {old.count()} and {new.count()} merged polygons, "
                  f"{difference.count()} differ ({area:.3f} um2)")
            for polygon in list(difference.each())[:10]:
                box = polygon.bbox().to_dtype(before[0].dbu)
                print(f"  {name} differs at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
            differ += difference.count()
    except CannotRun as error:
        print(f"error: {error}")
        return 2
    print("layers equal" if differ == 0 else f"{differ} differences")
    return 0 if differ == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
