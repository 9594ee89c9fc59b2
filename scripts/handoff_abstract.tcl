read_db $::env(HANDOFF_LAYOUT)/6_final.odb

# Every layer that the block uses is closed over the whole die, so the chip routes to the
# pins and runs its supply straps on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/channelizer.lef

# NETLIST

# Only cells without signal pins (the fillers) are left out. The flow's 6_final.v also
# drops the antenna diodes, whose pins the parasitics name.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]
        if {![llength $signal_pins]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(HANDOFF_DIR)/channelizer.v
