source $::env(FLOW_SCRIPTS)cts_prepare.tcl

# ESTIMATES
# From here on the placement estimates foretell extraction from the kit's rules, so that the tree is balanced on
# the wire delays that routing will give it.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
