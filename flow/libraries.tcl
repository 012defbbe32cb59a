# Slow-corner Liberty of every threshold flavour and the two macros of the build

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/$queue_macro.lib
