# Placed databases for the floorplan check's self-test, run as: openroad -python -exit case.py OUT
# A small lane and top that meet every target, and copies with one fault each.
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import odbgen  # noqa: E402

TABLE_BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
LINE_BUFFER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
FILLER = "sg13g2_dfrbp_2"
UTILIZATION = 0.52
AREA_GROWTH = 0.1925

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def microns(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def port(block, name, layer, box, kind="SIGNAL", direction="INPUT"):
    net = block.findNet(name) or odb.dbNet_create(block, name)
    if kind != "SIGNAL":
        net.setSpecial()
        net.setSigType(kind)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setSigType(kind)
    bterm.setIoType(direction)
    pin = odb.dbBPin_create(bterm)
    layer = block.getDataBase().getTech().findLayer(layer)
    odb.dbBox_create(pin, layer, *[microns(block, v) for v in box])
    pin.setPlacementStatus("PLACED")
    return net


def connect(inst, pin, net):
    inst.findITerm(pin).connect(net)


# A chain of scan flops from scan_in to scan_out, through an AND with test_mode at its end
def chain(database, block, index, length, x, y, test_mode):
    net = block.findNet("scan_in[%d]" % index)
    for position in range(length):
        flop = odbgen.add(database, block, SCAN_FLOP, "u_chain%d.flop%d" % (index, position),
                          x + 20 * (position % 40), y + 4 * (position // 40))
        connect(flop, "SCD", net)
        net = odb.dbNet_create(block, "chain%d_q%d" % (index, position))
        connect(flop, "Q", net)
    gate = odbgen.add(database, block, "sg13g2_and2_1", "u_chain%d.out" % index, x, y - 10)
    connect(gate, "A", net)
    connect(gate, "B", test_mode)
    connect(gate, "X", block.findNet("scan_out[%d]" % index))


def lane(name, chain_lengths=(1500, 1500), bank_orient="R0", north_pin=False):
    database, block = odbgen.block(10, 10, srams=(TABLE_BANK, LINE_BUFFER))
    bank = database.findMaster(TABLE_BANK)
    buffer = database.findMaster(LINE_BUFFER)
    units = block.getDbUnitsPerMicron()
    bank_size = (bank.getWidth() / units, bank.getHeight() / units)
    buffer_size = (buffer.getWidth() / units, buffer.getHeight() / units)
    flop_area = database.findMaster(SCAN_FLOP).getWidth() * database.findMaster(SCAN_FLOP).getHeight() / units ** 2
    filler_area = database.findMaster(FILLER).getWidth() * database.findMaster(FILLER).getHeight() / units ** 2

    # Outline sized so that the cells project to the planned utilization, in whole rows
    width = 20.0 + bank_size[0] + buffer_size[0] + 20.0
    cells = 3000 * flop_area + 2 * 13.0 + 200 * filler_area
    core_area = cells * (1 + AREA_GROWTH) / UTILIZATION + bank_size[0] * bank_size[1] + buffer_size[0] * buffer_size[1]
    height = round(core_area / width / 3.78) * 3.78
    block.setDieArea(odb.Rect(0, 0, microns(block, width), microns(block, height)))
    block.setCoreArea(odb.Rect(0, 0, microns(block, width), microns(block, height)))
    for row in list(block.getRows()):
        odb.dbRow_destroy(row)
    site = block.getDataBase().findMaster(SCAN_FLOP).getSite()
    sram_bottom = height - max(bank_size[1], buffer_size[1]) - 10.0
    for index in range(int(sram_bottom // 3.78)):
        odb.dbRow_create(block, "row%d" % index, site, 0, microns(block, index * 3.78), "R0" if index % 2 == 0 else "MX",
                         "HORIZONTAL", microns(block, width) // site.getWidth(), site.getWidth())

    # SRAMs flush with the north edge, pins facing the logic
    srams = [("u_bank0.u_macro", bank, 20.0, bank_size), ("u_line_buffer.u_macro", buffer, 20.0 + bank_size[0], buffer_size)]
    for inst_name, master, x, size in srams:
        inst = odb.dbInst_create(block, master, inst_name)
        orient = bank_orient if inst_name.startswith("u_bank0") else "R0"
        inst.setOrient(orient)
        inst.setLocation(microns(block, x), microns(block, height - size[1]))
        inst.setPlacementStatus("FIRM")
        odb.dbBlockage_create(block, microns(block, x - 10), microns(block, height - size[1] - 10),
                              microns(block, x + size[0] + 10), microns(block, height))
    odb.dbBlockage_create(block, 0, microns(block, height - 20), microns(block, 20), microns(block, height))
    partial = odb.dbBlockage_create(block, 0, microns(block, sram_bottom - 20), microns(block, width),
                                    microns(block, sram_bottom))
    partial.setMaxDensity(50)

    # ports on the south edge near the east end, the supply pins on TopMetal1
    names = ["clk", "rst_n", "test_mode", "scan_en", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]", "res_valid"]
    for position, port_name in enumerate(names):
        x = width - 200 + 10 * position
        box = (x, height - 1, x + 0.5, height) if north_pin and port_name == "res_valid" else (x, 0, x + 0.5, 1)
        port(block, port_name, "Metal2", box, direction="OUTPUT" if port_name.startswith(("scan_out", "res")) else "INPUT")
    port(block, "VDD", "TopMetal1", (100, 0, 102, height), kind="POWER")
    port(block, "VSS", "TopMetal1", (110, 0, 112, height), kind="GROUND")

    test_mode = block.findNet("test_mode")
    chain(database, block, 0, chain_lengths[0], 20, 20, test_mode)
    chain(database, block, 1, chain_lengths[1], 20, 20 + 4 * 40, test_mode)
    for position in range(3000 - sum(chain_lengths) + 200):
        odbgen.add(database, block, FILLER, "u_logic.cell%d" % position, 900 + 20 * (position % 20), 20 + 4 * (position // 20))
    odb.write_db(database, os.path.join(out, name + ".odb"))


# The top on four lane masters of its own, with the die at 4:1 and a 40 um channel
def top(name, orientations, north_result=False):
    database, block = odbgen.block(10, 10)
    lib = list(database.getLibs())[0]
    master = odb.dbMaster_create(lib, "rcc_lane")
    units = block.getDbUnitsPerMicron()
    master.setType("BLOCK")
    master.setWidth(microns(block, 1000))
    master.setHeight(microns(block, 200))
    master.setFrozen()
    width = 2 * 1000 + 40
    height = width / 4.0
    block.setDieArea(odb.Rect(0, 0, microns(block, width), microns(block, height)))
    block.setCoreArea(odb.Rect(0, 0, microns(block, width), microns(block, height)))
    places = {"u_lane0": (0, height - 200), "u_lane1": (0, 0), "u_lane2": (1040, height - 200), "u_lane3": (1040, 0)}
    for inst_name, (x, y) in places.items():
        inst = odb.dbInst_create(block, master, inst_name)
        inst.setOrient(orientations[inst_name])
        inst.setLocation(microns(block, x), microns(block, y))
        inst.setPlacementStatus("FIRM")

    for position, port_name in enumerate(["ref_valid", "cam_valid", "clk_pixel"]):
        port(block, port_name, "TopMetal1", (1000 + 5 * position, height - 1, 1001 + 5 * position, height))
    for position, port_name in enumerate(["res_valid", "sum_valid"]):
        box = (1000 + 5 * position, 0, 1001 + 5 * position, 1)
        if north_result and port_name == "res_valid":
            box = (1000 + 5 * position, height - 1, 1001 + 5 * position, height)
        port(block, port_name, "TopMetal1", box, direction="OUTPUT")
    for position, port_name in enumerate(["ahb_hsel", "clk_fabric", "test_mode", "scan_in[8]", "scan_in[9]",
                                          "scan_out[8]", "scan_out[9]"]):
        direction = "OUTPUT" if port_name.startswith("scan_out") else "INPUT"
        port(block, port_name, "Metal3", (0, 230 + 5 * position, 1, 231 + 5 * position), direction=direction)
    test_mode = block.findNet("test_mode")
    chain(database, block, 8, 100, 1100, 230, test_mode)
    chain(database, block, 9, 100, 1100, 260, test_mode)
    odb.write_db(database, os.path.join(out, name + ".odb"))


lane("lane_good")
lane("lane_bank_mirrored", bank_orient="MY")
lane("lane_pin_north", north_pin=True)
lane("lane_long_chain", chain_lengths=(3001, 1))

planned = {"u_lane0": "R0", "u_lane1": "MX", "u_lane2": "MY", "u_lane3": "R180"}
top("top_good", planned)
top("top_lane_turned", dict(planned, u_lane3="R0"))
top("top_result_north", planned, north_result=True)
