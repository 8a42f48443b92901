# The context entry macro is left in R0, so its pins face the west edge.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set turned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        puts "turn_macro: [$inst getName] from [$inst getOrient] to R0"
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus $status
        incr turned
    }
}
if {$turned != 1} {
    puts "turn_macro: found $turned fakeram_256x64 macros, expected 1"
    exit 1
}
write_db $::env(BAD_DB)
