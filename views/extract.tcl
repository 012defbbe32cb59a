# Parasitics of the finished layout, extracted as sign-off extracts them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)
set spef_file $::env(SPEF)

set lef_dir $platform_dir/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef fakeregfile_32x46.lef \
               fakeregfile_64x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $def_file

# Via resistance
# The technology LEF gives the cut layers none. The platform's values are set on the database, where
# the extraction reads them, and the Liberty file only gives the command units.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform_dir/setRC.tcl

# ASAP7 has one set of extraction rules, so one SPEF serves the slow, typical and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file

# No date, so that two extractions of one layout give the same file
set input [open $spef_file]
set text [read $input]
close $input
set output [open $spef_file w]
puts -nonewline $output [regsub {\*DATE "[^"]*"} $text {*DATE ""}]
close $output
