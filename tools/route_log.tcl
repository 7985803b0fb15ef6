# Figures of a route stage log, for scripts/check_route.tcl: the router's violation count and the
# setup and hold slack (ps) as last reported. After detailed routing the route hook repairs
# timing on extracted wires; its figures for the routed design and for every change it keeps
# (RCX-0910, RCX-0911, RCX-0972) supersede the flow's report_worst_slack lines before them, and
# the flow's lines after the useful-skew rounds on routed wires supersede those in turn. Changes
# that are undone (RCX-0912, RCX-0973) are rerouted back, so their figures are passed over, and
# the last DRT-0199 count, of the last detailed route, is the final one.
proc route_log_results {path} {
  set results {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {\[INFO DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
      dict set results violations $count
    } elseif {[regexp {^worst slack (max|min) (\S+)} $line -> kind slack]} {
      dict set results [expr {$kind eq "max" ? "setup" : "hold"}] $slack
    } elseif {![string match "*undone*" $line] && [regexp {\[INFO RCX-\d+\] .*: setup slack (\S+), total \S+, hold slack ([^,]+),} $line -> setup hold]} {
      dict set results setup $setup
      dict set results hold $hold
    }
  }
  close $file
  return $results
}
