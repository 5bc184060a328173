source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 pairs centred on the channel and on the banks
set m9_offset [expr { fmod($channel_middle - $half_pair, $pair_pitch) }]

# M5 straps start at the channel edge so that the channel's M6 pieces run under both M9 straps
set m5_offset [expr { fmod($channel_left + 0.3, 5.4) }]

# band and channels take the partitions' lower grid, the top mesh is on M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pin_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $pair_spacing -pitch $pair_pitch \
  -offset $m9_offset -starts_with POWER

# M7 straps under the M9 straps carry the mesh down to the M6 straps one layer at a time: a stack from M6
# straight to M9 drew its V6 cuts 34 nm apart and an M7 landing across the M7 direction where an M8 strap
# crossed as well (V6.S.1-2-3 and M7.W.2 in run top_signoff_2); the straps are as narrow as the M6 straps,
# since at 0.544 um the pair in the north channel took enough M7 tracks to overflow its edge by 9 tracks
set m7_offset [expr { $m9_offset + ($strap_width - $m7_width) / 2.0 }]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $strap_width + $pair_spacing - $m7_width }] \
  -pitch $pair_pitch -offset $m7_offset -starts_with POWER

# the same straps again halfway between the pairs, where no M9 strap is above them, to shorten the M6 runs
# from the band macros; this set stays clear of the channels
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $strap_width + $pair_spacing - $m7_width }] \
  -pitch $pair_pitch -offset [expr { fmod($m7_offset + $pair_pitch / 2.0, $pair_pitch) }] -starts_with POWER

# bank centre straps, repeated at the east banks' offset
set centre_offset [expr { [lindex $bank_centres 0] - ($centre_strap_width + $centre_strap_spacing) / 2.0 }]
add_pdn_stripe -grid top -layer M7 -width $centre_strap_width -spacing $centre_strap_spacing -pitch $channel_right \
  -offset $centre_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the deck wants wider cut spacing on V6 and V8 than pdngen draws by default
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions take the M7 straps down to their M6 supply pins where the straps cross
define_pdn_grid -name banks -voltage_domains CORE -macro -cells llc_bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# band SRAMs have their supply pins on M4 under the band's M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid srams -layers {M4 M5}
