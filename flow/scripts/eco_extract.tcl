# PARASITICS
# As the timing ECO extracts a block: both corners' Liberty, the platform's RC settings, then the
# extraction rules. Only the SPEF is written, since extraction reorders the wires of every net.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                          OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                          SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    foreach macro {fakeram_256x128 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
read_db $::env(EXTRACT_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
