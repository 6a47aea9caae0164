# gatesyn script for one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC
#
# The environment gives SYNTH_RTL (files in order), SYNTH_RESETS (reset ports),
# SYNTH_BLACKBOXES (modules left as instances) and SYNTH_THREADS. The netlist,
# reports and the stages for eqcheck go to OUT_DIR.

lassign $argv top out_dir sdc
set rtl_files $env(SYNTH_RTL)
set resets $env(SYNTH_RESETS)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Slow-corner cells of all three flavours, macros last
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts {LVT RVT SLVT}
foreach vt $vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# Cells the back end can't take: DFFHQx4 has no scan twin, latches and
# negative-edge flops stay out of logic, scan flops are swapped in after the
# floorplan, clock gates come only from the RTL's own wrapper, and the delay
# cells are left to hold repair. DFFASRHQNx1 stays free for the reset
# synchronizers, the only registers with an asynchronous reset.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* HB*}

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

set boxes {}
foreach box $blackboxes {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$rtl_files
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
