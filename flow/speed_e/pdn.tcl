source $::env(FLOW_SCRIPTS)pdn.tcl

# EDGE STRAPS
# Stepping A's pattern leaves the last VDD straps 38 um from the core's west edge and 44 um from its east edge,
# so the cells there hang on the Metal1 rails alone. One more VDD strap is centred 2.5 um inside each edge,
# where VSS already has a strap within 20 um. Centred 5 um inside, the west strap's via stacks took enough of the
# capture corridor's tracks that one capture path detoured across the die.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -nets VDD -offset 2.52 -pitch 2244.24 -number_of_straps 2 \
    -extend_to_boundary
