# Extract a routed database and write its SPEF, in a session of its own.
#
# extract_parasitics orders the wires that it reads again and writes them
# back without the router's patch rectangles: on the merge of run route_3,
# the DEF held 37,491 RECT entries before it and 1,255 after. A session
# that extracts and then writes its database therefore leaves minimum-area
# and corner-spacing violations that the router never saw
# (runs/route_repair_2.rst). The flow's own final report writes its
# database before it extracts; the repair steps on routed databases call
# this script, which writes only the SPEF, and read that.
read_db $::env(KVA_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(KVA_EXTRACT_SPEF)
