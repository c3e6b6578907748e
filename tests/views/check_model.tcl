# Port slacks of one Liberty model, timed as a single cell under the block's own port budgets

set model $::env(MODEL)
set cell_library $::env(CELL_LIBRARY)
set constraints $::env(MODEL_SDC)
set work $::env(WORK_DIR)
set result $::env(RESULT)
# Mean clock arrival at the block's registers, one "clock nanoseconds" pair a clock
set arrivals $::env(CLOCK_ARRIVALS)
sta::set_thread_count 2

file mkdir $work
read_liberty $cell_library
read_liberty $model

# Wrapper with the block as its only cell
set block [lindex [get_lib_cells */puu] 0]
set names {}
set declarations {}
set connections {}
set ports [$block liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
        continue
    }
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
        set members [$port member_iterator]
        set bits {}
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "    $direction $range$name;"
    lappend connections "        .$name\($name\)"
}
$ports finish

set wrapper $work/puu_wrapper.v
set stream [open $wrapper w]
puts $stream "module puu_wrapper ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "    puu block (\n[join $connections ",\n"]\n    );"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design puu_wrapper

# Constraints of the mode, as the views hold them
# Port budgets count from the registers' mean clock arrival. The model has no inner pin to refer to, so the
# arrival is added to every budget instead: late for a launch, early for a capture.
# Lines that name inner cells and the derates are left out, since the model's arcs already include them.
set stream [open $constraints]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

# The register's arrival is taken early and late around the mean by the constraints' own derates
if {![regexp -line {^set_timing_derate -early ([\d.]+)$} $text -> early_derate]
        || ![regexp -line {^set_timing_derate -late ([\d.]+)$} $text -> late_derate]} {
    error "no early and late derate in $constraints"
}

set left_out 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    regexp {^(\S+)} $line -> command
    if {$command in {set_input_delay set_output_delay}} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
        regexp {^\S+ (\S+) (.*)$} $line -> value rest
        regexp {\[get_clocks \{([^\}]+)\}\]} $rest -> clock
        set mean [dict get $arrivals $clock]
        set late [expr {$mean * $late_derate}]
        set early [expr {$mean * $early_derate}]
        set side [expr {[regexp { -max } $rest] ? "max" : "min"}]
        if {$command eq "set_input_delay"} {
            set value [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
            set value [expr {$value - ($side eq "max" ? $early : $late)}]
        }
        eval "$command [format %.4f $value] $rest"
    } elseif {$command in {set_timing_derate current_design}} {
        continue
    } elseif {[regexp {get_cells|get_pins|get_nets} $line]} {
        incr left_out
    } else {
        eval $line
    }
}
puts "constraints on inner cells left out: $left_out"

# Worst setup and hold slack of every port
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set stream [open $result w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths $endpoint $port -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        set capture [get_property $path endpoint_clock]
        set clock [expr {$capture eq "NULL" ? "" : [get_full_name $capture]}]
        puts $stream [join [list $name $direction $check [format %.4f [get_property $path slack]] $clock] \t]
    }
}
close $stream

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
