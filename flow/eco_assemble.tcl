# Stepping B's database from the spliced DEF, as the input of the final report and GDS steps.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# The wiring must be whole: no open net, dead end or ring, and no antenna fault.
set faults [check_wiring -verbose]
if {$faults} {
    utl::error FLW 985 "Stepping B's wiring has $faults faults."
}
check_antennas
utl::report "ECO: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(ECO_FILL_DB)
