# ===========================================================================
# unrecorded_cells.def : placed components that no step accounts for
# ===========================================================================

# Bad input of the instance count, added to the partition's DEF: a buffer
# named like the flow's repair buffers but in no cells file, and a flop
# named like a synthesized one of a query entry that the netlist lacks.
- rebuffer999999 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 20250 ) N ;
- u_match.key_q\[11\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 20520 ) FS ;
