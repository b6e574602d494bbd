# deliberate test bug for the frozen check: one cell of the ECO layout moves by a site
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/eco_example/clary_bdm.odb"}]
read_db $database
set inst [[ord::get_db_block] findInst {u_core.u_regs.irq_enable\[0\]_reg}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
write_db $database
puts "moved [$inst getName] from $x $y to [$inst getLocation] in $database"
