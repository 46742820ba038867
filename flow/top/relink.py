# ============================================================================
# relink.py : routed top put on the current lane abstract
# ============================================================================

# A top database keeps the lane abstract that its floorplan read. When the
# lane is finished again with the same outline and pins, the new LEF is read
# as a library of its own, every lane instance takes its master, and the old
# master goes. A round trip through DEF would lose the module hierarchy, and
# the SPEF written from such a database no longer names its instances.
#
# Arguments: database in, database out, lane LEF.

import hashlib
import os
import shutil
import sys

import odb

source, target, lef = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# The library takes the file's name, so each LEF gets a name of its own. The
# copy stays out of the results folder, because the GDS step reads every LEF
# beside the DEF and then finds sdm_lane twice.
with open(lef, "rb") as stream:
    digest = hashlib.sha256(stream.read()).hexdigest()[:12]
folder = os.path.join(os.path.dirname(os.path.abspath(target)), "relink")
os.makedirs(folder, exist_ok=True)
copy = os.path.join(folder, f"sdm_lane_{digest}.lef")
if database.findLib(os.path.basename(copy)) is not None:
    odb.write_db(database, target)
    print(f"relink: the lanes are already on {lef}")
    sys.exit(0)
shutil.copy(lef, copy)
library = odb.read_lef(database, copy)
lane = library.findMaster("sdm_lane")
if lane is None:
    sys.exit(f"relink: {lef} has no sdm_lane")

# Lane instances on the new master, pins kept
old_masters = set()
instances = 0
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName() != "sdm_lane" or master == lane:
        continue
    joined = sorted((term.getMTerm().getName(), term.getNet().getName())
                    for term in instance.getITerms() if term.getNet() is not None)
    old_masters.add((master.getLib().getName(), master.getName()))
    if not instance.swapMaster(lane):
        sys.exit(f"relink: {instance.getName()} does not take the new lane master")
    after = sorted((term.getMTerm().getName(), term.getNet().getName())
                   for term in instance.getITerms() if term.getNet() is not None)
    if after != joined:
        sys.exit(f"relink: {instance.getName()} changed its connections")
    instances += 1
if instances != 8:
    sys.exit(f"relink: {instances} lane instances moved, 8 expected")

# Old masters and their emptied libraries
for library_name, master_name in old_masters:
    old_library = database.findLib(library_name)
    odb.dbMaster.destroy(old_library.findMaster(master_name))
    if not list(old_library.getMasters()):
        odb.dbLib.destroy(old_library)

found = database.findMaster("sdm_lane")
if found is None or found != lane:
    sys.exit("relink: another sdm_lane master is still found first")
odb.write_db(database, target)
print(f"relink: 8 lanes on {lef}")
