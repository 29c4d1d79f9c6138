lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# PORT LIST
set start [string first "module " $text]
set end [string first ");" $text $start]
set header [string range $text $start $end]
if {![regsub -- "\\s*,\\s*$port\\M" $header {} header]} {
    if {![regsub -- "\\m$port\\s*,\\s*" $header {} header]} {
        puts stderr "drop_port: $port is not in the port list of $source"
        exit 1
    }
}
set text [string replace $text $start $end $header]

# DECLARATION
if {![regsub -- "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
    puts stderr "drop_port: no output declaration of $port in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
