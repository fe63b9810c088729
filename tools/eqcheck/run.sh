#!/usr/bin/env bash
# ===========================================================================
# run.sh : eqcheck of one netlist against the RTL
# ===========================================================================

set -euo pipefail

if [[ $# -ne 4 ]]; then
    echo "usage: tools/eqcheck/run.sh DESIGN synth|layout NETLIST FOLDER" >&2
    exit 2
fi
design=$1
kind=$2
netlist=$3
folder=$4
synth=build/$design/synth
template=tools/eqcheck/$design.yaml.in
tech_dir=${TECH_DIR:?}
threads=${THREADS:?}

for input in "$netlist" "$template" "$synth/reference.v" "$synth/reference.v.boxes" \
             "$synth/files.txt" "$synth/hints/hints.lec" "$tech_dir/tech.tcl"; do
    if [[ ! -s $input ]]; then
        echo "eqcheck: missing input $input" >&2
        exit 1
    fi
done

# eqcheck refuses paths through links and inputs in its own folder: work in
# the real folder, with every input one level below it.
mkdir -p "$folder"
work=$(readlink -f "$folder")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# Liberty of every cell and memory, by real path
liberty=$(tclsh <<EOF
set tech_dir $tech_dir
source $tech_dir/tech.tcl
set files \$cell_libs(ss)
foreach memory \$memories { lappend files \$memory_lib(\$memory) }
set real {}
foreach file \$files {
    set path [file normalize \$file]
    while {[file type \$path] eq "link"} {
        set path [file normalize [file join [file dirname \$path] [file readlink \$path]]]
    }
    lappend real "'\$path'"
}
puts [join \$real ", "]
EOF
)

cp -r "$synth/hints" "$work/in/hints"

case $kind in
    synth)
        cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
        cp "$netlist" "$work/in/netlist.v"
        ;;
    layout)
        # Scan chains are stitched in layout: compare without the scan outputs
        libraries=$(tclsh <<EOF
set tech_dir $tech_dir
source $tech_dir/tech.tcl
set words {}
foreach file \$cell_libs(ss) { lappend words --lib \$file }
foreach memory \$memories { lappend words --lib \$memory_lib(\$memory) }
puts [join \$words]
EOF
)
        blackboxes=""
        for module in ${SYNTH_BLACKBOX:-}; do
            blackboxes="$blackboxes --blackbox $module"
        done
        # shellcheck disable=SC2046,SC2086
        gatesyn ref --top "$design" $libraries $blackboxes --remove-port scan_out \
            -o "$work/in/reference.v" $(cat "$synth/files.txt") > "$work/reference.log" 2>&1 \
            || { tail -20 "$work/reference.log"; exit 1; }
        python3 tools/eqcheck/drop_ports.py "$netlist" "$work/in/netlist.v" "$design" scan_out
        ;;
    *)
        echo "eqcheck: kind must be synth or layout, not $kind" >&2
        exit 2
        ;;
esac

sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.out" | tail -1 || true
if [[ $status -ne 0 ]]; then
    echo "eqcheck: exit $status for $netlist, see $work/eqcheck.out" >&2
    tail -5 "$work/eqcheck.out" >&2
fi
exit $status
