# Routing rule check of a database over an area

read_db $::env(CHECK_DATABASE)
drt::check_drc -box $::env(CHECK_AREA) -output_file $::env(CHECK_REPORT) -marker_name a1_check
puts "eco: [[[ord::get_db_block] findMarkerCategory a1_check] getMarkerCount] markers in $::env(CHECK_REPORT)"
