# tile outline from the synthesized cell area
# every flop is counted at the area of its scan twin, which replaces it right after the floorplan

set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)
set row_pitch 0.54
set site 0.054

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# die at aspect:1 with the core inside a fixed margin, core area = cells / utilization
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    puts "outline: frozen DIE_AREA $::env(DIE_AREA)"
} else {
    set core_area [expr {$area / $utilization}]
    set b [expr {2 * $margin * ($aspect - 1)}]
    set height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect)}]
    set core_height [expr {round($height / $row_pitch) * $row_pitch}]
    set core_width [expr {round($core_area / $core_height / $site) * $site}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    puts "outline: DIE_AREA $::env(DIE_AREA) CORE_AREA $::env(CORE_AREA)"
}
puts [format "outline: cells %.1f um2 (flops as scan flops), core %.3f x %.3f um, utilization %.2f%%, die aspect %.3f" \
    $area $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}] \
    [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]]
