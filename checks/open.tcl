# one corner a session, because the macros' single view cannot be loaded
# for two corners in one session
set corner $::env(EBP_CORNER)
foreach lib [concat $::env(EBP_[string map {ss SLOW ff FAST} $corner]_LIBS) $::env(EBP_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(EBP_DB)
source $::env(EBP_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set block [ord::get_db_block]

# a clock has its tree once its port drives nothing but buffers and inverters
proc direct_sinks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set count 0
    foreach pin [$net getITerms] {
        if {![regexp {^(BUF|INV|HB|CKINV)} [[[$pin getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set tree_built 1
foreach clock {clk ctl_clk} {
    if {[direct_sinks $clock]} {
        set tree_built 0
    }
}

# the exceptions of the SDC are recorded and applied afterwards, so that
# their effect can be seen
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::sta::$command ::sta::original_$command
    catch {rename ::$command ""}
    set body [format {lappend ::exceptions [list %s $args]} $command]
    proc ::sta::$command {args} $body
    proc ::$command {args} $body
}
proc apply_exception {exception} {
    lassign $exception command arguments
    ::sta::original_$command {*}$arguments
}
proc describe_exception {exception} {
    lassign $exception command arguments
    set words {}
    foreach argument $arguments {
        if {[regexp {^_[0-9a-f]+_p_} [lindex $argument 0]]} {
            lappend words "{[join [lmap object $argument {get_full_name $object}]]}"
        } else {
            lappend words $argument
        }
    }
    return "$command [join $words]"
}

# clock slew limits are kept for the clock tree check
set clock_slew_limits {}
rename ::sta::set_max_transition ::sta::original_set_max_transition
catch {rename ::set_max_transition ""}
proc ::sta::set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_slew_limits [lsearch -inline -regexp $args {^[0-9.]+$}]
    }
    ::sta::original_set_max_transition {*}$args
}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

set ::clock_tree_built $tree_built
read_sdc $::env(EBP_SDC)

# extracted parasitics when a SPEF is given, else the placement estimate
if {$::env(EBP_SPEF) ne ""} {
    read_spef $::env(EBP_SPEF)
    set parasitics "extracted ($::env(EBP_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "corner $corner, parasitics: $parasitics, clocks: [expr {$tree_built ? "propagated" : "ideal (no tree)"}]"
