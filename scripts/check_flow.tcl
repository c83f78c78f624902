set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL  $text"
}

# PENDING ROWS
set pending {}
if {[file exists $::env(CHECK_PENDING)]} {
    set handle [open $::env(CHECK_PENDING)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)\s} $line -> key] && ![string match "#*" $key]} {
            lappend pending $key
        }
    }
    close $handle
}
proc listed {prefix} {
    global pending
    foreach row $pending {
        if {[string match "${prefix}*" $row]} { return 1 }
    }
    return 0
}

# CONSTRAINTS
# setup.tcl reads the SDC. Every get_* that matches nothing is an error here
# rather than the tool's warning.
rename get_ports sta_get_ports
rename get_cells sta_get_cells
rename get_pins sta_get_pins
rename get_nets sta_get_nets
foreach command {get_ports get_cells get_pins get_nets} {
    proc $command {args} [format {
        set found [sta_%s {*}$args]
        if {[llength $found] == 0} { fail "constraint matches nothing: %s $args" }
        return $found
    } $command $command]
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [sta_get_ports scan_en]
foreach command {get_ports get_cells get_pins get_nets} {
    rename $command {}
    rename sta_$command $command
}

set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained endpoints, unclocked registers or loops"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "macros: [llength $macros]"

# SUPPLIES
set untied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        if {[$iterm getNet] eq "NULL"} {
            incr untied
            if {$untied <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$untied > 5} { fail "$untied supply pins in all are not connected" }

# ROUTING
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getITermCount] + [$net getBTermCount] < 2} { continue }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} { fail "net [$net getName] is not routed" }
    }
}
if {$unrouted > 5} { fail "$unrouted nets in all are not routed" }
puts "signal nets: $signal_nets, unrouted $unrouted"

# A log may hold several routes: each one's last count before it ends is
# what it left.
set violations ""
set left {}
set handle [open $::env(CHECK_ROUTE_LOG)]
foreach line [split [read $handle] "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
    if {[string match "*Complete detail routing*" $line] && $violations ne ""} { lappend left $violations }
}
close $handle
if {$violations eq ""} {
    fail "the router's log has no violation count"
} else {
    if {![llength $left]} { set left [list $violations] }
    set violations [tcl::mathop::+ {*}$left]
    if {$violations > 0 && ![listed "$::env(CHECK_NAME):routing"]} {
        fail "the router left $violations violations"
    }
}
puts "router violations: $violations"

if {[llength $failures] > 0} {
    puts "FLOW CHECK FAILED: [llength $failures] findings"
    exit 1
}
puts "FLOW CHECK PASSED"
