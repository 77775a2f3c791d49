# ---------------------------------------------------------------------------
# extract.tcl  parasitics of a routed database
# ---------------------------------------------------------------------------

# A session of its own, since extraction reorders the wires in the database
# and the router then stops on them (DRT-1010)
read_db $::env(EXTRACT_ODB)
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
file delete -force [[ord::get_db_block] getName].totCap
