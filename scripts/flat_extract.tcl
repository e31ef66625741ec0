# LAYOUT
foreach lef $env(FLAT_LEFS) {
    read_lef $lef
}
read_def $env(FLAT_DEF)

# EXTRACTION
# The technology LEF gives the vias no resistance, so they take the platform's values, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(FLAT_SPEF)
