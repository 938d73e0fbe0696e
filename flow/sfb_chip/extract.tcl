# ======================================================================
# extract.tcl    Parasitics of a saved routed database
# ======================================================================

# Extraction drops the router's patch wires from the database in memory,
# so a stage that goes on routing after it extracts in a run of its own.
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
