"""Fanout repair of the metal-only stage on small layouts, two of them with planted faults."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from eco_patch import Functions, Netlist, PatchError, read_liberty  # noqa: E402
from eco_spares import FANOUT_LIMIT, fanout, limit_fanout  # noqa: E402

DBU = 1000
REACH = 100 * DBU


def layout(cells, source_x, spare_buffer=True):
    """A register whose repeater drives seven inverters, and a spare group with two NAND2 and a buffer.
    The register and its repeater stand source_x um west of the inverters."""
    netlist = Netlist("layout")

    def place(name, master, pins, x, y):
        netlist.add_instance(name, master, pins)
        netlist.locations[name] = (x * DBU, y * DBU)

    place("source", "sg13g2_dfrbp_1", {"Q": "data"}, 500 - source_x, 500)
    place("repeat", "sg13g2_buf_2", {"A": "data", "X": "far"}, 510 - source_x, 500)
    for k in range(7):
        place(f"load_{k}", "sg13g2_inv_1", {"A": "far", "Y": f"out_{k}"}, 500 + 5 * k, 510)
    place("spare_g_tielo_0", "sg13g2_tielo", {"L_LO": "tie_low"}, 520, 530)
    for k in range(2):
        place(f"spare_g_nand2_{k}", "sg13g2_nand2_1", {"A": "tie_low", "B": "tie_low"}, 515 + 5 * k, 530)
    if spare_buffer:
        place("spare_g_buf_0", "sg13g2_buf_2", {"A": "tie_low"}, 525, 530)
    netlist.connect_graph(cells)
    return netlist


def patch_edits():
    """Both spare NAND2 take the repeater's net, which then has nine loads."""
    edits = []
    for k in range(2):
        edits += [("disconnect", f"spare_g_nand2_{k}", "A"), ("connect", f"spare_g_nand2_{k}", "A", "far")]
    return edits


def repaired(cells, source_x, spare_buffer=True, extra=()):
    netlist = layout(cells, source_x, spare_buffer)
    edits = patch_edits() + list(extra)
    touched, repairs = limit_fanout(netlist, edits, Functions(), set(), "eco1_", REACH)
    worst = max(fanout(netlist, net) for net in touched)
    if worst > FANOUT_LIMIT:
        raise AssertionError(f"a touched net kept {worst} loads")
    return [repair[0] for repair in repairs]


def main():
    cells = {}
    read_liberty(sys.argv[1], False, cells)
    failures = 0

    # Good layouts: a pin joins the register's own net beside it, or goes behind the spare buffer
    for label, source_x, wanted in (("join", 20, ["join"]), ("buffer", 400, ["buffer"])):
        try:
            kinds = repaired(cells, source_x)
        except (PatchError, AssertionError) as error:
            print(f"FAIL {label}: {error}")
            failures += 1
            continue
        if kinds != wanted:
            print(f"FAIL {label}: repairs {kinds}, expected {wanted}")
            failures += 1
        else:
            print(f"PASS {label}: repairs {kinds}")

    # Planted faults: no spare buffer left, and six dead inverters tied to a tie net with three loads
    tie_loads = [("connect", f"load_{k}", "A", "tie_low") for k in range(6)]
    faults = (("no spare buffer", dict(source_x=400, spare_buffer=False), "no spare buffer is left"),
              ("full tie net", dict(source_x=20, extra=tie_loads), "tie net tie_low"))
    for label, settings, message in faults:
        try:
            repaired(cells, **settings)
        except PatchError as error:
            if message in str(error):
                print(f"PASS {label} refused: {error}")
                continue
            print(f"FAIL {label} refused for another reason: {error}")
            failures += 1
            continue
        except AssertionError as error:
            print(f"FAIL {label}: {error}")
            failures += 1
            continue
        print(f"FAIL {label} was accepted")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
