# Bad input of scripts/check_stall_lines.sh: the PE starts with 5 write
# credits instead of 8, so its results fill less than three lines of the
# write buffer at the top when the writes stall. Results and cycle counts
# stay right, so only the count of lines held at a stall shows it.
s/^  localparam int WRREQ_CREDITS = 8;$/  localparam int WRREQ_CREDITS = 5;/
