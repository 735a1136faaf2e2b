# Antenna check of the final DEF in OpenROAD

set pdk $::env(PDK_ROOT)/sky130A
set build_dir $::env(BUILD_DIR)
read_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $build_dir/kit/sky130_fd_sc_hd.lef
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $build_dir/kit/$name.lef
}
read_def $build_dir/final/apricot_tnr.def

set report_dir $build_dir/reports
file mkdir $report_dir
set violations [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "antenna check: $violations nets break a rule"
