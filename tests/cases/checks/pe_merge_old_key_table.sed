# Bad input of scripts/check_pe_merge.sh: the match unit's key table has
# only QUERY_ENTRIES entries. A PE with 4 query entries then has no
# entries 4 and 6, loses the keys of runs 2 and 3, and orders its MERGE
# reads without them.
s/^  logic \[191:0\]             key_q \[KEY_ENTRIES\];$/  logic [191:0]             key_q [QUERY_ENTRIES];/
