source [file join [file dirname [info script]] plan.tcl]

# The kit has no tap or end cap cells, so the rows are only cut around the macros.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
