# ==============================================================================
# flow_inputs.py : settings, databases and LEF antenna figures for own checks
# ==============================================================================

import os
import re

SETTING = re.compile(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$")


def read_settings(path):
    """Every NAME = VALUE line of a make settings file, by name"""
    settings = {}
    with open(path) as text:
        for line in text:
            match = SETTING.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    """The block of a database, or an error message as a string"""
    # Imported here, so that checks run by plain Python can read LEFs
    import odb

    if not os.path.isfile(path):
        return f"no database {path}"
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        return f"cannot read {path}"
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        return f"{path} holds no block"
    return chip.getBlock()


class Microns:
    """Database units to microns for one block"""

    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def box(self, box):
        return (self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax()))


# ------------------------------------------------------------------------------
# LEF antenna figures
# ------------------------------------------------------------------------------

ANTENNA_KEYWORDS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA")


def read_lef_antennas(path):
    """Antenna statements of every macro pin in a LEF, as
    {macro: {pin: {keyword: {layer: area}}}}. Gate areas are those of the
    first oxide model; a statement without a layer is filed under "-"."""
    macros = {}
    macro = pin = None
    macro_name = pin_name = None
    oxide = "OXIDE1"
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            fields = raw.split("#")[0].replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro_name = fields[1]
                macro = macros.setdefault(macro_name, {})
            elif macro is None:
                continue
            elif keyword == "PIN":
                pin_name = fields[1]
                pin = macro.setdefault(pin_name, {})
                oxide = "OXIDE1"
            elif keyword == "END" and len(fields) == 2 and fields[1] == pin_name:
                pin = pin_name = None
            elif keyword == "END" and len(fields) == 2 and fields[1] == macro_name:
                macro = macro_name = None
            elif keyword == "ANTENNAMODEL" and pin is not None:
                oxide = fields[1]
            elif keyword in ANTENNA_KEYWORDS and pin is not None:
                if keyword == "ANTENNAGATEAREA" and oxide != "OXIDE1":
                    continue
                try:
                    area = float(fields[1])
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: {keyword} without an area")
                layer = fields[3] if len(fields) >= 4 and fields[2] == "LAYER" else "-"
                entries = pin.setdefault(keyword, {})
                entries[layer] = entries.get(layer, 0.0) + area
    return macros
