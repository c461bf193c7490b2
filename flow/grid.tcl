# Power grid: M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over the whole core that carry the supply pins

source flow/common.tcl
load_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set strap_pitch $::env(GRID_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps at 2.7 um, as in the lanes: the spine's cells draw the most current per area.
# M6 straps only every 10.8 um, which leaves the spine's horizontal tracks to the lanes' buses. The M5 straps
# are wider instead, because they now carry the current twice as far to the nearest M6 strap.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.6 -pitch 2.7 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 10.8 -offset 6.48
# M7 straps at the kit's widest legal width (640 nm at most), set close: at a 20 um pitch the drop along
# them alone took the top past its share of the IR limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2.0 - 0.544}] \
    -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the kit's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes: the M7 straps run on over them and take up their M6 supply straps
define_pdn_grid -name lanes -macro -cells lane -halo {0 0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Feed points for the IR analysis, where the SoC's M8 straps would cross the block's M7 straps of the same
# rail. The SoC has one M8 strap of each rail every SOC_STRAP_PITCH um, VDD and VSS half a pitch apart.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [list [[$block getDieArea] yMin] [[$block getDieArea] yMax]] die_bottom die_top
set soc_pitch [expr {$::env(SOC_STRAP_PITCH) * $micron}]
set sources [open [stage_file power_sources toml] w]
puts $sources "# Feed points of the supply nets, written by flow/grid.tcl\n\[power\]"
foreach {net first} [list VDD [expr {$soc_pitch / 4}] VSS [expr {3 * $soc_pitch / 4}]] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            for {set y [expr {$die_bottom + $first}]} {$y < $die_top} {set y [expr {$y + $soc_pitch}]} {
                if {$y >= [$box yMin] && $y <= [$box yMax]} {
                    lappend points [format {["M7", %.3f, %.3f]} [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "Feed points of $net: [llength $points]"
}
close $sources

save_stage 4_grid
