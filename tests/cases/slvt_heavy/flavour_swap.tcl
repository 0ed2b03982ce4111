# ======================================================================
# flavour_swap.tcl
# Every RVT cell swapped for its SLVT twin
# ======================================================================

set database [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} continue
    set twin [$database findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "flavour swap: $swapped cells to SLVT"
