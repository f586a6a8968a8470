# Corner of a parasitics file

# Capacitance unit of sign-off's extraction at each corner, in pF
set spef_capacitance {slow 1.12 typ 1 fast 0.88}

# Why a file is not sign-off's extraction at a corner, or nothing when it is
# Sign-off's files come from OpenROAD's own extractor with the capacitance unit scaled to the corner. The
# router's extraction names another program and keeps the nominal unit at every corner.
proc spef_corner_fault {file corner} {
    if {![file readable $file]} {
        return "no file $file"
    }
    set channel [open $file]
    set head [read $channel 2000]
    close $channel
    if {![regexp -line {^\*PROGRAM "OpenROAD"$} $head]} {
        return "$file is not from OpenROAD's extractor"
    }
    if {![regexp -line {^\*C_UNIT (\S+) PF$} $head -> unit]} {
        return "$file gives no capacitance unit"
    }
    set wanted [dict get $::spef_capacitance $corner]
    if {$unit != $wanted} {
        return "$file has a capacitance unit of $unit pF, not the $corner corner's $wanted"
    }
    return ""
}
