# Stops the stage when the constraints leave an endpoint untimed or a register unclocked, so
# that such a gap fails the flow itself and not only a later sign-off run. Tagged messages in
# the report are notes on timing models, not gaps.
proc require_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set gaps {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match {\[*} $line]} {
      lappend gaps $line
    }
  }
  close $handle
  if {[llength $gaps] > 0} {
    error "constraints leave untimed endpoints or unclocked registers, see $report"
  }
}
