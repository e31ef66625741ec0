# Environment from tools.mk: SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS, SYNTH_THREADS,
# SYNTH_VT (library tags in the order L R SL) and SYNTH_BLOCK_LIBS (hardened blocks' slow views, at the top).
set platform $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The first file sets the time unit, so the cells (ps) go before the macros (ns).
foreach vt $env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/fakeram_256x64.lib
foreach block $env(SYNTH_BLOCK_LIBS) {
    read_liberty $block
}

# Tiny cells crowd the pin tracks. Flops without a scan twin and the scan cells themselves are barred, because
# layout swaps every flop for its scan twin after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_thread_count $env(SYNTH_THREADS)
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_SOURCES)
# The constraints source the sign-off helper from its installed folder, which the setting beside them names.
source [file join [file dirname $env(SYNTH_SDC)] signoff_helper.tcl]
read_sdc -read_dir [file dirname $signoff_sdc_helper] $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_REPORTS)/stages
write_netlist $env(SYNTH_NETLIST)

# REPORTS
report_results > $env(SYNTH_REPORTS)/results.txt
report_cell_usage > $env(SYNTH_REPORTS)/cells.txt
report_estimate > $env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.txt
