# ===========================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ===========================================================================

# The Makefile passes the level in the environment: DESIGN, TECH_DIR, THREADS,
# SYNTH_OUT, SYNTH_FILES (one source a line), SYNTH_SDC, SYNTH_BLACKBOX and
# SYNTH_LIBS (Liberty of the black boxes, where there is one).

set design   $::env(DESIGN)
set tech_dir $::env(TECH_DIR)
set out      $::env(SYNTH_OUT)
source $tech_dir/tech.tcl
file mkdir $out

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Standard cells first, since the first library sets ps and fF.
read_liberty {*}$cell_libs(ss)
foreach memory $memories {
    read_liberty $memory_lib($memory)
}
if {[info exists ::env(SYNTH_LIBS)]} {
    foreach lib $::env(SYNTH_LIBS) {
        read_liberty $lib
    }
}
read_lef $tech_lef
read_lef {*}$cell_lefs
foreach memory $memories {
    read_lef $memory_lef($memory)
}

# Cells kept out of the netlist
#   scan flops come in at the scan swap, after the floorplan
#   DFFHQx4 and the falling-edge flops have no scan twin
#   the set/reset flop and the latches have no use in a synchronous design
#   tiny cells crowd the pins, as in the platform's own list
set barred {
    SDF*
    DFFHQx4_* DFFLQ* DFFASRHQN*
    DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set clock_gate_cell ICGx1_ASAP7_75t_R
foreach cell [get_lib_cells ICG*] {
    if {[get_name $cell] ne $clock_gate_cell} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set handle [open $::env(SYNTH_FILES) r]
set sources [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
close $handle

set read_options [list -top $design]
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend read_options -blackbox $module
    }
}
read_rtl {*}$read_options {*}$sources

# Registers pair by name with the RTL for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Up to 32 register bits behind one gate: left to drive strength, the
# partition took a gate for every 6 registers (1,242 gates, 340 um2)
set_clock_gating -cells $clock_gate_cell -max_bits 32

# ---------------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/hints

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out/netlist.v
write_hints $out/hints
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_worst_slack -max > $out/worst_slack.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt

# ---------------------------------------------------------------------------
# Threshold share
# ---------------------------------------------------------------------------

# SLVT cells may make up at most 28% of the standard cells
array set by_vt {L 0 R 0 SL 0}
set standard 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
        incr by_vt($vt)
        incr standard
    }
}
set handle [open $out/vt_share.txt w]
foreach vt {L R SL} {
    puts $handle [format "%-4s %7d %6.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($standard, 1)}]]
}
close $handle
set slvt_share [expr {double($by_vt(SL)) / max($standard, 1)}]
puts [format "synthesis: %d standard cells, SLVT %.1f%%" $standard [expr {100 * $slvt_share}]]
if {$standard == 0 || $slvt_share > 0.28} {
    puts stderr "synthesis: SLVT share over 28%, or no standard cell"
    exit 1
}
