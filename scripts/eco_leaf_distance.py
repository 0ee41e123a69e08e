"""Distance from each register that an ECO added to the clock buffer that drives it.

Run with OpenROAD's Python: openroad -python -exit scripts/eco_leaf_distance.py ODB EDITS
ODB is a revision's final database and EDITS its edits.tsv from the ECO stage; every register
clock connection of EDITS ("connect NAME CLK NET") is reported with the driving cell, the loads
on its net and the Manhattan distance between the two cells' origins, in um.
"""

import sys

import odb


def fail(message):
    print("ECO-LEAF FAIL: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_leaf_distance.py ODB EDITS")
    database, edits = sys.argv[1:]
    connections = []
    with open(edits) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect" and len(fields) == 4 and fields[2] == "CLK":
                connections.append((fields[1], fields[3]))
            elif fields[0] not in ("inst", "net", "connect", "disconnect", "remove", "delnet"):
                fail("{} line {} cannot be read: {}".format(edits, number, line.strip()))
    if not connections:
        fail("{} connects no register clock pin".format(edits))
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    worst = 0.0
    for name, net_name in connections:
        inst = block.findInst(name) or block.findInst(name.replace("\\", ""))
        if inst is None:
            fail("{} is not in {}".format(name, database))
        net = inst.findITerm("CLK").getNet()
        if net is None or net.getFirstOutput() is None:
            fail("{} has no driven clock net".format(name))
        if net.getName().replace("\\", "") != net_name.replace("\\", ""):
            fail("{} is on {}, not on {} as the edits say".format(name, net.getName(), net_name))
        driver = net.getFirstOutput().getInst()
        x1, y1 = inst.getLocation()
        x2, y2 = driver.getLocation()
        distance = (abs(x1 - x2) + abs(y1 - y2)) / units
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        worst = max(worst, distance)
        print("{}\t{}\t{}\t{} loads\t{:.1f} um".format(name, driver.getName(), driver.getMaster().getName(), loads, distance))
    print("ECO-LEAF: {} added registers, at most {:.1f} um from their clock driver".format(len(connections), worst))


if __name__ == "__main__":
    main()
