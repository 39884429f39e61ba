# Templemore-CTE rows around the SRAMs

source [file join [file dirname [info script]] cte_util.tcl]

# Cut the rows under each SRAM and its keep-out. The kit needs no well taps.
set halo [cte_env CTE_MACRO_HALO 10]
cut_rows -halo_width_x $halo -halo_width_y $halo
