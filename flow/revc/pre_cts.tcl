# SRAM OUTPUTS

# Sign-off extracted one long read-data net from an SRAM output at 67 fF, over the pin's
# 64 fF, where the flow's repair had seen it under its 15% margin. The flow holds the SRAM
# outputs to 45 fF from here on, so that repair buffers such nets at the pin.
set_max_capacitance 0.045 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *] \
    -filter "direction == output"]

# Shared SRAM ties and the spare groups, which the legalizer makes room for, then the SRAM
# clock pins off the tree.
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. cts_prepare.tcl]
