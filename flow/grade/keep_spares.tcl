# KEEP THE SPARES
# A DEF carries no dont_touch, so every session that repairs after the
# spares are placed sets it again before its first repair. Without it the
# repair splits each tie net into a tie cell per pin. The flops stay free,
# because a dont_touch sink stops the clock tree builder from putting them
# on a leaf.
set spare_logic {}
set spare_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_dff_* $name]} continue
    lappend spare_logic $name
    if {[string match spare_*_tie $name]} { lappend spare_ties [[[$inst findITerm L] getNet] getName] }
}
if {![llength $spare_logic]} { error "keep_spares: the design has no spare cell" }
set_dont_touch [get_cells $spare_logic]
set_dont_touch [get_nets $spare_ties]
