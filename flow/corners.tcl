# SLOW AND FAST CORNERS
# Repairs meet setup at the slow corner and hold at both. The macro views have
# no corner of their own and serve both.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::lib_files {
      read_liberty -corner $corner [string map [list _${::timing_corner}_ _${corner}_] $file]
    }
  }
}
