# one incoming register of u_band_south[2] cut from its clock
set flop [[ord::get_db_block] findInst {u_band_south.g_segment[2].g_track[3].incoming[5]$_DFF_P_}]
if {$flop eq "NULL"} {
  error "no incoming register to cut"
}
[$flop findITerm CLK] disconnect
