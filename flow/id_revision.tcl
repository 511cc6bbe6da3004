# ID revision ties of photinia-compact, before the floorplan's clean-up

# The floorplan removes cells without loads and gives every load of a tie
# its own new tie. We mark the eight ties and the four revision nets
# dont_touch, so the open ties stay for a metal revision and each bit keeps
# its own named driver.
foreach bit {0 1 2 3} {
    foreach name [list core.id_revision_bit$bit core.id_revision_bit${bit}_other] {
        set tie [get_cells -quiet $name]
        if {[llength $tie] != 1} {
            error "id_revision: the netlist has no tie instance $name"
        }
        set_dont_touch $tie
    }

    set net [get_nets -quiet "core.id_revision\\\[$bit\\\]"]
    if {[llength $net] != 1} {
        error "id_revision: the netlist has no net core.id_revision\[$bit\]"
    }
    set_dont_touch $net
}
