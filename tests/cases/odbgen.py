# Builds the small databases of the check cases, run under openroad -python
import os

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def block(width, height, srams=()):
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    odb.read_lef(database, os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    for master in srams:
        odb.read_lef(database, os.path.join(SRAM_LEF, master + ".lef"))
    chip = odb.dbChip_create(database, database.getTech())
    result = odb.dbBlock_create(chip, "case")
    units = result.getDbUnitsPerMicron()
    result.setDieArea(odb.Rect(0, 0, int(width * units), int(height * units)))
    result.setCoreArea(odb.Rect(0, 0, int(width * units), int(height * units)))
    site = None
    for lib in database.getLibs():
        site = site or lib.findSite("CoreSite")
    rows = int(height * units) // site.getHeight()
    for index in range(rows):
        odb.dbRow_create(result, "row%d" % index, site, 0, index * site.getHeight(),
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL", int(width * units) // site.getWidth(),
                         site.getWidth())
    return database, result


def add(database, block, master_name, name, x=0, y=0):
    master = database.findMaster(master_name)
    inst = odb.dbInst_create(block, master, name)
    units = block.getDbUnitsPerMicron()
    inst.setLocation(int(x * units), int(y * units))
    inst.setPlacementStatus("PLACED")
    return inst
