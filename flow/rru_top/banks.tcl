# Bank instances by index

# The index is the first number in the instance name (g_bank[3].u_bank or u_bank_3).
proc bank_instance {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rru_bank"} continue
    if {[regexp {(\d+)} [$inst getName] -> number] && $number == $index} {
      return $inst
    }
  }
  error "no rru_bank instance with index $index"
}
