# The router's checker over a list of boxes, in a session of its own.
# drt::check_drc reads the design into the router once per session and checks
# that copy in every later call, so a check after a database change must start
# from a database written after it. Environment: ECO_CHECK_DB (the database),
# ECO_CHECK_BOXES (a box in DBU per line), ECO_CHECK_DIR (eco_check_N.rpt for
# the Nth box).
read_db $::env(ECO_CHECK_DB)
set file [open $::env(ECO_CHECK_BOXES)]
set index 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  incr index
  drt::check_drc -box $line -output_file $::env(ECO_CHECK_DIR)/eco_check_$index.rpt -marker_name eco_check
}
close $file
puts "eco check: $index boxes checked"
