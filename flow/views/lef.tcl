set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the cluster uses is blocked whole, since it leaves no layer over it free for
# chip routing
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rs_cluster/rs_cluster.lef
