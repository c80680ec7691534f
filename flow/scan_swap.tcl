# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# The twin has the same drive and flavour. SDFH has two more pins than
# DFFHQN, so the flop is rebuilt under its own name rather than swapped.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} {
        continue
    }
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        lappend others "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $others]} {
    error "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "scan_swap: $swapped flops replaced by SDFH"
