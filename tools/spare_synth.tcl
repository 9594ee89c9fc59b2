set argv [lassign $argv netlist reports cones]
file mkdir $reports [file dirname $netlist]

# LIBRARIES

# Only the cell types of a spare group may be used, since each gate must land on a spare.
read_liberty $::env(SPARE_LIB)
set allowed $::env(SPARE_CELLS)
foreach cell [get_lib_cells */*] {
    if {[lsearch -exact $allowed [get_name $cell]] < 0} {
        set_dont_use $cell
    }
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# CONES

read_rtl -top eco_cones $cones
link_design
synthesize
report_cell_usage > $reports/cell_usage.txt
write_netlist $netlist
