set options {threads 1 vt RVT,LVT blackbox {}}
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing (top= out= sdc= \[threads=\] \[vt=\] \[blackbox=\] sources)" }
}
if {![llength $sources]} { error "synth.tcl: no sources" }
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# slow-corner libraries, one set per threshold flavour
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set libraries {}
foreach vt [split [dict get $options vt] ,] {
    set tag [string map {VT {}} $vt]
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group ${tag}VT]
    }
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_liberty $libraries
set channel [open $out/libraries.txt w]
puts $channel [join $libraries \n]
close $channel
flow_source $platform/setRC.tcl

# cells that layout or scan insertion cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, the xp and x1p cells have poor pin
# access, and scan flops and latches are placed by the scan step alone.
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*}

# sources
foreach module [dict get $options blackbox] { read_rtl -blackbox $module }
read_rtl -top $top $sources

# registers stay by name and polarity, for the equivalence proof and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
