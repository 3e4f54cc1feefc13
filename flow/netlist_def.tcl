# a placed DEF of a small netlist, for the sign-off command's netlist reader
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design tiny
initialize_floorplan -site CoreSite -utilization 30 -aspect_ratio 1 -core_space 10
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.5
detailed_placement
write_def $::env(DEF)
