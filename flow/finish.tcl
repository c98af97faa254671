# ============================================================================
# finish.tcl
# Final database, netlist, abstract and parasitics
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
open_stage 11_eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_constraints 6_final
check_macros
check_supplies
# Faults left by routing are reported and left to sign-off.
if {![design_is_routed -verbose]} {
    puts "WARNING: the design has unrouted nets"
}
set antennas [check_antennas -report_file $build/reports/6_final_antennas.rpt]
if {$antennas} {
    puts "WARNING: $antennas nets break the antenna rules"
}

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# A register that drove a port in synthesis carries the port's name, and the
# SPEF reader then takes an inner node of that port net (rec_data[40]:12) for
# a pin of the register and drops it. Such registers get a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet [string map {\\[ [ \\] ]} $name]] ne "NULL"} {
        regsub {^[^\\]+} $name {&_reg} new
        if {![$inst rename $new]} {
            error "register $name can't be renamed to $new"
        }
    }
}

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage 6_final
write_def $build/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
write_abstract_lef -bloat_occupied_layers $build/$design.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction for each corner, with that corner's rules
foreach {corner library rules} $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [format $rc_rules $rules]
    write_spef $build/6_final_$corner.spef
}
foreach {corner library rules} $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $build/reports/6_final.rpt
set summary {}
foreach {corner library rules} $corners {
    lappend summary [format "%-6s %-14s setup wns %9.3f ns  tns %11.3f ns  hold wns %9.3f ns" \
        $corner $library [worst_slack -corner $corner -max] \
        [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
sta::redirect_file_begin $report
puts [join $summary \n]
foreach {corner library rules} $corners {
    puts "\n==== $corner ($library), setup"
    report_checks -path_delay max -corner $corner -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    puts "\n==== $corner ($library), hold"
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
puts [join $summary \n]
