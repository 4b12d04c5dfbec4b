# Extraction of a routed database in a session of its own: OpenRCX reorders the wires of the
# database that it extracts, and a detailed route in the same session then stops on them as
# non-orthogonal segments (DRT-1010).
# AFB_EXTRACT_ODB in, AFB_EXTRACT_SPEF out, with the kit's rules in AFB_RCX_RULES.
read_db $::env(AFB_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(AFB_RCX_RULES)
write_spef $::env(AFB_EXTRACT_SPEF)
