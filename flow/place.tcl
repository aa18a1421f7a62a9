# Placement of one level

source flow/setup.tcl
source flow/scan.tcl

read_db $::env(FLOORPLAN).odb
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set design [[ord::get_db_block] getName]

# Logic that timing repair builds anew inside a fenced unit carries the unit's name but joins no
# group, so it would drift out of the unit's strip; it joins its unit's fence again. A buffer or
# inverter joins a fence when every cell on its nets is in that fence or is another free buffer,
# because the placer keeps free cells out of the strips and would pull such nets across the tiles.
proc refence {} {
    set block [ord::get_db_block]
    set fences [dict create]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { dict set fences [lindex [split [$inst getName] /] 0] $group }
    }
    set added 0
    set buffers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getGroup] ne "NULL"} continue
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
            continue
        }
        set unit [lindex [split $name /] 0]
        if {[string first / $name] >= 0 && [dict exists $fences $unit]} {
            [dict get $fences $unit] addInst $inst
            incr added
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        set free {}
        foreach inst $buffers {
            set groups {}
            set foreign 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst || [[$owner getMaster] isBlock]} continue
                    set group [$owner getGroup]
                    if {$group ne "NULL"} {
                        dict set groups [$group getName] $group
                    } elseif {![regexp {^(BUF|INV)} [[$owner getMaster] getName]]} {
                        set foreign 1
                    }
                }
            }
            if {!$foreign && [dict size $groups] == 1} {
                [lindex [dict values $groups] 0] addInst $inst
                incr added
                set changed 1
            } else {
                lappend free $inst
            }
        }
        set buffers $free
    }
    puts "place: $added cells back in their unit's fence"
}

# first global placement, for the places that order the chains
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/$design/stitch.tcl

# Every port that switches gets a buffer of its own, and repairs leave these in place.
buffer_ports -inputs -outputs

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
if {[llength [[ord::get_db_block] getGroups]]} {
    refence
    global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
}

# drive strength, slew, fanout, and the scan enable tree
estimate_parasitics -placement
repair_design
refence
detailed_placement
improve_placement
check_placement -verbose

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# reports at the slow corner
estimate_parasitics -placement
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/endpoints.txt

# worst setup slack under 150 ps by register group (bit indexes folded), which names the RTL's paths
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 150] {
    set names {}
    foreach pin [list [$path startpoint] [$path endpoint]] {
        set name [get_full_name [$pin instance]]
        if {$name eq ""} { set name "[get_full_name $pin] (port)" }
        lappend names [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name {}] {[*]}]
    }
    set key [join $names " -> "]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $key] || [dict get $worst $key] > $slack} { dict set worst $key $slack }
}
set file [open $reports/groups.txt w]
foreach {key slack} [lsort -stride 2 -index 1 -real $worst] { puts $file [format "%8.1f  %s" $slack $key] }
close $file

# instances by kind, hold buffers still to come
set counts [dict create macro 0 tap 0 L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts tap
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set file [open $reports/summary.txt a]
puts $file "instances [llength [[ord::get_db_block] getInsts]]: $counts"
puts $file [format "slvt share %.1f%% of %d cells" [expr {100.0 * [dict get $counts SL] / $logic}] $logic]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

# gates: every supply pin reaches its grid, and the constraints leave no endpoint untimed
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {[file size $reports/check_setup.txt] > 0} {
    error "constraints leave gaps, listed in $reports/check_setup.txt"
}
