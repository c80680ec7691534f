# ============================================================================
# rate_cap_eco.tcl : rate cap wired from spare cells, metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_final.odb spare_final.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set extract_args [list -ext_model_file $::env(RCX_RULES)]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc driver_inst {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "rate_cap_eco: [$net getName] has no driver"
    }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "rate_cap_eco: [$inst getName]/$pin is open"
    }
    return $net
}

proc cell_of {inst} {
    [$inst getMaster] getName
}

# Registers are found by the start of their names, which synthesis extends.
# The database keeps the DEF's escaped brackets.
proc register {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "rate_cap_eco: $prefix starts [llength $found] cell names"
    }
    return [lindex $found 0]
}

proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        error "rate_cap_eco: $text"
    }
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its output
# is open, or feeds only its scan link for a flop.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_([a-z]+)\d+$} [$inst getName] -> kind]} {
        continue
    }
    set tie_net [[$block findNet [regsub {_[a-z]+\d+$} [$inst getName] _tie_net]] getName]
    set unused 1
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && $name ni {CLK SE SI}} {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $tie_net} {
                set unused 0
            }
        } elseif {[$pin isOutputSignal] && $kind ne "ff" && [$pin getNet] ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free $kind $inst
    }
}

set touched [dict create]
set used {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# The nearest free spare of a kind to a point
proc take {kind x y role} {
    global free used
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [$inst getLocation] inst_x inst_y
        set reach [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "rate_cap_eco: no free spare of kind $kind for $role"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    lappend used [list $role $best $best_reach]
    return $best
}

proc near {inst} {
    $inst getLocation
}

# Moves one pin to a net. Spares stay dont_touch against repair, which
# bars a change of their connections too, so the mark is lifted meanwhile.
proc wire {inst pin net} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $kept
}

# Gives a spare's output a new net and returns it
proc output {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    wire $inst $pin $net
    return $net
}

# ----------------------------------------------------------------------------
# Nets of the low-power logic
# ----------------------------------------------------------------------------
# The override's next state is A1 A2 A3 + B1 B2, with A1 the beat's bit 11,
# B1 the override itself, A2 A3 the load of a draw-state packet and B2 its
# hold, A2 and B2 complements. The cap takes the same terms with bit 12.
set override [register {u_packet_decoder.draw_override$}]
set override_next [driver_inst [pin_net $override D]]
expect {[string match AO32* [cell_of $override_next]]} "the override's next state is not an AO32"
set load_a [pin_net $override_next A2]
set load_b [pin_net $override_next A3]
set hold   [pin_net $override_next B2]
set own    [driver_inst [pin_net $override_next B1]]
expect {[string match INV* [cell_of $own]] && [[pin_net $own A] getName] eq [[pin_net $override QN] getName]} \
    "B1 of the override's next state is not the override"

# Either may be the inverter's output, as synthesis and repair leave it
proc inverse_of {net other} {
    set inverter [driver_inst $net]
    expr {[string match INV* [cell_of $inverter]] && [[pin_net $inverter A] getName] eq [$other getName]}
}
expect {[inverse_of $load_a $hold] || [inverse_of $hold $load_a]} \
    "A2 and B2 of the override's next state are not complements"

# Beat bit 12 as the plane registers take it, from the copy nearest the
# decoder's draw state
set beat_root [pin_net [register {u_packet_decoder.plane_j\[12\]$}] D]
while {[string match BUF* [cell_of [driver_inst $beat_root]]]} {
    set beat_root [pin_net [driver_inst $beat_root] A]
}
set beat_copies [list $beat_root]
for {set index 0} {$index < [llength $beat_copies]} {incr index} {
    foreach pin [[lindex $beat_copies $index] getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [cell_of [$pin getInst]]]} {
            lappend beat_copies [pin_net [$pin getInst] Y]
        }
    }
}
lassign [near $override] override_x override_y
set beat ""
foreach net $beat_copies {
    lassign [[driver_inst $net] getLocation] x y
    set reach [expr {abs($x - $override_x) + abs($y - $override_y)}]
    if {$beat eq "" || $reach < $beat_reach} {
        set beat $net
        set beat_reach $reach
    }
}

set plane_enable [pin_net [register {u_packet_decoder.plane_gate\[2\].u_gate.u_icg}] ENA]

# Collar of bit 48 at u_coeff4: the BIST word's bit, AND the BIST select
set coeff4 [$block findInst u_coeff4.u_macro]
set collar [driver_inst [pin_net $coeff4 wd_in\[48\]]]
expect {[string match AND2* [cell_of $collar]]} "u_coeff4 wd_in\[48\] is not driven by an AND2"
set bist_word [register {u_mbist_north.mem_wdata\[48\]$}]
set bist_data_inverse [pin_net $bist_word QN]
set bist_select ""
foreach pin {A B} {
    set input [driver_inst [pin_net $collar $pin]]
    if {[string match INV* [cell_of $input]] && [[pin_net $input A] getName] eq [$bist_data_inverse getName]} {
        set bist_select [pin_net $collar [expr {$pin eq "A" ? "B" : "A"}]]
    }
}
expect {$bist_select ne ""} "no input of the collar's AND2 is the BIST word's bit 48"

set read_data [pin_net $coeff4 rd_out\[48\]]
set rate_regs {}
foreach bit {0 1 2 3} {
    lappend rate_regs [register "u_rate_combiner.out_rate\\\[$bit\\\]\$"]
}

# ----------------------------------------------------------------------------
# Current cap
# ----------------------------------------------------------------------------
set cap_current [take ff {*}[near $override] "draw_cap"]
set load_nand   [take nand {*}[near $cap_current] "draw_cap load"]
set beat_inv    [take inv {*}[near $cap_current] "draw_cap beat bit 12 inverted"]
set cap_next    [take oai {*}[near $cap_current] "draw_cap next state"]
wire $load_nand A $load_a
wire $load_nand B $load_b
wire $beat_inv A $beat
wire $cap_next A1 [output $beat_inv Y rate_cap_beat_n]
wire $cap_next A2 [output $load_nand Y rate_cap_load_n]
wire $cap_next B1 [pin_net $cap_current QN]
wire $cap_next B2 $load_a
wire $cap_current D [output $cap_next Y rate_cap_draw_next]

# ----------------------------------------------------------------------------
# Cap of the plane word
# ----------------------------------------------------------------------------
# Loaded under the beat 2 gate's enable on the ungated clock
set cap_plane      [take ff {*}[near [register {u_packet_decoder.plane_override$}]] "plane_cap"]
set enable_inv     [take inv {*}[near $cap_plane] "plane_cap enable inverted"]
set cap_plane_next [take oai {*}[near $cap_plane] "plane_cap next state"]
wire $enable_inv A $plane_enable
wire $cap_plane_next A1 [output $enable_inv Y rate_cap_enable_n]
wire $cap_plane_next A2 [pin_net $cap_current QN]
wire $cap_plane_next B1 $plane_enable
wire $cap_plane_next B2 [pin_net $cap_plane QN]
wire $cap_plane D [output $cap_plane_next Y rate_cap_plane_next]

# ----------------------------------------------------------------------------
# Collar of coefficient bit 304
# ----------------------------------------------------------------------------
# The macro's data input needs the routed repair's hold margin, which the
# hold cells of the collar's group give: PLANE_HOLD of them after the cap,
# and BIST_HOLD after the BIST word, which no longer passes the AND2.
proc padded {net count role} {
    global collar
    for {set stage 0} {$stage < $count} {incr stage} {
        set pad [take hold {*}[near $collar] "$role hold $stage"]
        wire $pad A $net
        set net [output $pad Y rate_cap_[string map {" " _} $role]_hold$stage]
    }
    return $net
}
set select_inv [take inv {*}[near $collar] "collar BIST select inverted"]
set collar_mux [take oai {*}[near $collar] "collar select of bit 304"]
wire $select_inv A $bist_select
wire $collar_mux A1 [output $select_inv Y rate_cap_bist_n]
wire $collar_mux A2 [padded $bist_data_inverse $::env(BIST_HOLD) "collar bist"]
wire $collar_mux B1 $bist_select
wire $collar_mux B2 [padded [pin_net $cap_plane QN] $::env(PLANE_HOLD) "collar plane"]

# The collar's driver, which the group stands by, may lie far from the
# macro's pin, and an OAI22x1 then breaks the slew limit on that wire, so the
# free buffer nearest the middle of the wire repeats it.
set data_pin [[$coeff4 findITerm wd_in\[48\]] getBBox]
lassign [near $collar_mux] mux_x mux_y
set collar_drive [take buf [expr {($mux_x + [$data_pin xMin]) / 2}] [expr {($mux_y + [$data_pin yMin]) / 2}] \
    "collar drive of bit 304"]
wire $collar_drive A [output $collar_mux Y rate_cap_collar_select]
wire $coeff4 wd_in\[48\] [output $collar_drive Y rate_cap_collar]

# ----------------------------------------------------------------------------
# Cap in the combiner
# ----------------------------------------------------------------------------
# out_rate holds width 3:2 and height 1:0. A capped axis of 4 pixels turns
# to 2: bit 1 clears and bit 0 sets. The cap is sampled beside out_rate, so
# the wire from the macro falls in the cycle of the read, which has 600 ps
# to spare, and not in the combiner's.
set cap_sample [take ff {*}[near [lindex $rate_regs 3]] "sample_cap"]
wire $cap_sample D $read_data
set cap_sample_n [pin_net $cap_sample QN]

set rate_next {}
foreach reg $rate_regs {
    lappend rate_next [pin_net $reg D]
}
lassign [near [lindex $rate_regs 3]] rate_x rate_y
set cap_inv [take inv $rate_x $rate_y "sample_cap inverted"]
wire $cap_inv A $cap_sample_n
set cap_on [output $cap_inv Y rate_cap_on]

foreach {high low} {3 2 1 0} {
    set high_reg [lindex $rate_regs $high]
    set low_reg  [lindex $rate_regs $low]
    set high_next [lindex $rate_next $high]
    set low_next  [lindex $rate_next $low]

    set clear     [take nand {*}[near $high_reg] "out_rate\[$high\] clear"]
    set clear_inv [take inv {*}[near $high_reg] "out_rate\[$high\] clear inverted"]
    wire $clear A $high_next
    wire $clear B $cap_sample_n
    wire $clear_inv A [output $clear Y rate_cap_clear_n$high]
    wire $high_reg D [output $clear_inv Y rate_cap_next$high]

    set set_bit     [take aoi {*}[near $low_reg] "out_rate\[$low\] set"]
    set set_bit_inv [take inv {*}[near $low_reg] "out_rate\[$low\] set inverted"]
    wire $set_bit A1 $low_next
    wire $set_bit A2 $low_next
    wire $set_bit B1 $high_next
    wire $set_bit B2 $cap_on
    wire $set_bit_inv A [output $set_bit Y rate_cap_set_n$low]
    wire $low_reg D [output $set_bit_inv Y rate_cap_next$low]
}

write_verilog $::env(RESULTS_DIR)/rate_cap_target.v

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires. Nothing is placed,
# sized or repaired, and the fill stays.
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_rate_cap.rpt

set route_args [list -output_drc $report_dir/5_rate_cap_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# ----------------------------------------------------------------------------
# Timing of the new ends
# ----------------------------------------------------------------------------
extract_parasitics {*}$extract_args -for_timing
set ::clock_tree_built 1
set ends [list [$cap_current findITerm D] [$cap_plane findITerm D] [$cap_sample findITerm D] \
    [$coeff4 findITerm wd_in\[48\]]]
foreach reg $rate_regs {
    lappend ends [$reg findITerm D]
}
set end_pins {}
foreach pin $ends {
    lappend end_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

set timing [open $report_dir/rate_cap_ends.txt w]
puts $timing [format "%-6s %-44s %10s %10s %10s %10s" mode end setup_slow hold_slow setup_fast hold_fast]
foreach {mode sdc} [list func $::env(CPS_SDC) bist $::env(CPS_BIST_SDC) shift constraints/cps_interp_shift.sdc] {
    read_sdc $sdc
    foreach pin $end_pins {
        set row [list $mode [get_full_name $pin]]
        foreach scene {slow fast} {
            foreach delay {max min} {
                set paths [find_timing_paths -to $pin -path_delay $delay -scene $scene]
                lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
            }
        }
        puts $timing [format "%-6s %-44s %10s %10s %10s %10s" {*}$row]
    }
    foreach delay {min max} {
        report_checks -to $end_pins -path_delay $delay -group_path_count 4 -format full_clock_expanded \
            > $report_dir/rate_cap_${delay}_$mode.rpt
    }
}
close $timing
read_sdc $::env(CPS_SDC)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $report_dir/rate_cap_summary.txt w]
puts $summary "spares used    [llength $used]"
foreach entry $used {
    lassign $entry role inst reach
    lassign [$inst getLocation] x y
    puts $summary [format "  %-34s %-20s %-22s %8.3f %8.3f" $role [$inst getName] [cell_of $inst] [um $x] [um $y]]
}
puts $summary "nets rerouted  [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $summary "  $name"
}
close $summary
