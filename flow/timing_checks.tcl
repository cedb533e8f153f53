proc check_constraints {step} {
  sta::redirect_string_begin
  check_setup -verbose
  set findings [string trim [sta::redirect_string_end]]
  if { $findings ne "" } {
    puts $findings
    error "$step: the constraints leave the design partly untimed"
  }
  puts "$step: check_setup is clean"
}
