# The router's own extraction of the final database, which the port check's self-test must fail

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
