# Spare listing cases

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set work $::env(CASES_DIR)

# pick the first inverter spare and the tie cell of its cluster
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\w+?)_inv_[0-9]+$} [$inst getName] -> cluster]} {
        set spare $inst
        break
    }
}
if {![info exists spare]} {
    puts "make_cases: no inverter spare in $::env(GOOD_DB)"
    exit 1
}
set input [$spare findITerm A]
set output [$spare findITerm Y]
set tie_net [$input getNet]
puts "make_cases: editing [$spare getName] of cluster $cluster"

# Lift dont_touch for each edit, since the database refuses to rewire a dont_touch cell or
# net, and set it again before each copy is written.
proc hold {state} {
    global spare tie_net
    $spare setDoNotTouch $state
    $tie_net setDoNotTouch $state
}
hold 0

# leave one input open
$input disconnect
hold 1
write_db $work/open_input.odb
hold 0
$input connect $tie_net

# use the spare in a change: input and output on nets of their own
set used_in [odb::dbNet_create $block spare_case_in]
set used_out [odb::dbNet_create $block spare_case_out]
$input connect $used_in
$output connect $used_out
hold 1
write_db $work/used.odb
hold 0
$input connect $tie_net
$output disconnect
odb::dbNet_destroy $used_in
odb::dbNet_destroy $used_out

# drop dont_touch on the spare
$tie_net setDoNotTouch 1
write_db $work/no_dont_touch.odb
hold 1

# remove the tie cell
set tie [$block findInst spare_tie_$cluster]
$tie setDoNotTouch 0
$tie_net setDoNotTouch 0
odb::dbInst_destroy $tie
$tie_net setDoNotTouch 1
write_db $work/no_tie.odb
puts "make_cases: wrote open_input, used, no_dont_touch and no_tie"
