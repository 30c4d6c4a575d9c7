# Decap cells ahead of the router

# Placed before detailed routing, the decap cells stay clear of the Metal1
# spacing rule M1.b, which they break when added after it.
source [file join [file dirname [info script]] fill_rows.tcl]
fill_rows
check_placement -verbose
