# Libraries and database for one stage

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the slow and fast corners, or the one named in CORNER
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set prefix [string toupper $corner]
  foreach lib [concat $::env(${prefix}_LIBS) $::env(MEMORY_LIBS) $::env(BLOCK_${prefix}_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Read the previous stage
read_db $::env(INPUT)
source $::env(RC_TCL)
