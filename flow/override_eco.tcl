# ============================================================================
# override_eco.tcl : release 1.1 override wired into the routed 1.0 layout
# ============================================================================

# Sourced by flow/eco_layout.tcl inside an incremental global route. The
# new cells are left beside an anchor, and the layout script places, clocks,
# stitches and routes them.
set block [ord::get_db_block]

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
        error "override_eco: [$net getName] has no driver"
    }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "override_eco: [$inst getName]/$pin is open"
    }
    return $net
}

proc cell_of {inst} {
    [$inst getMaster] getName
}

proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        error "override_eco: $text"
    }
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
        error "override_eco: $prefix starts [llength $found] cell names"
    }
    return [lindex $found 0]
}

# A cell and a net may not share a name, since the netlist written from the
# database then names both alike and no reader takes it.
proc add_cell {master name anchor} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "override_eco: a net is named $name"
    }
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        error "override_eco: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "override_eco: a cell is named $name"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Nets of the 1.0 logic
# ----------------------------------------------------------------------------
# draw_half's next state is A1 A2 A3 + B1 B2: A1 the load of a draw-state
# packet, A2 beat bit 10, A3 not in reset, B1 the register itself and B2 its
# hold, with A1 and B2 complements. The override takes the same terms with
# beat bit 11.
set draw_half [register {u_packet_decoder.draw_half$}]
set half_next [driver_inst [pin_net $draw_half D]]
expect {[string match AO32* [cell_of $half_next]]} "draw_half's next state is not an AO32"
set load   [pin_net $half_next A1]
set active [pin_net $half_next A3]
set hold   [pin_net $half_next B2]

# Beat bit 11 as the plane registers take it at beat 2
set beat [pin_net [register {u_packet_decoder.plane_j\[11\]$}] D]
while {[string match BUF* [cell_of [driver_inst $beat]]]} {
    set beat [pin_net [driver_inst $beat] A]
}
set plane_j [register {u_packet_decoder.plane_j\[11\]$}]

# Collar of coefficient bit 303 (bit 47 of u_coeff4): the BIST word's bit
# AND the BIST select, since the 1.0 word leaves the bit at 0.
set coeff4 [$block findInst u_coeff4.u_macro]
set collar_out [pin_net $coeff4 {wd_in[47]}]
set collar [driver_inst $collar_out]
expect {[string match AND2* [cell_of $collar]]} "u_coeff4 wd_in\[47\] is not driven by an AND2"
set bist_word_inverse [pin_net [register {u_mbist_north.mem_wdata\[47\]$}] QN]
set bist_select ""
foreach pin {A B} {
    set input [driver_inst [pin_net $collar $pin]]
    if {[string match INV* [cell_of $input]] && [[pin_net $input A] getName] eq [$bist_word_inverse getName]} {
        set bist_select [pin_net $collar [expr {$pin eq "A" ? "B" : "A"}]]
    }
}
expect {$bist_select ne ""} "no input of the collar's AND2 is the BIST word's bit 47"

# Coefficient bit 303 as read, beside the other fields of cycle 2
set read_pin [$coeff4 findITerm {rd_out[47]}]
set read_data [$read_pin getNet]
if {$read_data eq "NULL"} {
    set read_data [add_net override_read]
    $read_pin connect $read_data
}
set second_op [register {u_rate_combiner.second_op\[0\]$}]

# ----------------------------------------------------------------------------
# Current override
# ----------------------------------------------------------------------------
set draw_override [add_cell SDFHx1_ASAP7_75t_L {u_packet_decoder.draw_override$_DFFE_PP_} $draw_half]
set draw_next     [add_cell AO32x1_ASAP7_75t_R override_draw_next $draw_half]
set draw_true     [add_cell INVx1_ASAP7_75t_R override_draw_true $draw_half]
connect $draw_override CLK [pin_net $draw_half CLK]
connect $draw_override SE [pin_net $draw_half SE]
connect $draw_override QN [add_net override_draw_n]
connect $draw_true A [pin_net $draw_override QN]
connect $draw_true Y [add_net override_draw]
connect $draw_next A1 $load
connect $draw_next A2 $beat
connect $draw_next A3 $active
connect $draw_next B1 [pin_net $draw_true Y]
connect $draw_next B2 $hold
connect $draw_next Y [add_net override_draw_d]
connect $draw_override D [pin_net $draw_next Y]

# ----------------------------------------------------------------------------
# Override of the plane word, on the beat 2 gate's clock
# ----------------------------------------------------------------------------
set plane_override [add_cell SDFHx1_ASAP7_75t_L {u_packet_decoder.plane_override$_DFF_P_} $plane_j]
connect $plane_override CLK [pin_net $plane_j CLK]
connect $plane_override SE [pin_net $plane_j SE]
connect $plane_override D [pin_net $draw_true Y]
connect $plane_override QN [add_net override_plane_n]

# ----------------------------------------------------------------------------
# Collar of coefficient bit 303
# ----------------------------------------------------------------------------
# (BIST select AND the BIST word) OR (NOT the select AND the override)
set collar_inverse [add_cell INVx1_ASAP7_75t_R override_collar_n $collar]
set collar_select  [add_cell OAI21x1_ASAP7_75t_R override_collar $collar]
connect $collar_inverse A $collar_out
connect $collar_inverse Y [add_net override_collar_bist_n]
connect $collar_select A1 $bist_select
connect $collar_select A2 [pin_net $plane_override QN]
connect $collar_select B [pin_net $collar_inverse Y]
connect $collar_select Y [add_net override_collar_out]
connect $coeff4 {wd_in[47]} [pin_net $collar_select Y]

# ----------------------------------------------------------------------------
# Override read back in cycle 2, applied to the rate in cycle 3
# ----------------------------------------------------------------------------
set sample_override [add_cell SDFHx1_ASAP7_75t_L {u_rate_combiner.sample_override$_DFF_P_} $second_op]
connect $sample_override CLK [pin_net $second_op CLK]
connect $sample_override SE [pin_net $second_op SE]
connect $sample_override D $read_data
connect $sample_override QN [add_net override_sample_n]

foreach bit {0 1 2 3} {
    set out_rate [register "u_rate_combiner.out_rate\\\[$bit\\\]\$"]
    set rate [pin_net $out_rate D]
    set gate [add_cell AND2x2_ASAP7_75t_R override_rate$bit $out_rate]
    connect $gate A $rate
    connect $gate B [pin_net $sample_override QN]
    connect $gate Y [add_net override_rate_d$bit]
    connect $out_rate D [pin_net $gate Y]
}

global_connect
