set_thread_count $::env(VIEWS_THREADS)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_DB)

# EXTRACTION
# Extraction reads only the layout, so no cells are loaded. The kit's rules hold one process
# corner, so the three corners' runs write the same parasitics.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/$level/${level}_$corner.spef
