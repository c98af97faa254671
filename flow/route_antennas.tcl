# ============================================================================
# route_antennas.tcl
# Antenna rounds on the detailed route
# ============================================================================

# Five rounds at most, since each costs a detailed route. The first takes
# the bulk and the later ones the few nets still over after the route before.
# Every round asks for the same margin of 10%. Run r24 widened it from the
# third round on (20, 30 and 40%): the wider margins put 212, 279 and 625
# diodes on nets near their limits, the routes round them broke the rule on
# other nets, and the count went from 3 to 7 nets. A net that diodes cannot
# repair draws a warning (GRT-0243). A round whose route ends with markers
# also ends the loop. The block is saved after each round, so a round that
# stops on an error leaves the one before.
proc repair_routed_antennas {fillers route_options {round_limit 5}} {
    set report     $::build/reports/10_antennas_route.rpt
    set drc_report [dict get $route_options -output_drc]

    # Clock nets
    # The trunks' nets are kept from repair by dont_touch, which also stops
    # a diode from joining them (ODB-0373), and the non-default rules of the
    # clock nets stopped global routing in a repair round (GRT-0183). Both
    # come off for repair_antennas alone and go back before the route: run
    # r10's round, which left the rule off, rerouted a trunk tap net with the
    # default spacing beside its wide wires and broke met2 spacing.
    set kept_rules     {}
    set kept_untouched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend kept_rules $net [$net getNonDefaultRule]
        }
        if {[$net isDoNotTouch]} {
            lappend kept_untouched $net
        }
    }
    puts "antennas: [expr {[llength $kept_rules] / 2}] nets with a non-default rule, [llength $kept_untouched] dont_touch"

    # Rounds
    set antennas   [check_antennas -report_file $report]
    set violations 0
    set diodes     0
    set round      0
    puts "antennas: $antennas nets after detailed route"
    while {$antennas && !$violations && $round < $round_limit} {
        incr round
        set start [clock seconds]
        set before $antennas
        if {[catch {
            # The fill makes room for the diodes and goes back before the
            # route, because decap cells placed after routing break spacing
            # to the wires.
            remove_fillers
            foreach {net rule} $kept_rules {
                $net setNonDefaultRule NULL
            }
            foreach net $kept_untouched {
                $net setDoNotTouch 0
            }

            # repair_antennas returns the diodes of the whole session.
            set margin   10
            set total    [repair_antennas ${::cell_prefix}__diode_2 -diode_only -iterations 1 -ratio_margin $margin]
            set inserted [expr {$total - $diodes}]
            set diodes   $total

            foreach {net rule} $kept_rules {
                $net setNonDefaultRule $rule
            }
            foreach net $kept_untouched {
                $net setDoNotTouch 1
            }
            filler_placement $fillers
            global_connect

            # On a routed block detailed_route is incremental: its first
            # passes reroute only the nets that repair touched, and the later
            # ones only the areas with markers.
            if {$inserted} {
                detailed_route {*}$route_options
            }
        } message]} {
            puts "WARNING: antenna round $round stopped ($message); the block saved before it stands"
            exit
        }
        if {!$inserted} {
            puts "antennas: round $round placed no diode, $antennas nets cannot be repaired with diodes"
            break
        }

        save_stage 10_route
        set antennas [check_antennas -report_file $report]
        set handle [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
        puts [format "antennas: round %d at a %d%% margin, %d nets before, %d diodes, %d violations, %d nets after, %.1f min" \
            $round $margin $before $inserted $violations $antennas [expr {([clock seconds] - $start) / 60.0}]]
    }

    if {$antennas} {
        puts "WARNING: $antennas nets over their antenna ratios after $round rounds, see $report"
    }
    return $antennas
}
