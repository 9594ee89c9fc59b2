set corner $::env(HANDOFF_CORNER)  ;# slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
set views $::env(HANDOFF_DIR)

# this corner alone
set process [string toupper [lindex [split $corner _] 0]]
foreach file $::env(${process}_LIB_FILES) {
    read_liberty $file
}
read_db $::env(HANDOFF_LAYOUT)/6_final.odb
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/channelizer_$corner.spef
read_spef $views/channelizer_$corner.spef

# TIMING VIEW

write_timing_model -library_name channelizer_$corner -cell_name channelizer $views/channelizer_$corner.lib
