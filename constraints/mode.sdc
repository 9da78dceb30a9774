# ============================================================================
# mode.sdc
# Mode selection shared by every level
# ============================================================================

# SIGNOFF_MODE is func or shift in sign-off. The layout flow leaves it unset,
# or sets flow: functional clocks with scan_en free.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "unknown mode '$mode': expected flow, func or shift"
}

# Timing views of a partition are written without input drivers, because
# the top adds its own.
set without_drivers 0
if {[info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS)} {
  set without_drivers 1
}
