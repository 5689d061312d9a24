# platform
set platform_dir build/platform/asap7_7m
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set slow_libs [concat \
    [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] \
    $platform_dir/lib/NLDM/fakeram_256x128.lib]
set rc_settings $platform_dir/setRC.tcl
set track_settings $platform_dir/openRoad/make_tracks.tcl
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# DFFHQx4 has no scan twin, and the x1p and xp cells are the platform's own exclusions
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# files
set netlist build/sf_slice/synth.v
set constraints constraints/sf_slice.sdc
set report_dir build/sf_slice/reports

# floorplan
# release 1.x's slot, which the chip floorplan holds for either release
set die_width 227.718
set die_height 153.12
set slot_table constraints/sf_slice_slot.tcl
set side_margin 2.16
set top_margin 1.08
# twelve rows, where release 1.x's search for a macro row with its pins on M4 tracks left the core's south edge
set bottom_margin 3.24
set pair_channel 15.0
set back_gap 2.0
set macro_halo 1.0
set tap_distance 25

# power grid
# From a mesh model of 60 mW of logic and 2.5 mW per SRAM fed at the bump sites, these give about 14 mV of the
# 21 mV budget and leave three quarters of the M6 and M7 tracks to signals. The width tables stop straps at
# 0.544 um on M6 and M7, so each site column carries six straps of each net.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.376
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 5.376
set m7_width 0.544
# at a closer pitch pdngen drops every second M7 strap
set m7_strap_pitch 0.768
set m7_straps 6
set bump_pitch 40.0
set bump_offset 20.0
set m6_m7_cut_pitch 0.078

# placement
set place_density 0.62
set place_setup_margin 25

# setup margins of the tree and global-route repairs, ps
# Each is the largest loss measured over the next step in release 1.x: from the tree's repair to global route
# 18.5 ps in r15 and 11.0 ps in r19, and from global route to the extracted routed database 34.0 ps in r15 and
# 15.3 ps in r19.
set cts_setup_margin 20
set route_setup_margin 35

# routing layers
set min_routing_layer M2
set max_routing_layer M7
# The trunk's horizontal runs take M6 and its vertical ones M5 or M7. With M6 and M7 alone, the global router
# read the rule's double spacing on M7 as up to 200 tracks of demand in gcells beside the strap columns and
# dropped the rule from trunk nets (GRT-0273).
set clock_routing_layers M5-M7
