# Ends within 50 ps of missing: where their time goes and what the best
# wires would take (a laypnr report).
report_failing_paths -format tsv -slack_max 50 -max_count 40 -file $::out/reports/place.near_misses.tsv
