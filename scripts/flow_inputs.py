# ==============================================================================
# flow_inputs.py : a level's settings file and database, read alike by the
# project's own checks (imported; run by none)
# ==============================================================================

import os
import re

import odb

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
