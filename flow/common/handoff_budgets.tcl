# usage: tclsh handoff_budgets.tcl WRITTEN_SDC TABLE
lassign $argv sdc table

set channel [open $sdc]
set text [read $channel]
close $channel

# port delays, loads and drivers of the written constraints; any other line about a port stops the table
set ports {}
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max) -add_delay( -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$} \
            $line -> direction delay clock fall side reference_part reference port]} {
        if {$fall ne ""} {
            set clock "$clock falling"
        }
        if {$reference eq ""} {
            set reference ideal
        }
        if {[dict exists $ports $port clock] && [dict get $ports $port clock] ne $clock} {
            puts "FAIL budgets $sdc: $port has delays on two clocks"
            exit 1
        }
        dict set ports $port direction $direction
        dict set ports $port clock $clock
        dict set ports $port reference $reference
        dict set ports $port $side [expr {double($delay)}]
    } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set ports $port electrical "load=[expr {double($load)}]fF"
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?.* \[get_ports \{(\S+)\}\]$} $line -> cell pin port]} {
        dict set ports $port electrical "driver=$cell"
    } elseif {[regexp {^set_(input_delay|output_delay|load|driving_cell)\M} $line]} {
        puts "FAIL budgets $sdc: line $number not understood: [string range $line 0 120]"
        exit 1
    }
}

# bits of a bus with equal budgets are joined into ranges
set rows {}
set groups {}
dict for {port attributes} $ports {
    if {![dict exists $attributes direction]} {
        continue
    }
    foreach side {min max} {
        if {![dict exists $attributes $side]} {
            puts "FAIL budgets $sdc: $port has no -$side delay"
            exit 1
        }
    }
    if {![dict exists $attributes electrical]} {
        dict set attributes electrical "-"
    }
    set key [list [dict get $attributes direction] [dict get $attributes clock] [dict get $attributes min] \
        [dict get $attributes max] [dict get $attributes electrical] [dict get $attributes reference]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
        dict lappend groups $base [list $bit $key]
    } else {
        lappend rows [list $port {*}$key]
    }
}
dict for {base bits} $groups {
    set bits [lsort -integer -decreasing -index 0 $bits]
    set start [lindex $bits 0]
    set previous $start
    foreach entry [concat [lrange $bits 1 end] [list {-1 end}]] {
        lassign $entry bit key
        lassign $previous previous_bit previous_key
        lassign $start start_bit start_key
        if {$key ne $start_key || $bit != $previous_bit - 1} {
            set name [expr {$start_bit == $previous_bit ? "$base\[$start_bit\]" : "$base\[$start_bit:$previous_bit\]"}]
            lappend rows [list $name {*}$start_key]
            set start $entry
        }
        set previous $entry
    }
}

set channel [open $table w]
set layout "%-24s %-7s %-6s %-8s %-8s %-24s %s"
puts $channel [format $layout port direction clock min_ps max_ps electrical reference]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name direction clock min max electrical reference
    puts $channel [format $layout $name $direction $clock $min $max $electrical $reference]
}
close $channel
puts "budgets $table: [dict size $ports] ports in [llength $rows] rows"
