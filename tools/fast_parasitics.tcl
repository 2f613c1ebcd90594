# ESTIMATES AND EFFORT AT THE FASTER GRADE
# The updated kit's estimates, with the router's higher effort, which adds rounds to setup repair and
# places the logic that it writes anew. The effort is not kept in the database, so every stage sets it.
source [file join [file dirname [info script]] kit_parasitics.tcl]
set_effort high
