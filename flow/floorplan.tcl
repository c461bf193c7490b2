# Outline, rows and tracks

source flow/common.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints

# Cell area at scan size: every flop counts as the scan flop that replaces it
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> size suffix]} {
        set master [$db findMaster SDFH${size}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of the planned aspect ratio at the start utilization, unless the outline is frozen
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]
if {$::env(LEVEL) eq "lane"} {
    # A lane fills a third of the core's width and half of what the spine leaves of its height. Its width
    # is a multiple of the site and of the M5 pitch, so that lanes placed on the pin grid abut exactly.
    lassign $::env(CORE_SIZE) top_width top_height
    set margin $::env(LANE_MARGIN)
    set step [expr {8 * $site_width}]
    set core_width [expr {floor($top_width / 3.0 / $step) * $step - 2 * $margin}]
    set core_height [expr {floor(($top_height - $::env(SPINE_HEIGHT)) / 2.0 / $row_height) * $row_height - 2 * $margin}]
} elseif {[llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
    set core_height [expr {$core_width / $::env(CORE_ASPECT_RATIO)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
if {$::env(LEVEL) ne "lane"} {
    set margin [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
}
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
puts [format "Floorplan: core %.3f x %.3f um, cells at scan size %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks of the kit
source flow/tracks.tcl

save_stage 1_floorplan
