# The router's own checker reads the finished database again; the report must stay empty.
detailed_route -check_only -output_drc $::build_dir/final_drc.rpt
