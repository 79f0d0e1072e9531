# PATCH NETLIST
# The patch module on the flow's synthesis libraries, cells and ABC script.
yosys -import
set platform $::env(PATCH_PLATFORM)
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        lappend libraries -liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
set dont_use {}
foreach pattern $::env(PATCH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
foreach {flag library} $libraries {
    read_liberty -lib $library
}
read_verilog -sv $::env(PATCH_SOURCE)
synth -top min_level_patch -flatten
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$libraries {*}$dont_use -D 904.22
opt_clean -purge
check -assert -mapped
tee -o $::env(PATCH_STAT) stat {*}$libraries
write_verilog -noattr $::env(PATCH_NETLIST)
