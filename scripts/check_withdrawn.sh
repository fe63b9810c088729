#!/usr/bin/env bash
# ===========================================================================
# check_withdrawn.sh : no built netlist, DEF or GDS uses a withdrawn shape
# ===========================================================================

set -euo pipefail

withdrawn_list=${WITHDRAWN_LIST:-build/tech/withdrawn.txt}
if [[ ! -s $withdrawn_list ]]; then
    echo "check_withdrawn: no list of withdrawn shapes at $withdrawn_list (run make tech)"
    exit 1
fi
mapfile -t shapes < <(grep -v '^[[:space:]]*$' "$withdrawn_list")

folders=("$@")
if [[ ${#folders[@]} -eq 0 ]]; then
    folders=(build)
fi

# Built views only; links into the kit are not followed
mapfile -t files < <(find -H "${folders[@]}" -type f \
    \( -name '*.v' -o -name '*.v.gz' -o -name '*.def' -o -name '*.def.gz' \
       -o -name '*.gds' -o -name '*.gds.gz' \) | sort)

if [[ ${#files[@]} -eq 0 ]]; then
    echo "check_withdrawn: no netlist, DEF or GDS found under ${folders[*]}"
    exit 1
fi

# A shape's name as a whole word: a cell of a netlist, a component of a DEF,
# or a structure name or reference in a GDS
pattern=$(printf -- '-e %s ' "${shapes[@]}")
found=0
for file in "${files[@]}"; do
    if [[ $file == *.gz ]]; then
        search=zgrep
    else
        search=grep
    fi
    # shellcheck disable=SC2086
    if $search -a -q -w $pattern "$file"; then
        echo "check_withdrawn: $file uses $($search -a -o -w $pattern "$file" | sort -u | tr '\n' ' ')"
        found=$((found + 1))
    fi
done

echo "check_withdrawn: ${#files[@]} files checked for ${shapes[*]}, $found use a withdrawn shape"
if [[ $found -ne 0 ]]; then
    exit 1
fi
