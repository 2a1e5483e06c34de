# Writes the databases that the guard diode check (flow/lib/guard_check.tcl) is tested on,
# run as: openroad -python -exit case.py FOLDER
#
# Each is a 1000 x 700 um block with one RM_IHPSG13_1P_1024x64_c2_bm_bist at (100, 300) um,
# settings as the lane's (clearance 15.78 um, ports guarded, 10 um reach), and these nets:
#   n_in      an SRAM input, A_ADDR[0]: its place is 15.78 um below the pin
#   n_out     an SRAM output, A_DOUT[0], into the gate g_out at (300, 100) um
#   p_buf     an input port at (500, 0) um into the gate g_port at (500, 10) um
#   p_alone   an input port at (700, 0) um that drives no gate here: its place is 2 um inside
#
#   good.odb          a diode beside each place: must pass
#   far_input.odb     the SRAM input's diode 40 um to the east: must fail (unguarded and stray)
#   missing_gate.odb  no diode beside g_out: must fail (unguarded)
#   wrong_net.odb     g_out's diode on n_in: must fail (unguarded and stray)
#   buffered.odb      a buffer b_out at (300, 250) um between the SRAM and g_out, as a repair puts
#                     one, with g_out's diode still beside g_out on the SRAM's net: must fail
#   port_alone.odb    no diode at the port that drives no gate: must fail (unguarded)
#   no_settings.odb   good.odb without the settings: must not run
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import odbgen  # noqa: E402

odb = odbgen.odb
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
DIODE = "sg13g2_antennanp"
SETTINGS = "master sg13g2_antennanp clearance 15.78 port_clearance 2.0 input_ports 1 max_distance 10.0"


def set_property(block, value):
    create = getattr(odb, "dbStringProperty_create", None) or odb.dbStringProperty.create
    create(block, "guard_diode_settings", value)


def port(block, name, x, net):
    term = odb.dbBTerm_create(net, name)
    term.setIoType("INPUT")
    pin = odb.dbBPin_create(term)
    units = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer("Metal2")
    odb.dbBox_create(pin, layer, int((x - 0.1) * units), 0, int((x + 0.1) * units), int(0.5 * units))
    pin.setPlacementStatus("PLACED")
    return term


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def diode(database, block, index, net, x_dbu, y_dbu):
    """A guard diode centred on (x, y) in database units."""
    master = database.findMaster(DIODE)
    inst = odb.dbInst_create(block, master, "guard_diode_%d" % index)
    inst.setLocation(int(x_dbu - master.getWidth() / 2), int(y_dbu - master.getHeight() / 2))
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(net)
    return inst


def build(path, kind):
    database, block = odbgen.block(1000, 700, srams=(SRAM,))
    units = block.getDbUnitsPerMicron()
    if kind != "no_settings":
        set_property(block, SETTINGS)
    sram = odbgen.add(database, block, SRAM, "u_macro", 100, 300)
    sram.setPlacementStatus("FIRM")
    g_out = odbgen.add(database, block, "sg13g2_buf_1", "g_out", 300, 100)
    g_port = odbgen.add(database, block, "sg13g2_buf_1", "g_port", 500, 10)
    n_in = odb.dbNet_create(block, "n_in")
    n_out = odb.dbNet_create(block, "n_out")
    p_buf = odb.dbNet_create(block, "p_buf")
    p_alone = odb.dbNet_create(block, "p_alone")
    for net in (n_in, n_out, p_buf, p_alone):
        net.setSigType("SIGNAL")
    pin_in = sram.findITerm("A_ADDR[0]")
    pin_in.connect(n_in)
    sram.findITerm("A_DOUT[0]").connect(n_out)
    port(block, "p_buf", 500, p_buf)
    port(block, "p_alone", 700, p_alone)
    g_port.findITerm("A").connect(p_buf)
    gate_net = n_out
    if kind == "buffered":
        b_out = odbgen.add(database, block, "sg13g2_buf_1", "b_out", 300, 250)
        b_out.findITerm("A").connect(n_out)
        gate_net = odb.dbNet_create(block, "n_out_buffered")
        gate_net.setSigType("SIGNAL")
        b_out.findITerm("X").connect(gate_net)
    g_out.findITerm("A").connect(gate_net)

    # the SRAM input's place: the pins are on the SRAM's south edge
    box = pin_in.getBBox()
    in_x = (box.xMin() + box.xMax()) / 2
    in_y = sram.getBBox().yMin() - 15.78 * units
    if kind == "far_input":
        in_x += 40 * units
    diode(database, block, 0, n_in, in_x, in_y)
    if kind != "missing_gate":
        x, y = centre(g_out)
        diode(database, block, 1, n_in if kind == "wrong_net" else n_out, x, y)
    x, y = centre(g_port)
    diode(database, block, 2, p_buf, x, y)
    if kind != "port_alone":
        diode(database, block, 3, p_alone, 700 * units, 2 * units)
    odb.write_db(database, path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for kind in ("good", "far_input", "missing_gate", "wrong_net", "buffered", "port_alone", "no_settings"):
        build(os.path.join(folder, kind + ".odb"), kind)
    return 0


main()
