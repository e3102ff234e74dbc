# Cell classes of a layout database

import os
import sys

import odb

VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}


class CheckError(Exception):
    pass


def load(arguments, name):
    """Read an .odb, or a DEF with its LEFs given by --lef, and return the block."""
    lefs = []
    layouts = []
    words = list(arguments)
    while words:
        word = words.pop(0)
        if word == "--lef":
            if not words:
                raise CheckError("--lef needs a file")
            lefs.append(words.pop(0))
        else:
            layouts.append(word)
    if len(layouts) != 1:
        raise CheckError(f"usage: {name} LAYOUT.odb | --lef TECH.lef [--lef CELLS.lef ...] LAYOUT.def")
    layout = layouts[0]
    for path in lefs + [layout]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    database = odb.dbDatabase.create()
    if layout.endswith(".odb"):
        odb.read_db(database, layout)
    else:
        if not lefs:
            raise CheckError(f"{layout} is a DEF and needs its LEFs (--lef)")
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), layout)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"no design in {layout}")
    return chip.getBlock()


def area_um2(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def classify(inst):
    """Return macro, tap, fill or cell for one instance."""
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        return "macro"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL"):
        return "tap"
    if kind in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def threshold(master_name):
    for suffix, vt in VT_SUFFIXES.items():
        if master_name.endswith(suffix):
            return vt
    return None


def run(main):
    """Run a check, turning any failure to run into FAIL and exit code 1."""
    try:
        passed = main(sys.argv[1:])
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL crashed: {type(error).__name__}: {error}")
        raise
    sys.exit(0 if passed else 1)
