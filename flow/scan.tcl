# ===========================================================================
# scan.tcl : swap every plain flop for its scan flop
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(FLOORPLAN_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en drives nothing"
}

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

# The two stages of each synchronizer stay plain and out of the chains, so
# that only the foreign signal reaches a first stage. Flops with an
# asynchronous reset have no scan twin and are the reset synchronizers.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master -> plain flavour]} continue
    set name [$inst getName]
    if {[regexp {(^|\.)(first|second)_stage\$} $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster [dict get $::scan_twin $plain]_ASAP7_75t_$flavour]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set status      [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Every clock gate opens in shift, so its test enable is scan_en.
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr moved
    }
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr remaining
    }
}

global_connect

set report [open $out_dir/scan.txt w]
puts $report [format "%-34s %6d" "flops swapped for scan flops" $swapped]
puts $report [format "%-34s %6d" "synchronizer flops kept plain" [llength $kept]]
puts $report [format "%-34s %6d" "other plain flops" [expr {$remaining - [llength $kept]}]]
puts $report [format "%-34s %6d" "clock gates" $gates]
puts $report [format "%-34s %6d" "test enables moved to scan_en" $moved]
foreach name [lsort $kept] {
    puts $report "kept $name"
}
close $report

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
