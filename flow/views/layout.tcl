source flow/lib/extract.tcl
source flow/babbler_vlc/setup.tcl
set dir $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
read_db $::env(VIEWS_FROM).odb
set block [ord::get_db_block]

write_verilog -remove_cells $fill_cells $dir/$top.v

# Every layer in use is blocked over the whole die. M8 and M9 hold only the supply mesh, so the script
# that finishes the abstract opens them again outside the mesh; it takes the site and the M8 straps
# from here.
write_abstract_lef -bloat_occupied_layers $dir/raw/$top.lef

set file [open $dir/raw/mesh.txt w]
puts $file "units [$block getDbUnitsPerMicron]"
puts $file "site [[[lindex [$block getRows] 0] getSite] getName]"
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    if {[[$shape getTechLayer] getName] ne "M8"} continue
                    puts $file "M8 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                puts $file "M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $file

# The platform has one set of extraction rules, so one SPEF serves every corner.
extract_layout $::env(VIEWS_FROM).def $dir/$top.spef
