# deliberate test bug: the register that takes bit 0 of the read data of histogram LSB re
# is moved 400 um along x, so it lies far over the distance limit of the read registers.
# A script rather than a patch, because the placement is in the routed database.

set input [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/6_final.odb"}]
set output [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $input}]
set name {u_subband_path.u_histogram_lsb_re.stored\[0\]_reg}

read_db $input
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "move_read_register: no instance $name in $input"
}

# Move it away from the macro, to the east unless that leaves the die.
set step [expr {400 * [$block getDbUnitsPerMicron]}]
lassign [$inst getLocation] x y
set die [$block getDieArea]
set new_x [expr {$x + $step + [[$inst getMaster] getWidth] <= [$die xMax] ? $x + $step : $x - $step}]
$inst setPlacementStatus PLACED
$inst setLocation $new_x $y

# Replace the file rather than write through it, because a build folder may link the
# database of another build.
file delete $output
write_db $output
puts [format "move_read_register: moved %s from x = %.2f to %.2f um in %s" [string map {\\ ""} [$inst getName]] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$new_x / double([$block getDbUnitsPerMicron])}] $output]
