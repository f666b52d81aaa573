# every supply pin on its net, and each supply net in one piece
proc check_supplies {nets} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}

# no port or register pin left untimed
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "the constraints leave ports or endpoints untimed"
    }
}
