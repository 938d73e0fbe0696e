# ======================================================================
# cells_case.py    One fault written into a copy of a database
# ======================================================================

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
fault = os.environ.get("FAULT", "none")

if fault == "moved":
    inverter = block.findInst("u_inv")
    x, y = inverter.getLocation()
    inverter.setLocation(x + 480, y)
elif fault == "turned":
    block.findInst("u_buf").setOrient("MX")
elif fault == "fixed":
    block.findInst("u_flop").setPlacementStatus("FIRM")
elif fault == "rewired":
    pin = block.findInst("u_out").findITerm("A")
    pin.disconnect()
    pin.connect(block.findNet("inverted"))
elif fault == "removed":
    odb.dbInst.destroy(block.findInst("u_out"))
elif fault != "none":
    raise SystemExit(f"FAIL no fault {fault}")

odb.write_db(database, os.environ["OUT"])
