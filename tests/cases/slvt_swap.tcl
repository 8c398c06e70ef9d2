read_db $::env(FAULT_IN)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "slvt_swap: $swapped RVT cells swapped to SLVT"
write_db $::env(FAULT_OUT)
