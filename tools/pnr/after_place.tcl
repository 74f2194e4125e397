# Worst late path of each failing register, port or bus, in ps and um
report_failing_paths -format tsv -file $reports/place_failing.tsv
