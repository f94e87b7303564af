# Drop output ports from a netlist's top module

# Read the arguments: netlist in, netlist out, ports
lassign $argv source target
set ports [lrange $argv 2 end]
set handle [open $source]
set text [read $handle]
close $handle

# Take each port out of the module header
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
    if {![regsub -- "(\[(,\]\\s*)\\\\?${port}(\\s*\[,)\])" $header {\1\2} header]} {
        error "drop_port: $port is not in the header of $source"
    }
    regsub -all -- {,\s*,} $header "," header
    regsub -all -- {\(\s*,\s*} $header "(" header
    regsub -all -- {\s*,\s*\)} $header ")" header

    # Keep the net as a plain wire
    set declaration "^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?)${port}\\s*;"
    if {![regsub -line -- $declaration $body "\\1wire\\2$port;" body]} {
        error "drop_port: no output declaration of $port in $source"
    }
}

# Write the copy
set handle [open $target w]
puts -nonewline $handle "$header$body"
close $handle
puts "drop_port: [join $ports {, }] removed in $target"
