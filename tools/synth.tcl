# Synthesis of d2d_bridge with gatesyn, run by tools/tools.mk
#
# Words: output folder, SDC file, then the RTL files (the package first).

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# SS libraries, LVT first (it gives the flops and clock buffers), then RVT and SLVT
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Macros last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Cells kept out: the platform's small and weak cells, scan flops (swapped in after the
# floorplan), latches, and flops without a scan twin or with asynchronous pins. Clock gates
# are only instantiated, since clock gating is not inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_rtl -top d2d_bridge $rtl_files

# Registers stay as written, so that every register of the RTL has its own flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/d2d_bridge.v
