# Under --no-guess the run ends with the tool's own end checks. The flow's
# checks come before legalization, timing repair and the clock tree, so only
# clocking and timing coverage are asked of it here.
check_run {clocked timed}
source flow/checks.tcl
