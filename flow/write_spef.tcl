# DELIVERED PARASITICS
# The delivered SPEF is extracted by OpenROAD from the final DEF with the
# platform's rules, the extraction that sign-off's timing reads. The layout's
# own SPEF stays in the build folder for the flow's timing.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT)
