# ============================================================================
# remove_port.tcl
# Copy a netlist with one top output turned into a wire
# ============================================================================

lassign $argv source target top port

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the top module
if {![regexp -indices "\\mmodule\\s+\\\\?$top\\s*\\(" $text header]} {
    error "module $top not found in $source"
}
set open_at  [lindex $header 1]
set close_at [string first ")" $text $open_at]
set ports {}
set found 0
foreach name [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ,] {
    if {[string trim $name] eq $port} {
        set found 1
    } else {
        lappend ports [string trim $name]
    }
}
if {!$found} {
    error "$top has no port $port in $source"
}
set text [string replace $text [expr {$open_at + 1}] [expr {$close_at - 1}] [join $ports ", "]]

# Declaration
set declaration "\\moutput(\\s*\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;"
if {[regsub $declaration $text "wire\\1 $port;" text] != 1} {
    error "no output declaration of $port in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
