# Bad input of scripts/merge_probe.sh: one of the merge's compares takes
# the higher key, so merged records come out of order and the bench
# reports wrong results, not only counts above the bound.
s/^                           \&\& (finished\[other\] || head_key\[first\] <= head_key\[other\]);$/                           \&\& (finished[other] || head_key[first] >= head_key[other]);/
