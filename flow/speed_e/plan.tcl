source $::env(FLOW_SCRIPTS)plan.tcl

# REPLAY SEQUENCER
# Left unfenced, the sequencer settled at the mouth of the south ingress channel, where the writer's data enters
# that pair, and global routing overflowed there. It addresses the read ports of all four ingress SRAMs, so it
# is fenced in the west region between the two pairs.
dict lappend region_units west u_trk.u_seq
