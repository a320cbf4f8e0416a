# ============================================================================
# check_wiring.tcl    Opens and dead ends of the routed metal
# ============================================================================

# Sourced by the project's layout checks with their facts file open as
# $facts. The faults are listed in the log.
puts $facts "wiring_faults [check_wiring -verbose]"
