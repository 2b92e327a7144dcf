# the router's rules over the whole die of CASE_IN, into CASE_REPORT
read_db $::env(CASE_IN)
drt::check_drc -output_file $::env(CASE_REPORT)
