# spare cells for metal-only changes, among the cells that later changes are most likely to touch
# every input gets a tie cell of its own, as the flow ties constants, and the outputs stay open
# the logic spares and the ties are dont_touch, so that repair keeps them. The spare flops are not,
# because a dont_touch flop stops the tree builder; with CLK tied low they are no clock sinks.

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} { error "spares: no master $::env(SPARE_TIE)" }

# target cells in rows of bands, east and west in turn, so that spares spread as the cells do
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set targets {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    foreach pattern $::env(SPARE_NEAR) {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend targets [list [expr {$y / $band}] $x $y]
            break
        }
    }
}
if {![llength $targets]} { error "spares: no placed instance matches $::env(SPARE_NEAR)" }
set sites {}
set east 1
foreach row [lsort -integer -unique [lmap target $targets {lindex $target 0}]] {
    set cells [lsort -integer -index 1 [lsearch -all -inline -index 0 $targets $row]]
    if {!$east} { set cells [lreverse $cells] }
    lappend sites {*}$cells
    set east [expr {!$east}]
}

# spares of every type in turn, so that each part of the targets gets each type
set masters {}
set remaining {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend masters $master
    lappend remaining $count
}
set order {}
while {[tcl::mathop::+ {*}$remaining] > 0} {
    foreach master $masters index [lsearch -all $masters *] {
        if {[lindex $remaining $index] > 0} {
            lappend order $master
            lset remaining $index [expr {[lindex $remaining $index] - 1}]
        }
    }
}

set total [llength $order]
set numbers {}
foreach master $order spare [lsearch -all $order *] {
    regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
    set kind [string tolower $kind]
    dict incr numbers $kind
    set name spare_${kind}_[expr {[dict get $numbers $kind] - 1}]
    lassign [lindex $sites [expr {($spare * [llength $sites] + [llength $sites] / 2) / $total}]] row x y

    set inst [odb::dbInst_create $block $master $name]
    set cells [list $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [string tolower [[$iterm getMTerm] getName]]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
        set net [odb::dbNet_create $block ${name}_$pin]
        [$tie findITerm L] connect $net
        $iterm connect $net
        $tie setDoNotTouch 1
        lappend cells $tie
    }
    foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    if {![string match SDF* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect

foreach master $masters {
    puts "spares: [llength [lsearch -all $order $master]] [$master getName]"
}
puts "spares: $total cells at [llength $sites] target cells ([join $::env(SPARE_NEAR) {, }])"
