# ============================================================================
# power_estimate.tcl : power at TT on a simulated activity
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

set spef_file ""
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set spef_file $::env(SPEF_FILE)
}
foreach file [list $::env(DEF_FILE) $::env(SDC_FILE) $::env(ACTIVITY_FILE) {*}$spef_file] {
    if {![file readable $file]} {
        puts "power_estimate: cannot read $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views at the typical corner
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The kit's Liberty files raise one warning a timing group from an output.
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Clocks are propagated once a tree stands between the clock port and the
# registers, and stay ideal on a placed design.
set block [ord::get_db_block]
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        incr direct
    }
}
set ::clock_tree_built [expr {$direct == 0}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
    set wires "extracted parasitics"
} else {
    estimate_parasitics -placement
    set wires "placement parasitics"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)

set annotation_file [file rootname $::env(REPORT_FILE)]_annotated.txt
report_activity_annotation -report_annotated > $annotation_file
set source [open $annotation_file]
set pins [dict create]
set listed 0
while {[gets $source line] >= 0} {
    if {$listed && [regexp {^\s*\S+\s+(\S+)$} $line -> pin]} {
        dict set pins $pin 1
    } elseif {[string match "Annotated pins:*" $line]} {
        set listed 1
    } elseif {[regexp {^(saif|vcd|unannotated)\s+(\d+)} $line -> kind count]} {
        puts "power_estimate: $kind pins $count"
    }
}
close $source

# A net counts as annotated when the pin or port that drives it is listed.
# The list gives names without the DEF's escapes.
set nets 0
set annotated 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [string map {\\ ""} [$bterm getName]]
        }
    }
    if {$drivers eq ""} {
        continue
    }
    incr nets
    set known 1
    foreach driver $drivers {
        if {![dict exists $pins $driver]} {
            set known 0
        }
    }
    incr annotated $known
}
set share [expr {$nets ? 100.0 * $annotated / $nets : 0.0}]
puts [format "power_estimate: activity on %d of %d driven nets (%.1f%%)" $annotated $nets $share]

set least_share 90.0
if {$share < $least_share} {
    puts [format "power_estimate: FAIL activity on %.1f%% of the nets, below %.0f%%, scope %s of %s" \
              $share $least_share $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)]
    exit 1
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
set report_file [file rootname $::env(REPORT_FILE)]_report.txt
report_power -digits 6 > $report_file

set groups {Sequential sequential Combinational combinational Clock clock Macro macro Total total}
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set figures [dict create]
set source [open $report_file]
while {[gets $source line] >= 0} {
    if {[regexp "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $line -> group internal switching leakage total]
        && [dict exists $groups $group]} {
        dict set figures [dict get $groups $group] [list $internal $switching $leakage $total]
    }
}
close $source

set output [open $::env(REPORT_FILE) w]
puts $output "# Power at TT on the workload's activity, $wires, $clocks"
puts $output "# design $::env(DEF_FILE)"
puts $output [format "# activity %s, scope %s, %d of %d driven nets annotated (%.1f%%)" \
                  $::env(ACTIVITY_FILE) $::env(ACTIVITY_SCOPE) $annotated $nets $share]
puts $output "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set missing {}
foreach {title group} $groups {
    if {![dict exists $figures $group]} {
        lappend missing $title
        continue
    }
    set milliwatts {}
    foreach watts [dict get $figures $group] {
        lappend milliwatts [format %.3f [expr {$watts * 1000.0}]]
    }
    puts $output "$group\t[join $milliwatts \t]"
}
close $output

set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set output [open [file rootname $::env(REPORT_FILE)]_macros.tsv w]
puts $output "macro\tcount"
foreach macro $macros {
    puts $output "$macro\t[expr {[dict exists $counts $macro] ? [dict get $counts $macro] : 0}]"
}
close $output

if {$missing ne ""} {
    puts "power_estimate: FAIL no figures for [join $missing {, }] in $report_file"
    exit 1
}
puts "power_estimate: figures written to $::env(REPORT_FILE)"
