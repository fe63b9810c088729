# Bad input of scripts/merge_probe.sh: the read order ranks the runs by the
# upper key of each run's last beat, as release 1.7 did. The merged records
# stay right, but long outputs of short streaks stall the merge and take
# more cycles than the bound of uneven MERGE.
s/^        key_q\[entry\] <= query_low_key;$/        key_q[entry] <= query_high_key;/
s/^    assign run_key_first\[run\] = {numeric(query_low_key), tie_last}$/    assign run_key_first[run] = {numeric(query_high_key), tie_last}/
