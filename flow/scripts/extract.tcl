# Extraction of a routed database into SPEF_OUT, in a session of its own. Extraction rewrites the wires of
# the loaded database and drops the router's patches, so a stage that edits and writes the database reads
# its parasitics from this session instead of extracting its own copy.

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
# One cell library sets the units that the platform's wire settings are given in
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_db $::env(STAGE_IN)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
