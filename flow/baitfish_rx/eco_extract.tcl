# Extraction of a routed database for the ECO sessions, in a session of its
# own: the extractor puts every wire in its own order on the way, which drops
# the router's patches (min-area rectangles), so the database that it read is
# never written back. Reads ECO_EXTRACT_DB, writes ECO_EXTRACT_SPEF.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
puts "ECO-EXTRACT done"
