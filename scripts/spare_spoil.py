"""Spoils the spares of a database, for the spare report's failing runs:
removes one cluster (CLUSTER = spare_NNN), or opens one spare clock gate
by moving its enable onto its tie-high net (CLUSTER = spare_gate_rN), as a
fix that uses a spare flop would, but without --used.

    openroad -python -no_splash -exit scripts/spare_spoil.py DB OUT CLUSTER
"""

import sys

import odb


def main(database_path, out_path, cluster):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    if cluster.startswith("spare_gate_"):
        gate, high = block.findInst(cluster), block.findNet(cluster + "_high")
        if gate is None or high is None:
            print(f"no gate {cluster} or net {cluster}_high")
            return 1
        gate.findITerm("ENA").disconnect()
        gate.findITerm("ENA").connect(high)
        odb.write_db(database, out_path)
        print(f"{cluster}: enable moved onto {cluster}_high")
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
