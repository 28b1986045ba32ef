"""Spoils the spares of a database, for the spare report's failing runs:
removes one cluster (CLUSTER = spare_NNN), opens one spare clock gate by
moving its enable onto its band's tie-high net (CLUSTER = spare_gate_bN_K),
as a fix that uses a spare flop would, but without --used, or moves one
spare flop onto the westernmost gate of its band (CLUSTER =
spare_NNN_flop_K), so that the gate's flops spread far apart.

    openroad -python -no_splash -exit scripts/spare_spoil.py DB OUT CLUSTER
"""

import re
import sys

import odb


def main(database_path, out_path, cluster):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    if cluster.startswith("spare_gate_"):
        band = cluster.rsplit("_", 1)[0]
        gate, high = block.findInst(cluster), block.findNet(band + "_high")
        if gate is None or high is None:
            print(f"no gate {cluster} or net {band}_high")
            return 1
        gate.findITerm("ENA").disconnect()
        gate.findITerm("ENA").connect(high)
        odb.write_db(database, out_path)
        print(f"{cluster}: enable moved onto {band}_high")
        return 0
    if re.match(r"^spare_\d{3}_flop_\d+$", cluster):
        flop = block.findInst(cluster)
        clock = flop.findITerm("CLK").getNet() if flop is not None else None
        match = re.match(r"^(spare_gate_(?:b\d+|cfg))_\d+_gclk$", clock.getName() if clock else "")
        west = block.findNet(match.group(1) + "_0_gclk") if match else None
        if west is None:
            print(f"{cluster}: clock not straight from a spare clock gate")
            return 1
        flop.findITerm("CLK").disconnect()
        flop.findITerm("CLK").connect(west)
        odb.write_db(database, out_path)
        print(f"{cluster}: clock moved onto {west.getName()}")
        return 0
    removed = [inst for inst in block.getInsts() if inst.getName().startswith(cluster + "_")]
    if not removed:
        print(f"no cells of {cluster}")
        return 1
    nets = {iterm.getNet() for inst in removed for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getName().startswith(cluster + "_")}
    for inst in removed:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in nets:
        odb.dbNet_destroy(net)
    odb.write_db(database, out_path)
    print(f"{cluster}: {len(removed)} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
