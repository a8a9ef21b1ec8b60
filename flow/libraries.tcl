set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_128x64.lef]

# Standard cells first: the first library sets the time unit (ps).
# The kit holds a second, later FF issue of the RVT simple cells. Sign-off and
# the slow and typical corners use the first issue, so only the first is read.
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend lib_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_*.lib*]] 0]
  }
}
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib

proc read_libraries {with_lef} {
  if {$with_lef} {
    foreach file $::lef_files {
      read_lef $file
    }
  }
  foreach file $::lib_files {
    read_liberty $file
  }
}
