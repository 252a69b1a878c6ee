# DETAILED ROUTING OF AN ECO
# Shared by the ECO scripts of both levels, after global_route -end_incremental.

proc eco_unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A pin that loses its access point (DRT-1231) stops the router, on nets that the
# ECO did not touch too. That cell's nets are then routed afresh, up to three
# times. A database with router markers left is not written.
proc eco_detailed_route {prefix} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/6_eco_drc.rpt
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    for {set attempt 1} {1} {incr attempt} {
        set route_log ""
        set route_command [list detailed_route -output_drc $report {*}$route_args -verbose 1]
        if {![catch {tee -variable route_log $route_command} message]} {
            break
        }
        if {$attempt >= 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> inst_name]} {
            error $message
        }
        set inst [$block findInst $inst_name]
        eco_unroute [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [$iterm getNet]}}]
        puts "$prefix: routing again after DRT-1231 at $inst_name"
    }
    if {![design_is_routed]} {
        error "$prefix: the design has unrouted nets"
    }
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$markers} {
        error "$prefix: detailed routing left $markers markers, listed in $report"
    }
    puts "$prefix: routed with no markers"
}
