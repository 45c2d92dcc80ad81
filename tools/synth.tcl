# Synthesis of carpinus_nms

lassign $argv file_list sdc_file out_dir lanes platform_dir
file mkdir $out_dir
set_thread_count 8

# slow-corner libraries: LVT first, then RVT and SLVT, then the macros
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]

# cell views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_64x256.lef]
flow_source $platform_dir/setRC.tcl

# Bar scan flops, which the layout puts in, and every flop without a scan twin, so that
# registers map to DFFHQNx* (swapped for SDFHx* of the same drive). Flops stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
read_rtl -top carpinus_nms -parameter LANES=$lanes {*}$sources

# Keep registers by their RTL names and polarity, so that the equivalence check
# and the sign-off's RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from load enables
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Keep module borders for naming only: logic is still optimised across them, and
# every cell of the flat netlist starts with its unit's path.
set_keep_hierarchy -all -across
set_flatten_separator .

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/carpinus_nms.v
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
