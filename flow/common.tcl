# Shared set-up of every layout stage: views, checkpoints, reports

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_views {} {
    foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEF) {*}$::env(MACRO_LEF)] {
        read_lef $lef
    }
}

proc read_timing_views {} {
    foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_SLOW_LIBS)] {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE)
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(RC_TCL)
}

# Each stage starts from the checkpoint of the stage before.
proc load_checkpoint {name} {
    read_timing_views
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_checkpoint {name {def 0}} {
    write_db $::build_dir/$name.odb
    if {$def} {
        write_def $::build_dir/$name.def
    }
}

# hook scripts of the tools in use, where they have one for this stage
proc run_hook {stage} {
    if {[info exists ::env(PNR_HOOKS)]} {
        set hook $::env(PNR_HOOKS)/$stage.tcl
        if {[file exists $hook]} {
            source $hook
        }
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc report_stage {stage} {
    set file $::report_dir/$stage.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} > $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_worst_slack -max > $::report_dir/$stage.slack
    report_worst_slack -min >> $::report_dir/$stage.slack
    report_tns >> $::report_dir/$stage.slack
    report_design_area >> $::report_dir/$stage.slack
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/$stage.drv
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}
